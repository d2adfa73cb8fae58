# Final database of the metal-only fix, its checks and the new term's timing
source flow/settings.tcl

# Sign-off's cell Liberty, as the views read it, so that the new term is
# timed as sign-off times it
define_corners slow fast
foreach lib [kit_files timing_slow.txt] {
    read_liberty -corner slow $lib
}
foreach lib [kit_files timing_fast.txt] {
    read_liberty -corner fast $lib
}
foreach lef [kit_files lef.txt] {
    read_lef $lef
}
read_def $fix_dir/spliced.def
file mkdir $final_dir/reports
set reports $final_dir/reports
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script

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
if {![regexp {Number of violations = (\d+)} $check -> count]} {
    lappend failures "the router's check printed no violation count"
} elseif {$count > 0} {
    lappend failures "$count router violations"
}

# the new term from its three sources to the irq register, at both corners
read_extracted $fix_dir/eco.spef {slow fast}
set summary [open $reports/summary.txt w]
foreach i {0 1 2 3} {
    set sink {}
    foreach pin [get_pins -of_objects [get_cells "u_reg_file.irq\\\[$i\\\]*"]] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            set sink $pin
        }
    }
    foreach corner {slow fast} {
        foreach delay {max min} {
            set path [find_timing_paths -to $sink -path_delay $delay -corner $corner]
            if {![llength $path]} {
                lappend failures "no timing path to irq\[$i\] at the $corner corner"
                continue
            }
            set start [get_full_name [get_property [get_property $path startpoint] instance]]
            puts $summary [format "irq\[%d\] %-4s %-4s from %-48s arrival %6.3f ns  slack %6.3f ns" $i $corner \
                [expr {$delay eq "max" ? "setup" : "hold"}] $start [get_property $path arrival] [get_property $path slack]]
        }
    }
}
timing_summary $summary {slow fast}
close $summary
puts [read [open $reports/summary.txt]]
report_checks -to [get_pins u_reg_file.irq*/D] -path_delay max -corner slow -group_path_count 4 -digits 3 -fields {cap slew fanout} > $reports/term_setup.txt
report_checks -to [get_pins u_reg_file.irq*/D] -path_delay min -corner fast -group_path_count 4 -digits 3 -fields {cap slew fanout} > $reports/term_hold.txt

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}

write_db $final_dir/$design.odb
write_verilog $final_dir/$design.v
file copy -force $fix_dir/spliced.def $final_dir/$design.def
