# Final database, DEF and netlist of xhc_engine
source flow/settings.tcl

foreach lib [kit_files timing_slow.txt] {
    read_liberty $lib
}
read_db $eco_dir/6_eco.odb
check_liberty slow
file mkdir $final_dir/reports
set reports $final_dir/reports
set block [ord::get_db_block]

# Gaps that an ECO left get filler cells too.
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
if {[check_antennas -report_file $reports/antennas.txt]} {
    lappend failures "antenna violations, see $reports/antennas.txt"
}
utl::teeStringBegin
detailed_route -check_only -output_drc $reports/drc.rpt -verbose 0
set check [utl::teeStringEnd]
if {[regexp {Number of violations = (\d+)} $check -> count] && $count > 0} {
    lappend failures "$count router violations"
}

# cells, area and utilization without filler and decap cells
set cells 0
set cell_area 0.0
set macro_area 0.0
set decaps 0
set decap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $decap_cells} {
        incr decaps
        set decap_area [expr {$decap_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
set summary [open $reports/summary.txt w]
puts $summary [format "%d cells, %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%d decap cells, %.0f um2" $decaps $decap_area]
close $summary
puts [read [open $reports/summary.txt]]

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
