# Scan chains by location
set block [ord::get_db_block]

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[string map {\\ "" . _ \[ _ \] _} [$inst getName]]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes a net that nothing reads any more, with its drivers and, behind
# them, whatever else then reads nothing.
proc remove_unread {net} {
    if {[$net isSpecial] || [llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_unread $input
    }
}

# scan registers by clock, spare flops aside
set registers 0
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [regexp $spare_pattern [string map {\\ ""} [$inst getName]]]} {
        continue
    }
    if {[$inst findITerm $scan_data_pin] eq "NULL"} {
        error "register [get_full_name $cell] is no scan flop"
    }
    set clocks {}
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni $scan_clocks} {
        error "register [get_full_name $cell] is clocked by '$clocks'"
    }
    set clock_of([$inst getName]) [lindex $clocks 0]
    lappend members([lindex $clocks 0]) $inst
    incr registers
}

# A synchronizer's first stage is followed by its second, so that no chain
# ends on it and its output reaches only the next stage.
set paired {}
foreach name [array names clock_of] {
    set plain [string map {\\ ""} $name]
    if {![regexp $sync_stage1_pattern $plain] || [regexp $stage1_pattern $plain]} {
        continue
    }
    set first [$block findInst $name]
    set next {}
    set nets [list [pin_net $first Q]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [info exists clock_of([$load getName])]} {
                lappend next $load
            } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$load getMaster] getName]]} {
                # placement may have buffered the way to the second stage
                lappend nets [[$load findITerm X] getNet]
            }
        }
    }
    if {[llength $next] != 1 || $clock_of([[lindex $next 0] getName]) ne $clock_of($name)} {
        error "synchronizer stage $plain has no single second stage in its domain"
    }
    set follower([$first getName]) [lindex $next 0]
    lappend paired [[lindex $next 0] getName]
}

# chains shared out by register count, at least one for each clock
set domains {}
foreach clock $scan_clocks {
    if {[info exists members($clock)]} {
        lappend domains $clock
    }
}
set spare $scan_chains
set share {}
foreach clock $domains {
    dict set share $clock 1
    incr spare -1
}
while {$spare > 0} {
    set best ""
    foreach clock $domains {
        set load [expr {[llength $members($clock)] / double([dict get $share $clock])}]
        if {$best eq "" || $load > $best_load} {
            set best $clock
            set best_load $load
        }
    }
    dict incr share $best
    incr spare -1
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each domain is cut into bands of equal count from north to south, and each
# band is walked from its west end to the nearest register not yet taken.
set chains {}
foreach clock $domains {
    set units {}
    foreach inst $members($clock) {
        if {[$inst getName] in $paired} {
            continue
        }
        set unit [list $inst]
        if {[info exists follower([$inst getName])]} {
            lappend unit $follower([$inst getName])
        }
        lappend units [concat [centre $inst] [list $unit]]
    }
    set units [lsort -real -decreasing -index 1 $units]
    set count [dict get $share $clock]
    set size [expr {int(ceil([llength $units] / double($count)))}]
    for {set band 0} {$band < $count} {incr band} {
        set left [lrange $units [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        set left [lsort -integer -index 0 $left]
        set order {}
        set here [lindex $left 0]
        set left [lrange $left 1 end]
        while {1} {
            lappend order {*}[lindex $here 2]
            if {![llength $left]} {
                break
            }
            lassign $here x y
            set nearest 0
            set nearest_distance Inf
            set index 0
            foreach unit $left {
                set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
                if {$distance < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $distance
                }
                incr index
            }
            set here [lindex $left $nearest]
            set left [lreplace $left $nearest $nearest]
        }
        lappend chains [list $clock $order]
    }
}

# stitching: scan_in to SCD, Q to the next SCD, the last Q to scan_out
set list [open $place_dir/chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain clock order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan port pair $index"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    puts $list "chain $index $clock [llength $order]"
    foreach inst $order {
        [$inst findITerm $scan_data_pin] connect $net
        set net [pin_net $inst Q]
        puts $list [string map {\\ ""} [$inst getName]]
    }

    # The port was tied low in the netlist, and that logic goes with it.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_unread $old
    }
    $scan_out connect $net
    puts "scan chain $index: $clock, [llength $order] registers"
    incr index
}
close $list

set stitched 0
foreach chain $chains {
    incr stitched [llength [lindex $chain 1]]
}
if {$stitched != $registers} {
    error "$stitched of $registers registers stitched"
}
