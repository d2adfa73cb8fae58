# Decap cells beside the clock drivers and the SRAMs' supply straps
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($decap_distance * $dbu)}]

# rows by their bottom edge
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_height [$box dy]
}
set row_bottoms [lsort -integer [dict keys $rows]]
set row_base [lindex $row_bottoms 0]

# Everything that takes room in a row: cells, macros with their halos, and
# placement blockages, soft ones included, since those keep the channel
# mouths open.
set taken [dict create]
proc take {x1 y1 x2 y2} {
    global taken rows row_base row_height
    set first [expr {($y1 - $row_base) / $row_height}]
    set last [expr {($y2 - 1 - $row_base) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        set bottom [expr {$row_base + $index * $row_height}]
        if {[dict exists $rows $bottom]} {
            dict lappend taken $bottom [list $x1 $x2]
        }
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    } else {
        take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free gaps of each row, on whole sites, as a list of starts for the search
# and a list of {start end origin site} beside it.
set smallest Inf
foreach name $decap_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "decap cell $name is not in the kit"
    }
    dict set decap_masters $name $master
    set smallest [expr {min($smallest, [$master getWidth])}]
}
set gap_starts [dict create]
set gaps [dict create]
foreach bottom $row_bottoms {
    set blocked [expr {[dict exists $taken $bottom] ? [lsort -integer -index 0 [dict get $taken $bottom]] : {}}]
    set starts {}
    set free {}
    foreach segment [lsort -integer -index 0 [dict get $rows $bottom]] {
        lassign $segment row_start row_end orient site
        set cursor $row_start
        foreach interval [concat $blocked [list [list $row_end $row_end]]] {
            lassign $interval low high
            if {$high <= $cursor} {
                continue
            }
            set start [expr {$row_start + (($cursor - $row_start + $site - 1) / $site) * $site}]
            set end [expr {$row_start + ((min($low, $row_end) - $row_start) / $site) * $site}]
            if {$end - $start >= $smallest} {
                lappend starts $start
                lappend free [list $start $end $row_start $site]
            }
            set cursor $high
            if {$cursor >= $row_end} {
                break
            }
        }
    }
    dict set gap_starts $bottom $starts
    dict set gaps $bottom $free
    dict set row_orients $bottom $orient
}

# targets: clock drivers by kind
set targets {}
set seen [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![$iterm isOutputSignal] || [dict exists $seen $name]} {
            continue
        }
        set cell [[$inst getMaster] getName]
        if {$cell eq $clock_gate_cell} {
            set kind "clock gate"
        } elseif {[regexp $clock_buffer_pattern $cell]} {
            set kind "clock buffer"
        } elseif {[regexp $clock_inverter_pattern $cell]} {
            set kind "clock inverter"
        } else {
            continue
        }
        dict set seen $name 1
        set box [$inst getBBox]
        lappend targets [list $name $kind [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Targets: both ends of each Metal5 strap of an SRAM's own grid, just outside
# its halo. A side with signal pins is a pin channel and is left to the hold
# cells. Straps of the core grid pass over the macro and end far beyond it.
set supply_wires {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $top_signal_layer} {
                lappend supply_wires $wire
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lassign $margins west_halo south_halo east_halo north_halo
    set pin_sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set sides [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
            south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
        dict set pin_sides [lindex [lsort -integer -stride 2 -index 1 $sides] 0] 1
    }
    set strap 0
    foreach wire $supply_wires {
        if {[$wire xMin] < [$box xMin] - $west_halo || [$wire xMax] > [$box xMax] + $east_halo ||
            [$wire yMin] < [$box yMin] - $south_halo || [$wire yMax] > [$box yMax] + $north_halo} {
            continue
        }
        incr strap
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {[$wire getDX] >= [$wire getDY]} {
            set ends [list west [expr {[$box xMin] - $west_halo}] $y east [expr {[$box xMax] + $east_halo}] $y]
        } else {
            set ends [list south $x [expr {[$box yMin] - $south_halo}] north $x [expr {[$box yMax] + $north_halo}]]
        }
        foreach {side end_x end_y} $ends {
            if {![dict exists $pin_sides $side]} {
                lappend targets [list "[$inst getName] strap $strap $side" "SRAM strap" $end_x $end_y]
            }
        }
    }
}

# Each target gets the largest decap that fits in the nearest free gap within
# reach. The gap left on either side stays free for the next target.
set counts [dict create]
set missed {}
set missed_by_kind [dict create]
set index 0
foreach target $targets {
    lassign $target name kind target_x target_y
    dict incr counts "$kind targets"
    set best {}
    foreach cell $decap_cells {
        set width [[dict get $decap_masters $cell] getWidth]
        set best_distance [expr {$reach + 1}]
        set first [expr {max(0, ($target_y - $reach - $row_height - $row_base) / $row_height)}]
        set last [expr {($target_y + $reach - $row_base) / $row_height}]
        for {set row_index $first} {$row_index <= $last} {incr row_index} {
            set bottom [expr {$row_base + $row_index * $row_height}]
            set dy [expr {abs($bottom + $row_height / 2 - $target_y)}]
            if {![dict exists $gaps $bottom] || $dy > $reach} {
                continue
            }
            set starts [dict get $gap_starts $bottom]
            set row_gaps [dict get $gaps $bottom]
            set middle [lsearch -integer -sorted -bisect $starts $target_x]
            set candidates {}
            for {set position $middle} {$position >= 0} {incr position -1} {
                if {[lindex $row_gaps $position 1] < $target_x - $reach} {
                    break
                }
                lappend candidates $position
            }
            for {set position [expr {$middle + 1}]} {$position < [llength $starts]} {incr position} {
                if {[lindex $starts $position] > $target_x + $reach} {
                    break
                }
                lappend candidates $position
            }
            foreach position $candidates {
                lassign [lindex $row_gaps $position] start end origin site
                if {$end - $start < $width} {
                    continue
                }
                set x [expr {$origin + (($target_x - $width / 2 - $origin) / $site) * $site}]
                set x [expr {min(max($x, $start), $end - $width)}]
                set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $cell $bottom $position $x $width]
                }
            }
        }
        if {[llength $best]} {
            break
        }
    }
    if {![llength $best]} {
        lappend missed $name
        dict lappend missed_by_kind $kind $name
        dict incr counts "$kind no room"
        continue
    }

    lassign $best cell bottom position x width
    set inst [odb::dbInst_create $block [dict get $decap_masters $cell] "decap_[incr index]"]
    $inst setOrient [dict get $row_orients $bottom]
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    dict incr counts $cell
    dict incr counts "$kind $cell"

    lassign [lindex [dict get $gaps $bottom] $position] start end origin site
    set pieces {}
    set piece_starts {}
    foreach {low high} [list $start $x [expr {$x + $width}] $end] {
        if {$high - $low >= $smallest} {
            lappend pieces [list $low $high $origin $site]
            lappend piece_starts $low
        }
    }
    dict set gaps $bottom [lreplace [dict get $gaps $bottom] $position $position {*}$pieces]
    dict set gap_starts $bottom [lreplace [dict get $gap_starts $bottom] $position $position {*}$piece_starts]
}
global_connect

# report
set handle [open $reports/decap.txt w]
puts $handle [format "decap cells within %.1f um of their targets, placed before detailed routing" $decap_distance]
puts $handle ""
puts $handle [format "%-16s %7s %16s %18s %18s" cell count "capacitance pF" "leakage typ uW" "leakage slow uW"]
set total_count 0
set total_capacitance 0.0
set total_typ 0.0
set total_slow 0.0
foreach cell $decap_cells {
    set count [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
    set capacitance [expr {$count * [dict get $decap_capacitance $cell] / 1000.0}]
    lassign [dict get $decap_leakage $cell] typ slow
    set typ [expr {$count * $typ / 1000.0}]
    set slow [expr {$count * $slow / 1000.0}]
    puts $handle [format "%-16s %7d %16.2f %18.3f %18.3f" $cell $count $capacitance $typ $slow]
    incr total_count $count
    set total_capacitance [expr {$total_capacitance + $capacitance}]
    set total_typ [expr {$total_typ + $typ}]
    set total_slow [expr {$total_slow + $slow}]
}
puts $handle [format "%-16s %7d %16.2f %18.3f %18.3f" total $total_count $total_capacitance $total_typ $total_slow]
puts $handle ""
puts $handle [format "%-16s %7s %16s %16s %8s" target targets [lindex $decap_cells 0] [lindex $decap_cells 1] "no room"]
foreach kind {"clock buffer" "clock inverter" "clock gate" "SRAM strap"} {
    set row [list $kind]
    foreach column [list targets {*}[lrange $decap_cells 0 1] "no room"] {
        lappend row [expr {[dict exists $counts "$kind $column"] ? [dict get $counts "$kind $column"] : 0}]
    }
    puts $handle [format "%-16s %7d %16d %16d %8d" {*}$row]
}
puts $handle ""
puts $handle "[llength $missed] targets without room within $decap_distance um"
dict for {kind names} $missed_by_kind {
    foreach name [lrange $names 0 2] {
        puts $handle "  $kind: $name"
    }
}
close $handle
puts [read [open $reports/decap.txt]]
