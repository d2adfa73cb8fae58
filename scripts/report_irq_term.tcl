# Timing of the interrupt term at one corner (CORNER), on the hand-off parasitics
source flow/settings.tcl

set corner $::env(CORNER)
set report_file $::env(TERM_REPORT)
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$final_dir/$design.def"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$views_dir/${design}_$corner.spef"}]

set faults {}
foreach file [list $kit_dir/lef.txt $kit_dir/timing_$corner.txt $def_file $spef_file $sdc_file] {
    if {![file exists $file]} {
        lappend faults "missing file: $file"
    }
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "FAIL: $fault"
    }
    exit 1
}

foreach file [kit_files lef.txt] {
    read_lef $file
}
read_def $def_file
define_corners $corner
foreach file [kit_files timing_$corner.txt] {
    read_liberty -corner $corner $file
}
read_spef -corner $corner $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

# the one register of a name, as the RTL names it
proc register {name} {
    set found {}
    foreach cell [get_cells "u_reg_file.*"] {
        if {[string match "$name\\\$*" [string map {\\ ""} [get_full_name $cell]]]} {
            lappend found $cell
        }
    }
    return $found
}

# Each irq register's D must be reached from IP, IE and ERR of its
# interrupter through the fix's spare cells alone.
set lines {}
lappend lines [format "%-7s %-5s %-40s %9s %9s  %s" term check from arrival slack through]
foreach i {0 1 2 3} {
    set sink ""
    foreach pin [get_pins -of_objects [register "u_reg_file.irq\\\[$i\\\]"]] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            set sink $pin
        }
    }
    if {$sink eq ""} {
        lappend faults "no D pin of irq\[$i\]'s register"
        continue
    }
    foreach source {interrupt_pending interrupt_enable interrupter_error} {
        set start [register "u_reg_file.$source\\\[$i\\\]"]
        if {[llength $start] != 1} {
            lappend faults "[llength $start] registers of $source\[$i\]"
            continue
        }
        foreach delay {max min} {
            set paths [find_timing_paths -from $start -to $sink -path_delay $delay -corner $corner]
            if {![llength $paths]} {
                lappend faults "no path from $source\[$i\] to irq\[$i\]"
                continue
            }
            set path [lindex $paths 0]
            set cells {}
            foreach point [get_property $path points] {
                set instance [get_property [get_property $point pin] full_name]
                set cell [file dirname $instance]
                if {$cell ni $cells && $cell ne [get_full_name $start] && $cell ne [file dirname [get_full_name $sink]]} {
                    lappend cells $cell
                }
            }
            set spares [lsearch -all -inline -glob $cells spare_group*]
            if {![llength $cells] || [llength $spares] != [llength $cells]} {
                lappend faults "irq\[$i\] is reached from $source\[$i\] through [join $cells {, }], not through spare cells alone"
            }
            lappend lines [format "%-7s %-5s %-40s %9.3f %9.3f  %s" irq\[$i\] [expr {$delay eq "max" ? "setup" : "hold"}] \
                $source\[$i\] [get_property [lindex [get_property $path points] end] arrival] [get_property $path slack] \
                [join $cells " "]]
        }
    }
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle "interrupt term at the $corner corner"
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
foreach fault $faults {
    puts "FAIL: $fault"
}
if {[llength $faults]} {
    puts "TERM REPORT FAIL: [llength $faults] faults at the $corner corner"
    exit 1
}
puts "term report: $corner corner passed"
