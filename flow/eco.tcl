# Timing ECO on the routed xhc_engine
source flow/settings.tcl

define_corners slow fast
foreach lib [kit_files timing_slow.txt] {
    read_liberty -corner slow $lib
}
foreach lib [kit_files timing_fast.txt] {
    read_liberty -corner fast $lib
}
read_db $route_dir/5_route.odb
check_liberty {slow fast}
file mkdir $eco_dir/reports
set reports $eco_dir/reports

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

# Sign-off's own parasitics are taken where they are newer than the routed
# database and came from it, that is when the last ECO changed nothing.
# Else the flow extracts and scales them as sign-off does.
set parasitics "sign-off's parasitics"
if {[file exists $eco_dir/changed.txt] && [string trim [read [open $eco_dir/changed.txt]]] ne "0"} {
    set parasitics "own extraction"
}
foreach corner {slow fast} {
    set spef $signoff_dir/parasitics/[dict get $signoff_corners $corner].spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $route_dir/5_route.odb]} {
        set parasitics "own extraction"
    }
}
if {$parasitics eq "own extraction"} {
    read_extracted $eco_dir/eco.spef {slow fast}
} else {
    foreach corner {slow fast} {
        read_corner_spef $corner $signoff_dir/parasitics/[dict get $signoff_corners $corner].spef
    }
}


# Only the filler cells go before a change. remove_fillers would take the
# decap cells too, which are of the same LEF class.
proc open_eco {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::fill_cells} {
            odb::dbInst_destroy $inst
        }
    }
    global_route -start_incremental
}

# Unchanged cells are locked, so that only new and resized ones move. The
# wires of every net at a new, resized or moved cell are routed anew.
proc close_eco {before reports} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    adopt_new_cells
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    if {[check_antennas -report_file $reports/antennas.txt]} {
        repair_antennas $::diode_cell -ratio_margin $::antenna_margin
        detailed_route -output_drc $reports/drc.rpt -verbose 1
    }
    filler_placement $::fill_cells
    global_connect
    dict size $touched
}

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# The follower's registers hang on some sixteen leaves behind three gates, and
# on the routed wires the tree spread them wider than release 2.1's 30 ps,
# while the placed estimate showed 11 ps. Tree cells on the way to its latest
# register are sized up and those on the way to its earliest sized down, one
# step at a time, and a step stays only if the clock's register skew falls.
set before [cell_places]
lassign $balanced_clocks follower leader
set follower_limit [dict get $register_skew_limits $follower]
proc register_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            lappend arrivals [list $arrival [get_full_name $pin]]
        }
    }
    lsort -real -index 0 $arrivals
}

proc register_skew {clock} {
    set arrivals [register_arrivals $clock]
    expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}
}

proc clock_path {pin_name} {
    set cells {}
    set net [get_nets -of_objects [get_pins $pin_name]]
    while 1 {
        set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        set master [get_name [get_lib_cells -of_objects $cell]]
        if {![regexp $::clock_buffer_pattern $master] && ![regexp $::clock_inverter_pattern $master]} {
            break
        }
        lappend cells [get_full_name $cell]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    }
    return $cells
}

proc resized {master step} {
    if {![regexp {^(.*_)(\d+)$} $master -> family size]} {
        return ""
    }
    set sizes {1 2 4 8 16}
    set index [expr {[lsearch -exact $sizes $size] + $step}]
    if {$index < 0 || $index >= [llength $sizes]} {
        return ""
    }
    set candidate $family[lindex $sizes $index]
    expr {[llength [get_lib_cells -quiet */$candidate]] ? $candidate : ""}
}

set skew_before [register_skew $follower]
set resizes 0
for {set round 0} {$round < $skew_trim_rounds && [register_skew $follower] > $follower_limit - $skew_trim_margin} {incr round} {
    set arrivals [register_arrivals $follower]
    set skew [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
    set improved 0
    foreach {end step} [list [lindex $arrivals end 1] 1 [lindex $arrivals 0 1] -1] {
        foreach cell [clock_path $end] {
            set master [get_name [get_lib_cells -of_objects [get_cells $cell]]]
            set other [resized $master $step]
            if {$other eq ""} {
                continue
            }
            replace_cell [get_cells $cell] [lindex [get_lib_cells */$other] 0]
            if {[register_skew $follower] < $skew - 0.002} {
                incr resizes
                set improved 1
                break
            }
            replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
        }
        if {$improved} {
            break
        }
    }
    if {!$improved} {
        break
    }
}
set trim [format "%s: register skew %.3f ns, %.3f ns after %d tree cells resized" \
    $follower $skew_before [register_skew $follower] $resizes]
puts $trim

# violations left on the routed layout
proc worst {delay} {
    set worst Inf
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [utl::teeStringEnd]
set limit_misses [regexp -all -line {VIOLATED} $limits]
set setup_before [worst max]
set hold_before [worst min]

set summary [open $reports/summary.txt w]
puts $summary "timing from $parasitics"
puts $summary $trim
puts $summary [format "before: worst setup %.3f ns, worst hold %.3f ns, %d limit misses" $setup_before $hold_before $limit_misses]

set changed [expr {$setup_before < $eco_setup_margin || $hold_before < 0 || $limit_misses || $resizes}]
if {!$changed} {
    puts $summary "nothing to repair"
} else {
    open_eco
    set_dont_touch [port_nets]
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    if {$setup_before < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {$hold_before < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    unset_dont_touch [port_nets]
    set touched [close_eco $before $reports]
    puts $summary "$touched nets routed anew"

    read_extracted $eco_dir/eco.spef {slow fast}
    puts $summary [format "after: worst setup %.3f ns, worst hold %.3f ns" [worst max] [worst min]]
}

# SRAM clock leads on the routed layout, measured as the clock report does:
# the mean arrival of the registers at the port's pins less the pin's own. A
# branch built on target at the tree step can still end off plan, because
# routing and repair move the registers and not the macro (bank 1 low of the
# TRB cache led by 0.12 ns too much in release 4.0's first build). A lead
# more than half the report's tolerance off plan is moved on its own branch,
# and the next round checks it on a new extraction.
proc port_register_pins {pin_name clock} {
    lassign [split $pin_name /] cell clock_pin
    set prefix [lindex [split $clock_pin _] 0]
    set inputs {}
    set outputs {}
    foreach pin [get_pins $cell/${prefix}_*] {
        if {[string match *CLK [get_property $pin lib_pin_name]] ||
            [regexp $::sram_bist_pattern [get_property $pin lib_pin_name]]} {
            continue
        }
        switch [get_property $pin direction] {
            input {lappend inputs $pin}
            output {lappend outputs $pin}
        }
    }
    set cells {}
    if {[llength $inputs]} {
        foreach pin [get_fanin -to $inputs -startpoints_only] {
            lappend cells [get_full_name [get_cells -quiet -of_objects $pin]]
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanout -from $outputs -endpoints_only] {
            lappend cells [get_full_name [get_cells -quiet -of_objects $pin]]
        }
    }
    set pins {}
    foreach name [lsort -unique $cells] {
        if {![dict exists $::edge_registers $name]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock==1"] {
            if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc sram_lead {pin_name} {
    set sum 0.0
    set count 0
    foreach pin [dict get $::lead_registers $pin_name] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$sum / $count - [get_property [get_pins $pin_name] arrival_max_rise]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the branch's pin buffer and the delay cells in front of it
proc pin_branch {pin_name} {
    lassign [split $pin_name /] cell clock_pin
    set macro [sta::sta_to_db_inst [get_cells $cell]]
    set buffer [net_driver [[$macro findITerm $clock_pin] getNet]]
    if {$buffer eq "" || ![string match sram_clock_*_pin* [$buffer getName]]} {
        error "$pin_name is not driven by the pin buffer of an SRAM branch"
    }
    set delays {}
    set driver [net_driver [[$buffer findITerm $::sram_clock_buffer_input] getNet]]
    while {$driver ne "" && [string match sram_clock_*_delay* [$driver getName]]} {
        lappend delays $driver
        set driver [net_driver [[$driver findITerm $::sram_clock_buffer_input] getNet]]
    }
    list $buffer $delays
}

proc cell_delay {inst} {
    set cell [get_cells [$inst getName]]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input [get_pins [get_full_name $cell]/$::sram_clock_buffer_input]
    expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}
}

proc center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set sram_masters [kit_files macros.txt]
set edge_registers [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell ref_name] ni $sram_masters} {
        dict set edge_registers [get_full_name $cell] 1
    }
}
set lead_registers [dict create]
dict for {pin_name plan} $sram_clock_leads {
    set clock [get_name [lindex [get_property [get_pins $pin_name] clocks] 0]]
    dict set lead_registers $pin_name [port_register_pins $pin_name $clock]
}
set leads_before [dict create]
dict for {pin_name plan} $sram_clock_leads {
    dict set leads_before $pin_name [sram_lead $pin_name]
}

set lead_margin [expr {$sram_lead_tolerance / 2.0}]
set lead_moves {}
set delay_index 0
for {set round 0} {$round < $eco_lead_rounds} {incr round} {
    set off {}
    dict for {pin_name plan} $sram_clock_leads {
        if {abs([sram_lead $pin_name] - $plan) > $lead_margin} {
            lappend off $pin_name
        }
    }
    if {![llength $off]} {
        break
    }

    set round_before [cell_places]
    open_eco
    set moved 0
    foreach pin_name $off {
        set plan [dict get $sram_clock_leads $pin_name]
        lassign [pin_branch $pin_name] buffer delays
        set branch [lmap inst [concat $buffer $delays] {get_cells [$inst getName]}]
        unset_dont_touch $branch

        # Each size of the pin buffer is timed on the routed wires. A delay
        # cell is priced at the delay of one put in front of the pin buffer,
        # or of the first one there, and the size and count that come nearest
        # the plan are kept.
        set first_master [[$buffer getMaster] getName]
        set sized [dict create]
        foreach master $sram_clock_buffer_sizes {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            dict set sized $master [expr {[sram_lead $pin_name] - $plan}]
        }
        $buffer swapMaster [[ord::get_db] findMaster $first_master]
        set step 0.0
        set trial ""
        if {[llength $delays]} {
            set step [cell_delay [lindex $delays 0]]
        } elseif {[tcl::mathfunc::max {*}[dict values $sized]] > $lead_margin} {
            set trial [insert_buffer -buffer_cell $sram_clock_delay_cell \
                -load_pins [get_pins [$buffer getName]/$sram_clock_buffer_input] -location [center $buffer] \
                -buffer_name sram_clock_eco_${delay_index}_delay -net_name sram_clock_eco_${delay_index}_delay]
            incr delay_index
            set step [cell_delay [sta::sta_to_db_inst $trial]]
        }
        set best_master $first_master
        set best_count [llength $delays]
        set miss [expr {[dict get $sized $first_master]}]
        dict for {master offset} $sized {
            for {set count 0} {$count <= $sram_clock_delays} {incr count} {
                set expected [expr {$offset - ($count - [llength $delays]) * $step}]
                if {abs($expected) < abs($miss) - 0.001} {
                    set best_master $master
                    set best_count $count
                    set miss $expected
                }
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_master]

        # delay cells added or taken out
        set added 0
        set removed 0
        if {$trial ne ""} {
            if {$best_count == 0} {
                remove_buffers [list $trial]
            } else {
                lappend branch $trial
                incr added
            }
        }
        while {[llength $delays] + $added < $best_count} {
            lappend branch [insert_buffer -buffer_cell $sram_clock_delay_cell \
                -load_pins [get_pins [$buffer getName]/$sram_clock_buffer_input] -location [center $buffer] \
                -buffer_name sram_clock_eco_${delay_index}_delay -net_name sram_clock_eco_${delay_index}_delay]
            incr delay_index
            incr added
        }
        foreach inst [lrange $delays $best_count end] {
            set cell [get_cells [$inst getName]]
            set branch [lsearch -all -inline -not -exact $branch $cell]
            remove_buffers [list $cell]
            incr removed
        }
        set_dont_touch $branch
        if {$best_master ne $first_master || $added || $removed} {
            incr moved
            lappend lead_moves [format "round %d: %s: %s to %s, %d delay cells added, %d taken out, %+.3f ns from plan expected" \
                [expr {$round + 1}] $pin_name $first_master $best_master $added $removed $miss]
            puts [lindex $lead_moves end]
        }

        # BIST_CLK stays on the net of its clock pin
        lassign [split $pin_name /] cell_name clock_pin
        set macro [sta::sta_to_db_inst [get_cells $cell_name]]
        set bist [$macro findITerm [dict get $sram_bist_clock_pins $clock_pin]]
        if {$bist ne "NULL" && [$bist getNet] ne [[$macro findITerm $clock_pin] getNet]} {
            error "[$bist getName] left the net of $pin_name"
        }
    }
    set touched [close_eco $round_before $reports]
    read_extracted $eco_dir/eco.spef {slow fast}
    puts "SRAM leads, round [expr {$round + 1}]: $moved branches moved, $touched nets routed anew"
    if {!$moved} {
        break
    }
}
if {[llength $lead_moves]} {
    set changed 1
}

# A moved lead shifts the macro's clock against its input registers, so hold
# and setup are repaired once more when that leaves a violation.
if {[llength $lead_moves] && ([worst min] < 0 || [worst max] < 0)} {
    set repair_before [cell_places]
    open_eco
    set_dont_touch [port_nets]
    if {[worst max] < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    unset_dont_touch [port_nets]
    set touched [close_eco $repair_before $reports]
    read_extracted $eco_dir/eco.spef {slow fast}
    lappend lead_moves "repair after the leads: $touched nets routed anew"
}

puts $summary [format "SRAM clock leads at the slow corner, moved where more than %.3f ns from plan:" $lead_margin]
dict for {pin_name plan} $sram_clock_leads {
    set after [sram_lead $pin_name]
    puts $summary [format "  %-58s plan %.2f ns, before %.3f ns, after %.3f ns (%+.3f)" \
        $pin_name $plan [dict get $leads_before $pin_name] $after [expr {$after - $plan}]]
}
foreach move $lead_moves {
    puts $summary "  $move"
}
if {[llength $lead_moves]} {
    puts $summary [format "after the leads: worst setup %.3f ns, worst hold %.3f ns" [worst max] [worst min]]
}

timing_summary $summary {slow fast shift_slow shift_fast}
close $summary
puts [read [open $reports/summary.txt]]

report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/hold_paths.txt

write_db $eco_dir/6_eco.odb
set handle [open $eco_dir/changed.txt w]
puts $handle $changed
close $handle
