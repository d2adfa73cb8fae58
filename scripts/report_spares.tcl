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

# The usual size of a group is the most common one.
set sizes [dict create]
foreach group $groups {
    dict incr sizes [llength $members($group)]
}
set group_size 0
dict for {size count} $sizes {
    if {$group_size == 0 || $count > [dict get $sizes $group_size]} {
        set group_size $size
    }
}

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
        foreach pin [list $scan_data_pin $scan_enable_pin] {
            if {[$master findMTerm $pin] ne "NULL"} {
                miss "spare cell $name is a scan cell ([$master getName])"
                break
            }
        }
    }
    if {[llength $members($group)] != $group_size} {
        miss "spare group $group holds [llength $members($group)] cells, the others $group_size"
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
    foreach inst $members($group) {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[$iterm getNet] eq "NULL" || [$iterm getNet] ni $ties} {
                set net [expr {[$iterm getNet] eq "NULL" ? "no net" : [plain [[$iterm getNet] getName]]}]
                miss "spare input [plain [$inst getName]]/[[$iterm getMTerm] getName] is on $net, not a tie of its group"
            }
        }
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

# reach: the largest Manhattan distance, which an ECO wire follows, from a
# placed cell to the nearest group centre
set reach 0.0
set farthest ""
foreach inst $others {
    lassign [centre $inst] x y
    set nearest Inf
    foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $reach} {
        set reach $nearest
        set farthest $inst
    }
}
lappend lines ""
lappend lines "[llength $groups] spare groups, [llength $others] other placed cells"
if {$farthest ne ""} {
    lassign [centre $farthest] x y
    lappend lines [format "reach %.1f um (limit %.1f um), from %s at %.1f %.1f um" \
        [um $reach] $spare_reach [plain [$farthest getName]] [um $x] [um $y]]
    if {[um $reach] > $spare_reach} {
        miss [format "reach %.1f um is above the limit of %.1f um" [um $reach] $spare_reach]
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
