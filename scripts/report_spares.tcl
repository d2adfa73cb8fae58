# Spare cell groups of a placed DEF, and how far the farthest cell is from one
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

# Cells that a metal-only fix took, from the USED bits of the fixed RTL's
# spare_used function: bit N is the Nth cell of spare_masters.
set taken [dict create]
if {[info exists ::env(USED_RTL)]} {
    set handle [open $::env(USED_RTL)]
    set text [read $handle]
    close $handle
    set cells [dict keys $spare_masters]
    foreach {match group bits} [regexp -all -inline {(\d+): return \\d+'h([0-9a-fA-F]+);} $text] {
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
set centres {}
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
        lappend centres [list $x $y]
        set listed {}
        foreach master [lsort [dict keys $masters]] {
            lappend listed "$master [dict get $masters $master]"
        }
        lappend lines [format "%5d %5d %10.1f %10.1f  %s" $group [llength $members($group)] [um $x] [um $y] [join $listed ", "]]
    }
}

# Macros block Metal1 to Metal4, so an ECO wire goes round them. The core is
# sampled on a lattice whose points inside a macro are blocked (its halo is
# free), and the path length from the nearest group centre to every free
# point is spread out from the centres, one step at a time in x or y.
set core [$block getCoreArea]
set step [expr {round($spare_lattice * $dbu)}]
set origin_x [expr {[$core xMin] + $step / 2}]
set origin_y [expr {[$core yMin] + $step / 2}]
set columns [expr {max(1, ([$core xMax] - [$core xMin]) / $step)}]
set rows [expr {max(1, ([$core yMax] - [$core yMin]) / $step)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set blocked [lrepeat [expr {$columns * $rows}] 0]
foreach box $macros {
    lassign $box x1 y1 x2 y2
    set column_first [expr {max(0, int(ceil(($x1 - $origin_x) / double($step))))}]
    set column_last [expr {min($columns - 1, int(floor(($x2 - $origin_x) / double($step))))}]
    set row_first [expr {max(0, int(ceil(($y1 - $origin_y) / double($step))))}]
    set row_last [expr {min($rows - 1, int(floor(($y2 - $origin_y) / double($step))))}]
    for {set row $row_first} {$row <= $row_last} {incr row} {
        for {set column $column_first} {$column <= $column_last} {incr column} {
            lset blocked [expr {$row * $columns + $column}] 1
        }
    }
}

# nearest free lattice point of a location, and the Manhattan offset to it
proc nearest_point {x y} {
    set column [expr {min($::columns - 1, max(0, int(round(($x - $::origin_x) / double($::step)))))}]
    set row [expr {min($::rows - 1, max(0, int(round(($y - $::origin_y) / double($::step)))))}]
    for {set radius 0} {$radius < max($::columns, $::rows)} {incr radius} {
        set best ""
        set best_offset Inf
        for {set j [expr {max(0, $row - $radius)}]} {$j <= min($::rows - 1, $row + $radius)} {incr j} {
            for {set i [expr {max(0, $column - $radius)}]} {$i <= min($::columns - 1, $column + $radius)} {incr i} {
                if {max(abs($i - $column), abs($j - $row)) != $radius} {
                    continue
                }
                set index [expr {$j * $::columns + $i}]
                if {[lindex $::blocked $index]} {
                    continue
                }
                set offset [expr {abs($::origin_x + $i * $::step - $x) + abs($::origin_y + $j * $::step - $y)}]
                if {$offset < $best_offset} {
                    set best $index
                    set best_offset $offset
                }
            }
        }
        if {$best ne ""} {
            return [list $best $best_offset]
        }
    }
    return [list "" Inf]
}

# Each centre starts its own point at its offset; the queue takes a point
# again whenever a shorter path reaches it.
proc paths_from {centres} {
    set path [lrepeat [expr {$::columns * $::rows}] Inf]
    set queue {}
    foreach centre $centres {
        lassign [nearest_point {*}$centre] index offset
        if {$index ne "" && $offset < [lindex $path $index]} {
            lset path $index $offset
            lappend queue $index
        }
    }
    while {[llength $queue]} {
        set next {}
        foreach index $queue {
            set distance [expr {[lindex $path $index] + $::step}]
            set column [expr {$index % $::columns}]
            set row [expr {$index / $::columns}]
            foreach {i j} [list [expr {$column - 1}] $row [expr {$column + 1}] $row $column [expr {$row - 1}] $column [expr {$row + 1}]] {
                if {$i < 0 || $j < 0 || $i >= $::columns || $j >= $::rows} {
                    continue
                }
                set neighbour [expr {$j * $::columns + $i}]
                if {![lindex $::blocked $neighbour] && $distance < [lindex $path $neighbour]} {
                    lset path $neighbour $distance
                    lappend next $neighbour
                }
            }
        }
        set queue [lsort -unique -integer $next]
    }
    return $path
}
set path [paths_from $centres]

# Reach is the longest path from a placed cell to the nearest group, with the
# plain Manhattan distance beside it for comparison.
set reach 0.0
set farthest ""
set manhattan_reach 0.0
set manhattan_farthest ""
set beyond {}
foreach inst $others {
    lassign [centre $inst] x y
    set manhattan Inf
    foreach centre $centres {
        lassign $centre centre_x centre_y
        set manhattan [expr {min($manhattan, abs($centre_x - $x) + abs($centre_y - $y))}]
    }
    lassign [nearest_point $x $y] index offset
    set distance [expr {$index eq "" ? Inf : [lindex $path $index] + $offset}]
    if {$distance > $reach} {
        set reach $distance
        set farthest $inst
    }
    if {$manhattan > $manhattan_reach} {
        set manhattan_reach $manhattan
        set manhattan_farthest $inst
    }
    if {[um $distance] > $spare_reach} {
        lappend beyond [list $inst $distance $manhattan]
    }
}
lappend lines ""
lappend lines "[llength $groups] spare groups, [llength $others] other placed cells, [llength $macros] macros"
if {$farthest ne ""} {
    lassign [centre $farthest] x y
    lappend lines [format "reach %.1f um round the macros (limit %.1f um), from %s at %.1f %.1f um" \
        [um $reach] $spare_reach [plain [$farthest getName]] [um $x] [um $y]]
}
if {$manhattan_farthest ne ""} {
    lassign [centre $manhattan_farthest] x y
    lappend lines [format "Manhattan reach %.1f um, from %s at %.1f %.1f um" \
        [um $manhattan_reach] [plain [$manhattan_farthest getName]] [um $x] [um $y]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $beyond] 0 9] {
    lassign $entry inst distance manhattan
    miss [format "cell %s is %.1f um round the macros from the nearest group (Manhattan %.1f um), above the limit of %.1f um" \
        [plain [$inst getName]] [um $distance] [um $manhattan] $spare_reach]
}
if {[llength $beyond] > 10} {
    miss "[llength $beyond] cells in all are above the reach limit"
}

# After a fix, the reach of each kind of cell that it took, to the nearest
# free cell of that kind (a group spreads over about 110 um of its row)
if {[dict size $taken]} {
    lappend lines ""
    lappend lines "cells taken by the fix, with their inputs and loads:"
    lappend lines [format "%5s %-6s %-20s %8s %8s  %s" group cell master x_um y_um "inputs -> loads"]
    lappend lines {*}$taken_lines
    if {[llength $taken_lines] != [dict size $taken]} {
        miss "[dict size $taken] cells have their USED bit set, [llength $taken_lines] are in use"
    }
    set kinds [lsort -unique [lmap key [dict keys $taken] {lindex $key 1}]]
    foreach kind $kinds {
        set free {}
        foreach group $groups {
            if {[dict exists $taken "$group $kind"]} {
                continue
            }
            foreach inst $members($group) {
                if {[string match "*.u_$kind" [plain [$inst getName]]] && [$inst isPlaced]} {
                    lappend free [centre $inst]
                }
            }
        }
        set kind_path [paths_from $free]
        set kind_reach 0.0
        foreach inst $others {
            lassign [centre $inst] x y
            lassign [nearest_point $x $y] index offset
            set distance [expr {$index eq "" ? Inf : [lindex $kind_path $index] + $offset}]
            set kind_reach [expr {max($kind_reach, $distance)}]
        }
        lappend lines [format "reach of the free %s cells: %.1f um round the macros, to the nearest of %d" $kind [um $kind_reach] [llength $free]]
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
