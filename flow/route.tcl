# Routing of xhc_engine
source flow/settings.tcl

define_corners slow fast
foreach lib [kit_files timing_slow.txt] {
    read_liberty -corner slow $lib
}
foreach lib [kit_files timing_fast.txt] {
    read_liberty -corner fast $lib
}
read_db $cts_dir/4_cts.odb
check_liberty {slow fast}
file mkdir $route_dir/reports
set reports $route_dir/reports

set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
add_shift_mode {slow fast}
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Global routing must end within the overflow let through. Its congestion
# report stays for the diagnosis either way. The rounds against congestion
# run to their limit rather than stop once two of them gain little.
utl::teeStringBegin
set congested [catch {global_route -verbose -congestion_iterations $congestion_rounds \
    -congestion_report_file $reports/congestion.rpt} message]
set route_messages [utl::teeStringEnd]
set summary [open $reports/summary.txt w]
set final [string first GRT-0096 $route_messages]
foreach line [split [string range $route_messages $final end] \n] {
    if {[regexp {^(Layer|Metal\d|Total)\s} $line] || [regexp {GRT-9011|GRT-0018} $line]} {
        puts $summary $line
    }
}
close $summary
set overflow 0
regexp -line {^Total\s.*\s(\d+)\s*$} [string range $route_messages $final end] -> overflow
set summary [open $reports/summary.txt a]
puts $summary "global route overflow: $overflow tracks, let through: $route_overflow_limit"
close $summary
if {$congested || $overflow > $route_overflow_limit} {
    puts "FAIL: global route ends with an overflow of $overflow tracks"
    puts [read [open $reports/summary.txt]]
    exit 1
}

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
set_dont_touch [port_nets]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -recover_power 100 -setup_margin $recover_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [port_nets]
adopt_new_cells
detailed_placement
global_route -end_incremental

# antennas, decap cells, then detailed routing
repair_antennas $diode_cell -ratio_margin $antenna_margin
adopt_new_cells
detailed_placement
global_connect
source flow/decap.tcl
detailed_route -output_drc $reports/drc.rpt -verbose 1
set violations [check_antennas -report_file $reports/antennas.txt]
if {$violations} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    set violations [check_antennas -report_file $reports/antennas.txt]
}

# Fillers take the gaps that the decap cells left. Decap cells placed here,
# after routing, would break Metal1 spacing.
filler_placement $fill_cells
global_connect
set failures {}
if {[catch {check_placement} message]} {
    lappend failures "placement: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

write_db $route_dir/5_route.odb
write_def $route_dir/5_route.def

# timing on extracted wires, scaled to each corner as in sign-off
read_extracted $route_dir/5_route.spef {slow fast}
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew} -digits 3 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_clock_skew -digits 3 > $reports/clock_skew.txt
report_design_area > $reports/area.txt
report_cell_usage > $reports/cells.txt

set drc_count 0
if {[file exists $reports/drc.rpt]} {
    set handle [open $reports/drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set summary [open $reports/summary.txt a]
timing_summary $summary {slow fast shift_slow shift_fast}
puts $summary "router violations: $drc_count"
puts $summary "antenna violations: $violations"
puts $summary "[llength [$block getInsts]] instances"
close $summary
puts [read [open $reports/summary.txt]]

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
