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

# SRAM strap ends
foreach end [sram_strap_ends $block] {
    lassign $end name side x y
    lappend targets [list $name "SRAM strap" $x $y]
}

# cells and macros with their halos, by row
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

# Each strap end first gets the decap that fills the room the floorplan left
# for it, if no cell has taken any of it. The rooms' blockages then go,
# because the placement check refuses a cell under a hard blockage.
set rooms [dict create]
foreach blockage [$block getBlockages] {
    set property [odb::dbStringProperty_find $blockage $strap_room_property]
    if {$property ne "NULL"} {
        dict set rooms [$property getValue] [$blockage getBBox]
    }
}
set strap_master [[ord::get_db] findMaster $strap_decap_cell]
set counts [dict create]
set filled [dict create]
set room_faults [dict create]
set index 0
foreach target $targets {
    lassign $target name kind
    if {![dict exists $rooms $name]} {
        continue
    }
    set box [dict get $rooms $name]
    set bottom [$box yMin]
    set clear [dict exists $rows $bottom]
    foreach span [expr {[dict exists $taken $bottom] ? [dict get $taken $bottom] : {}}] {
        if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
            set clear 0
            break
        }
    }
    if {!$clear} {
        dict set room_faults $name [format "its room at (%.2f, %.2f) um is taken" \
            [expr {[$box xMin] / double($dbu)}] [expr {$bottom / double($dbu)}]]
        continue
    }
    set inst [odb::dbInst_create $block $strap_master "decap_[incr index]"]
    $inst setOrient [lindex [dict get $rows $bottom] 0 2]
    $inst setLocation [$box xMin] $bottom
    $inst setPlacementStatus FIRM
    take [$box xMin] $bottom [$box xMax] [$box yMax]
    dict set filled $name 1
    dict incr counts $strap_decap_cell
    dict incr counts "$kind $strap_decap_cell"
}
foreach blockage [$block getBlockages] {
    if {[odb::dbStringProperty_find $blockage $strap_room_property] ne "NULL"} {
        odb::dbBlockage_destroy $blockage
    }
}

# placement blockages, soft ones included, since those keep the channel mouths open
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

# Each target gets the largest decap that fits in the nearest free gap within
# reach. The gap left on either side stays free for the next target.
set missed {}
set missed_by_kind [dict create]
foreach target $targets {
    lassign $target name kind target_x target_y
    dict incr counts "$kind targets"
    if {[dict exists $filled $name]} {
        continue
    }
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
    if {$kind eq "SRAM strap"} {
        continue
    }
    foreach name [lrange $names 0 2] {
        puts $handle "  $kind: $name"
    }
}

# Every strap end without its decap is named, with the reason.
set core [$block getCoreArea]
set strap_targets [expr {[dict exists $counts "SRAM strap targets"] ? [dict get $counts "SRAM strap targets"] : 0}]
set strap_missed [expr {[dict exists $missed_by_kind "SRAM strap"] ? [dict get $missed_by_kind "SRAM strap"] : {}}]
puts $handle ""
puts $handle [format "SRAM strap ends with decap: %d of %d, %d of them in the rooms that the floorplan left" \
    [expr {$strap_targets - [llength $strap_missed]}] $strap_targets [llength [dict keys $filled]]]
foreach target $targets {
    lassign $target name kind x y
    if {$name ni $strap_missed} {
        continue
    }
    if {[dict exists $room_faults $name]} {
        set reason [dict get $room_faults $name]
    } elseif {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        set reason "beyond the core edge"
    } else {
        set reason "no room left by the floorplan"
    }
    puts $handle "  unfilled: [string map {\\ ""} $name], $reason"
}
close $handle
puts [read [open $reports/decap.txt]]
