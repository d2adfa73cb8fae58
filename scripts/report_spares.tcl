# Spare cell groups of a placed DEF, and the reach of each kind of spare cell
set failures 0

proc miss {text} {
    incr ::failures
    puts "MISS: $text"
}

foreach name {BUILD KIT SDC} {
    if {![info exists ::env($name)]} {
        puts "MISS: environment variable $name is not set"
        exit 1
    }
}
source flow/settings.tcl
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$place_dir/3_place.def"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$place_dir/reports/spares.txt"}]
if {![file readable $def_file]} {
    puts "MISS: input $def_file is missing"
    exit 1
}

foreach lef [kit_files lef.txt] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::dbu)}
}

proc plain {name} {
    string map {\\ ""} $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# distance in x and y from a cell to the nearest of some locations
proc manhattan {inst locations} {
    lassign [centre $inst] x y
    set distance Inf
    foreach location $locations {
        lassign $location source_x source_y
        set distance [expr {min($distance, abs($source_x - $x) + abs($source_y - $y))}]
    }
    return $distance
}

# Cells that a metal-only fix took, from the USED bits of the fixed RTL's
# spare_used function: bit N is the Nth cell of spare_masters.
set taken [dict create]
if {[info exists ::env(USED_RTL)]} {
    set handle [open $::env(USED_RTL)]
    set text [read $handle]
    close $handle
    set cells [dict keys $spare_masters]
    foreach {match group bits} [regexp -all -inline {(\d+): return \d+'h([0-9a-fA-F]+);} $text] {
        set bits [scan $bits %x]
        for {set bit 0} {$bit < [llength $cells]} {incr bit} {
            if {($bits >> $bit) & 1} {
                dict set taken "$group [lindex $cells $bit]" 1
            }
        }
    }
    if {![dict size $taken]} {
        miss "$::env(USED_RTL) sets no USED bit"
    }
}
set taken_lines {}

# spare cells by group, and the rest of the standard cells
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[regexp $spare_pattern [plain [$inst getName]] -> index]} {
        lappend members($index) $inst
    } elseif {[$inst isPlaced]} {
        lappend others $inst
    }
}
set groups [lsort -integer [array names members]]
if {![llength $groups]} {
    miss "no cell matches $spare_pattern"
}

# a group holds every planned cell with its tie
set group_size [expr {2 * [dict size $spare_masters]}]

set lines {}
lappend lines [format "%5s %5s %10s %10s  %s" group cells x_um y_um masters]
foreach group $groups {
    set ties {}
    set masters [dict create]
    set sum_x 0.0
    set sum_y 0.0
    set placed 0
    foreach inst $members($group) {
        set name [plain [$inst getName]]
        set master [$inst getMaster]
        dict incr masters [$master getName]
        if {![$inst isPlaced]} {
            miss "spare cell $name is unplaced"
        } else {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr placed
        }
        if {[string match sg13g2_tie* [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend ties [$iterm getNet]
                }
            }
        }
        if {![regexp {\.u_(\w+)$} $name -> cell]} {
            set cell ""
        }
        if {[regsub {_tie$} $cell "" place]} {
            set planned $spare_tie_master
        } elseif {[dict exists $spare_masters $cell]} {
            set planned [dict get $spare_masters $cell]
        } else {
            set planned ""
        }
        if {$planned eq "" || ![dict exists $spare_masters $place]} {
            miss "spare cell $name has no place in the group plan"
        } elseif {[$master getName] ne $planned} {
            miss "spare cell $name is [$master getName], not the planned $planned"
        }
    }
    if {[llength $members($group)] != $group_size} {
        miss "spare group $group holds [llength $members($group)] cells, planned $group_size"
    }
    if {![llength $ties]} {
        miss "spare group $group has no tie cell"
    }

    # Every input is on one of the group's ties, which the fanout limit
    # bounds like any other net. A flop's clock is therefore off every tree.
    foreach net $ties {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $spare_tie_fanout} {
            miss "spare tie net [plain [$net getName]] drives $loads pins, limit $spare_tie_fanout"
        }
    }
    # A cell that the fix took is on signal nets and drives one, and every
    # other cell is still on its ties.
    foreach inst $members($group) {
        if {![regexp {\.u_(\w+)$} [plain [$inst getName]] -> cell] || [string match *_tie $cell]} {
            continue
        }
        set used [dict exists $taken "$group $cell"]
        set on_tie 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && $net in $ties} {
                incr on_tie
            }
            lappend inputs "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "none" : [plain [$net getName]]}]"
            if {!$used && ($net eq "NULL" || $net ni $ties)} {
                miss "spare input [plain [$inst getName]]/[[$iterm getMTerm] getName] is on [lindex [split [lindex $inputs end] =] 1], not a tie of its group, and its USED bit is clear"
            }
        }
        if {!$used} {
            continue
        }
        if {$on_tie} {
            miss "spare cell [plain [$inst getName]] has its USED bit set, but $on_tie of its inputs are still on a tie"
        }
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || [llength [$output getITerms]] < 2} {
            miss "spare cell [plain [$inst getName]] has its USED bit set, but its output drives nothing"
            continue
        }
        set loads {}
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            }
        }
        lassign [centre $inst] x y
        lappend taken_lines [format "%5d %-6s %-20s %8.1f %8.1f  %s -> %s" $group $cell [[$inst getMaster] getName] \
            [um $x] [um $y] [join $inputs " "] [join $loads " "]]
    }

    if {$placed} {
        set x [expr {$sum_x / $placed}]
        set y [expr {$sum_y / $placed}]
        set listed {}
        foreach master [lsort [dict keys $masters]] {
            lappend listed "$master [dict get $masters $master]"
        }
        lappend lines [format "%5d %5d %10.1f %10.1f  %s" $group [llength $members($group)] [um $x] [um $y] [join $listed ", "]]
    }
}

# Reach of each kind of spare cell: the path round the macros from every
# placed cell to the nearest free spare of that kind, along the lattice
source flow/spare_paths.tcl
lattice_setup $block $spare_lattice

# lattice point and offset of every placed cell, keeping the largest offset
# on each point
array set point_offset {}
foreach inst $others {
    lassign [centre $inst] x y
    lassign [lattice_point $x $y] index offset
    if {$index eq ""} {
        set index none
        set offset Inf
    }
    lappend point_cells($index) [list $inst $offset]
    if {![info exists point_offset($index)] || $offset > $point_offset($index)} {
        set point_offset($index) $offset
    }
}

lappend lines ""
lappend lines "[llength $groups] spare groups, [llength $others] other placed cells, $lattice(obstacles) macros"
lappend lines [format "%-22s %5s %9s %10s  %s" kind cells reach_um xy_um "farthest cell (x, y um)"]
foreach kind [lsort -unique [dict values $spare_masters]] {
    set sources {}
    set locations {}
    foreach group $groups {
        foreach inst $members($group) {
            if {![regexp {\.u_(\w+)$} [plain [$inst getName]] -> cell] || ![dict exists $spare_masters $cell]} {
                continue
            }
            if {[dict get $spare_masters $cell] ne $kind || [[$inst getMaster] getName] ne $kind ||
                ![$inst isPlaced] || [dict exists $taken "$group $cell"]} {
                continue
            }
            lassign [centre $inst] x y
            lappend sources [lattice_point $x $y]
            lappend locations [list $x $y]
        }
    }
    set path [lindex [lattice_paths $sources] 0]

    # distance of each cell on the points beyond the limit, and the farthest
    set reach 0.0
    set farthest ""
    set beyond {}
    foreach index [array names point_offset] {
        set base [expr {$index eq "none" ? Inf : [lindex $path $index]}]
        if {$base + $point_offset($index) <= $reach && $base + $point_offset($index) <= $spare_reach * $dbu} {
            continue
        }
        foreach entry $point_cells($index) {
            lassign $entry inst offset
            set distance [expr {$base + $offset}]
            if {$distance > $reach || $farthest eq ""} {
                set reach $distance
                set farthest $inst
            }
            if {[um $distance] > $spare_reach} {
                lappend beyond [list $inst $distance]
            }
        }
    }

    if {$farthest eq ""} {
        lappend lines [format "%-22s %5d %9s" $kind [llength $sources] none]
    } else {
        lassign [centre $farthest] x y
        lappend lines [format "%-22s %5d %9.1f %10.1f  %s (%.1f, %.1f)" $kind [llength $sources] [um $reach] \
            [um [manhattan $farthest $locations]] [plain [$farthest getName]] [um $x] [um $y]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $beyond] 0 9] {
        lassign $entry inst distance
        miss [format "cell %s is %.1f um round the macros from the nearest %s (%.1f um in x and y), above the limit of %.1f um" \
            [plain [$inst getName]] [um $distance] $kind [um [manhattan $inst $locations]] $spare_reach]
    }
    if {[llength $beyond] > 10} {
        miss "[llength $beyond] cells in all are beyond the reach of $kind"
    }
}

# cells that a fix took
if {[dict size $taken]} {
    lappend lines ""
    lappend lines "cells taken by the fix, with their inputs and loads:"
    lappend lines [format "%5s %-6s %-20s %8s %8s  %s" group cell master x_um y_um "inputs -> loads"]
    lappend lines {*}$taken_lines
    if {[llength $taken_lines] != [dict size $taken]} {
        miss "[dict size $taken] cells have their USED bit set, [llength $taken_lines] are in use"
    }
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$failures} {
    puts "spare report: $failures misses"
    exit 1
}
puts "spare report: all checks met"
exit 0
