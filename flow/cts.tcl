# Clock trees of xhc_engine
source flow/settings.tcl

# Setup is repaired at the slow corner, hold at both.
define_corners slow fast
foreach lib [kit_files timing_slow.txt] {
    read_liberty -corner slow $lib
}
foreach lib [kit_files timing_fast.txt] {
    read_liberty -corner fast $lib
}
read_db $place_dir/3_place.odb
check_liberty {slow fast}
file mkdir $cts_dir/reports
set reports $cts_dir/reports

set_mode func
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
    string map {\\ ""} $name
}

# The mean latency of a clock's registers at the slow corner, macros and
# clock gates left out.
proc mean_latency {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    expr {$count ? $sum / $count : 0.0}
}

# Every net of a built tree below a root, with the number of inverters
# passed on the way.
proc tree_nets {net inversions} {
    set found [list [list $net $inversions]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::clock_buffer_pattern $master]} {
            set step 0
        } elseif {[regexp $::clock_inverter_pattern $master]} {
            set step 1
        } else {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[tree_nets [$out getNet] [expr {$inversions + $step}]]
            }
        }
    }
    return $found
}

# SRAM clock pins leave the tree builder's care and are hung on the built
# tree below, each on a branch that reaches it before the registers. A BIST
# clock pin on the same net goes with its clock pin, so that the two stay
# one net.
set sram_clocks {}
set bist_clocks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $sram_clock_pins || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set root ""
        foreach bterm [$net getBTerms] {
            set root [list port [$bterm getName]]
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set root [list pin [$driver getInst] [[$driver getMTerm] getName]]
            }
        }
        if {$root eq ""} {
            error "clock pin [plain [$inst getName]]/[[$iterm getMTerm] getName] has no driver"
        }
        set clock [get_name [lindex [get_property [get_pins [plain [$inst getName]]/[[$iterm getMTerm] getName]] clocks] 0]]
        set bist [$inst findITerm [dict get $sram_bist_clock_pins [[$iterm getMTerm] getName]]]
        if {$bist eq "NULL" || [$bist getNet] ne $net} {
            puts "note: [plain [$inst getName]]/[[$iterm getMTerm] getName] has no BIST clock pin on its net"
            set bist ""
        }
        lappend sram_clocks [list $iterm $root $clock $bist]
        $iterm disconnect
        if {$bist ne ""} {
            $bist disconnect
            incr bist_clocks
        }
    }
}
puts "[llength $sram_clocks] SRAM clock pins taken off the clock nets, $bist_clocks BIST clock pins with them"

# trees
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance \
    -max_sink_slew $cts_sink_slew -max_skew $cts_max_skew
estimate_parasitics -placement

# The tree builder gives the root net of every tree double spacing, gated
# trees too. Behind a clock gate the root is a short local net, and there
# the rule only took tracks where a gated group lies on both sides of a
# macro, so it stays on the port trees alone.
set local_roots 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
        continue
    }
    set output [$inst findITerm $clock_gate_output_pin]
    if {[$output getNet] eq "NULL"} {
        continue
    }
    foreach entry [tree_nets [$output getNet] 0] {
        set net [lindex $entry 0]
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr local_roots
        }
    }
}
puts "$local_roots nets behind clock gates left without the tree's spacing rule"

# The follower's root gets buffers until its registers are clocked with the
# leader's, so that paths between the two see no tree skew.
lassign $balanced_clocks follower leader
set root_net [[$block findBTerm $follower] getNet]
set target [mean_latency $leader]
set delays 0
while {[mean_latency $follower] < $target - 0.04} {
    set port [$block findBTerm $follower]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 20.0}]
    insert_buffer -buffer_cell $root_delay_cell -net [$port getNet] -location [list $x $y] \
        -buffer_name ${follower}_delay -net_name ${follower}_delay
    estimate_parasitics -placement
    incr delays
    if {$delays > 40} {
        error "$follower stays early after $delays root buffers"
    }
}
set balance [format "%s: %d root buffers, mean latency %.3f ns against %s's %.3f ns" \
    $follower $delays [mean_latency $follower] $leader $target]
puts $balance

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [get_ports [$bterm getName]]
    }
}

proc loads {net} {
    expr {[$net getITermCount] + [llength [$net getBTerms]] - 1}
}

# The mean latency of the registers at one port of a macro: those whose
# outputs reach its inputs and those that capture its read data.
set registers [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    dict set registers [get_full_name $cell] 1
}
proc neighbour_latency {macro port clock} {
    set name [plain [$macro getName]]
    set inputs {}
    set outputs {}
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match ${port}_* $pin] || [$iterm getNet] eq "NULL" || $pin in $::sram_clock_pins ||
            [regexp $::sram_bist_pattern $pin]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs [get_pins $name/$pin]
        } elseif {[$iterm isInputSignal]} {
            lappend inputs [get_pins $name/$pin]
        }
    }
    set cells {}
    if {[llength $outputs]} {
        foreach pin [get_fanout -from $outputs -endpoints_only] {
            lappend cells [get_full_name [get_cells -quiet -of_objects $pin]]
        }
    }
    if {[llength $inputs]} {
        foreach pin [get_fanin -to $inputs -startpoints_only] {
            lappend cells [get_full_name [get_cells -quiet -of_objects $pin]]
        }
    }
    set sum 0.0
    set count 0
    foreach cell [lsort -unique $cells] {
        if {![dict exists $::registers $cell]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_register_clock==1"] {
            if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock] < 0} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
    }
    expr {$count ? $sum / $count : [mean_latency $clock]}
}

# SRAM branches. Each SRAM clock pin gets a branch of its own: a tap buffer
# beside the driver of a tree net, the wire to the macro, delay buffers where
# the tap is early, and a buffer in front of the pin. The tap buffer keeps the
# long wire off the tree net. Hung there directly, it slowed the net's driver
# and every register below it.
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [[$iterm getInst] getBBox]]
        }
    }
    foreach bterm [$net getBTerms] {
        return [center [$bterm getBBox]]
    }
}

proc buffer_input {cell} {
    get_pins [get_full_name $cell]/$::sram_clock_buffer_input
}

proc iterm_pin {iterm} {
    get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc hang_sram_clock {iterm bist net location name} {
    $iterm connect $net
    set pin [iterm_pin $iterm]
    set loads [list $pin]
    if {$bist ne ""} {
        $bist connect $net
        lappend loads [iterm_pin $bist]
    }
    set buffer [insert_buffer -buffer_cell $::sram_clock_buffer -load_pins $loads -location $location \
        -buffer_name ${name}_pin -net_name ${name}_pin]
    lassign [driver_location $net] x y
    insert_buffer -buffer_cell $::sram_clock_tap_buffer -load_pins [buffer_input $buffer] \
        -location [list $x $y] -buffer_name ${name}_tap -net_name ${name}_tap
    estimate_parasitics -placement
    return [list $buffer [get_property $pin arrival_max_rise]]
}

proc branch_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set inst ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set inst [$other getInst]
            }
        }
        if {$inst eq "" || ![string match sram_clock_* [$inst getName]]} {
            break
        }
        lappend cells $inst
        set net [[$inst findITerm $::sram_clock_buffer_input] getNet]
    }
    return $cells
}

proc unhang_sram_clock {iterm bist} {
    foreach inst [branch_cells $iterm] {
        remove_buffers [list [get_cells [plain [$inst getName]]]]
    }
    $iterm disconnect
    if {$bist ne ""} {
        $bist disconnect
    }
}

set max_fanout 8
set sram_report {}
set index 0
foreach entry $sram_clocks {
    lassign $entry iterm root clock bist
    set macro [$iterm getInst]
    set pin_name [plain [$macro getName]]/[[$iterm getMTerm] getName]
    set pin [get_pins $pin_name]
    if {![dict exists $sram_clock_leads $pin_name]} {
        error "no planned lead for $pin_name"
    }
    set lead [dict get $sram_clock_leads $pin_name]
    if {[lindex $root 0] eq "port"} {
        set root_net [[$block findBTerm [lindex $root 1]] getNet]
    } else {
        set root_net [[[lindex $root 1] findITerm [lindex $root 2]] getNet]
    }
    set port [string index [[$iterm getMTerm] getName] 0]
    set target [expr {[neighbour_latency $macro $port $clock] - $lead + $sram_route_shift}]
    lassign [center [$iterm getBBox]] pin_x pin_y

    # the pin's buffer stands in front of the pin, outside the halo
    set macro_box [$macro getBBox]
    if {abs($pin_y - [$macro_box yMin] / double($dbu)) < abs($pin_y - [$macro_box yMax] / double($dbu))} {
        set buffer_y [expr {[$macro_box yMin] / double($dbu) - $macro_halo - $sram_clock_offset}]
    } else {
        set buffer_y [expr {[$macro_box yMax] / double($dbu) + $macro_halo + $sram_clock_offset}]
    }
    set location [list $pin_x $buffer_y]

    # candidate taps, with their driver's arrival and the wire to the macro
    set candidates {}
    foreach candidate [tree_nets $root_net 0] {
        lassign $candidate net inversions
        if {$inversions % 2 || [loads $net] >= $max_fanout || [string match sram_clock_* [$net getName]]} {
            continue
        }
        set arrival [get_property [driver_pin $net] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        lassign [driver_location $net] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $buffer_y)) / 1000.0}]
        lappend candidates [list [expr {$arrival + $sram_wire_delay * $distance}] $net]
    }

    # Each try takes the tap whose priced branch comes nearest the target
    # without passing it, and corrects the price by its miss. An early branch
    # can be delayed and a late one cannot, so the latest early one is kept,
    # or else the least late. The root is the earliest tap of all and is
    # tried where no branch came early.
    set price $sram_branch_delay
    set tried {}
    set best ""
    set best_score Inf
    for {set try 0} {$try <= $sram_clock_tries} {incr try} {
        set net ""
        if {$try < $sram_clock_tries} {
            set closest Inf
            foreach candidate $candidates {
                lassign $candidate reach other
                set miss [expr {$reach + $price - $target}]
                if {$miss <= $sram_clock_tolerance && abs($miss) < $closest && $other ni $tried} {
                    set closest [expr {abs($miss)}]
                    set net $other
                }
            }
        }
        if {$net eq "" && $best_score >= 1000.0 && $root_net ni $tried} {
            set net $root_net
        }
        if {$net eq ""} {
            break
        }
        lappend tried $net
        lassign [hang_sram_clock $iterm $bist $net $location sram_clock_$index] buffer arrival
        incr index
        set miss [expr {$arrival - $target}]
        set score [expr {$miss <= $sram_clock_tolerance ? -$miss : 1000.0 + $miss}]
        if {$score < $best_score} {
            set best $net
            set best_score $score
        }
        if {abs($miss) <= $sram_clock_tolerance} {
            break
        }
        set price [expr {$price + $miss}]
        unhang_sram_clock $iterm $bist
    }
    if {[$iterm getNet] eq "NULL"} {
        lassign [hang_sram_clock $iterm $bist $best $location sram_clock_$index] buffer arrival
        incr index
    }

    # Delay buffers before the pin's buffer make up an early tap.
    set delays 0
    while {$arrival < $target - $sram_clock_tolerance && $delays < $sram_clock_delays} {
        set delay [insert_buffer -buffer_cell $sram_clock_delay_cell -load_pins [buffer_input $buffer] \
            -location $location -buffer_name sram_clock_${index}_delay -net_name sram_clock_${index}_delay]
        incr index
        estimate_parasitics -placement
        set later [get_property $pin arrival_max_rise]
        if {$later - $target > $target - $arrival} {
            remove_buffers [list $delay]
            estimate_parasitics -placement
            break
        }
        set arrival $later
        incr delays
    }

    # The pin's buffer is sized last, in steps finer than a delay buffer.
    set pin_buffer [sta::sta_to_db_inst $buffer]
    set best_master [[$pin_buffer getMaster] getName]
    set best_miss [expr {abs($arrival - $target)}]
    foreach master $sram_clock_buffer_sizes {
        $pin_buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set sized [get_property $pin arrival_max_rise]
        if {abs($sized - $target) < $best_miss} {
            set best_master $master
            set best_miss [expr {abs($sized - $target)}]
        }
    }
    $pin_buffer swapMaster [[ord::get_db] findMaster $best_master]
    estimate_parasitics -placement
    set arrival [get_property $pin arrival_max_rise]

    set cells [lmap inst [branch_cells $iterm] {get_cells [plain [$inst getName]]}]
    set_dont_touch $cells
    puts [format "%s: tap %s, %d delays, %s at the pin, arrival %.3f ns against %.3f ns" \
        $pin_name [plain [$best getName]] $delays $best_master $arrival $target]
    if {$bist ne "" && [$bist getNet] ne [$iterm getNet]} {
        error "[plain [$macro getName]]/[[$bist getMTerm] getName] left the net of $pin_name"
    }
    lappend sram_report [list $pin_name $clock $best $macro $port $lead $bist]
}

# A clock whose SRAMs all hang from its port and still lead their registers by
# less than planned has a register tree that is faster than the way to the macros.
# Delay cells then go in front of the tree's root, as for the follower clock
# above, and leave the SRAM branches where they are.
foreach port_clock [lsort -unique [lmap entry $sram_report {lindex $entry 1}]] {
    set port [$block findBTerm $port_clock]
    if {$port eq "NULL"} {
        continue
    }
    set port_net [$port getNet]
    set entries [lsearch -all -inline -exact -index 1 $sram_report $port_clock]
    if {[llength [lsearch -all -inline -exact -index 2 $entries $port_net]] != [llength $entries]} {
        continue
    }
    set delays 0
    while 1 {
        set shortfall -Inf
        foreach entry $entries {
            lassign $entry pin_name clock net macro macro_port lead
            set achieved [expr {[neighbour_latency $macro $macro_port $clock] - [get_property [get_pins $pin_name] arrival_max_rise]}]
            set shortfall [expr {max($shortfall, $lead - $sram_route_shift - $achieved)}]
        }
        if {$shortfall <= $sram_clock_tolerance} {
            break
        }
        if {$delays >= 20} {
            error "$port_clock: SRAMs lead their registers by [format %.3f $shortfall] ns less than planned after $delays root delays"
        }
        set box [$port getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set y [expr {$y < [[$block getCoreArea] yMin] / double($dbu) ? $y + 20.0 : $y - 20.0}]
        set tree_pins {}
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal] && ![string match sram_clock_* [[$iterm getInst] getName]]} {
                lappend tree_pins [get_pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            }
        }
        insert_buffer -buffer_cell $root_delay_cell -load_pins $tree_pins -location [list $x $y] \
            -buffer_name ${port_clock}_tree_delay -net_name ${port_clock}_tree_delay
        estimate_parasitics -placement
        incr delays
    }
    puts [format "%s: %d delays in front of the register tree, SRAM leads at most %.3f ns short of plan" $port_clock $delays $shortfall]

    # The SRAM branches make the pin's net long, and a timing model holds a
    # pin's load as one capacitance, which put the model's link ports 50 ps
    # off the block. A buffer at the pin leaves the pin one short load.
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set y [expr {$y < [[$block getCoreArea] yMin] / double($dbu) ? $y + 12.0 : $y - 12.0}]
    insert_buffer -buffer_cell $clock_port_buffer -net $port_net -location [list $x $y] \
        -buffer_name ${port_clock}_pin_buffer -net_name ${port_clock}_pin_net
    estimate_parasitics -placement
}
adopt_new_cells
estimate_parasitics -placement

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $sdc_file

# repair at the slow corner, hold at both
set_dont_touch [port_nets]
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Shift mode's hold, with functional setup and hold kept
add_shift_mode {slow fast}
estimate_parasitics -placement
set before_shift [dict create]
foreach inst [$block getInsts] {
    dict set before_shift [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [port_nets]
set shift_hold_cells [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $before_shift [$inst getName]]} {
        dict incr shift_hold_cells [[$inst getMaster] getName]
    }
}
adopt_new_cells
detailed_placement
global_connect
set failures {}
if {[catch {check_placement} message]} {
    lappend failures "placement: $message"
}
estimate_parasitics -placement

# Hold cells in front of SRAM inputs: new buffers and delay cells on the way
# back from each data, address and control pin, with the net that the chain
# starts from.
proc hold_chain {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [dict exists $::before [$driver getName]] ||
            ![regexp $::hold_cell_pattern [[$driver getMaster] getName]]} {
            break
        }
        lappend cells [$driver getName]
        set input ""
        foreach other [$driver getITerms] {
            if {[$other isInputSignal]} {
                set input [$other getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            break
        }
        set net $input
    }
    list $cells $net
}

# A net driven by a cell without inputs (a tie) or by nothing
proc constant_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} {
                    return 0
                }
            }
            return 1
        }
    }
    expr {![llength [$net getBTerms]]}
}

# The BIST inputs of all ports of a side come from a few source nets, so
# their hold cells are counted once each, with the source nets they serve.
set hold_cells 0
set sram_inputs 0
set bist_cells [dict create]
set bist_sources [dict create]
set bist_inputs 0
set bist_held 0
set bist_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $name in $sram_bist_clock_pins} {
            continue
        }
        lassign [hold_chain $iterm] cells source
        if {[regexp $sram_bist_pattern $name]} {
            if {[constant_net $source]} {
                continue
            }
            incr bist_inputs
            lappend bist_pins [iterm_pin $iterm]
            if {[llength $cells]} {
                incr bist_held
                foreach cell $cells {
                    dict set bist_cells $cell 1
                }
                dict set bist_sources [$source getName] 1
            }
            continue
        }
        if {[llength $cells]} {
            incr sram_inputs
            incr hold_cells [llength $cells]
        }
    }
}

# worst hold at the BIST inputs, by corner
set bist_hold {}
foreach corner {slow fast} {
    set worst none
    if {[llength $bist_pins]} {
        foreach path [find_timing_paths -to $bist_pins -path_delay min -corner $corner -group_path_count 1] {
            set worst [format %.3f [get_property $path slack]]
        }
    }
    lappend bist_hold "$corner $worst"
}

# The scan enable's buffer tree: depth and largest fanout
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set scan_depth 0
set scan_fanout 0
set scan_loads 0
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    set scan_depth [expr {max($scan_depth, $depth)}]
    set scan_fanout [expr {max($scan_fanout, [loads $net])}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp $clock_buffer_pattern [[$inst getMaster] getName]] || [regexp $clock_inverter_pattern [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [list [$out getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            incr scan_loads
        }
    }
}

# SRAM clocks against their registers
set handle [open $reports/sram_clocks.txt w]
foreach entry $sram_report {
    lassign $entry pin_name clock net macro port lead bist
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set slew [get_property [get_pins $pin_name] slew_max_rise]
    set with [expr {$bist eq "" ? "alone" : "with [[$bist getMTerm] getName]"}]
    puts $handle [format "%-62s %-9s latency %.3f ns, %.3f ns ahead of its registers (plan %.2f), slew %.3f ns, from %s, %s" \
        $pin_name $clock $arrival [expr {[neighbour_latency $macro $port $clock] - $arrival}] $lead $slew [plain [$net getName]] $with]
}
close $handle

# reports
report_clock_latency -digits 3 > $reports/clock_latency.txt
report_clock_skew -digits 3 > $reports/clock_skew.txt
report_cts -out_file $reports/cts.txt
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew} -digits 3 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_design_area > $reports/area.txt
report_cell_usage > $reports/cells.txt

set summary [open $reports/summary.txt w]
puts $summary $balance
timing_summary $summary {slow fast shift_slow shift_fast}
set shift_hold_count [tcl::mathop::+ 0 {*}[dict values $shift_hold_cells]]
puts $summary "hold cells for shift mode: $shift_hold_count ([join [lsort -stride 2 -index 1 -integer -decreasing $shift_hold_cells] { }])"
puts $summary "hold cells in front of SRAM inputs: $hold_cells on $sram_inputs pins"
puts $summary [format "hold cells in front of SRAM BIST inputs: %d cells on %d source nets, before %d of %d driven pins, worst hold %s ns" \
    [dict size $bist_cells] [dict size $bist_sources] $bist_held $bist_inputs [join $bist_hold {, }]]
puts $summary "scan_en tree: $scan_loads loads, $scan_depth levels, fanout at most $scan_fanout"
puts $summary "[llength [$block getInsts]] instances"
close $summary
puts [read [open $reports/summary.txt]]

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}

write_db $cts_dir/4_cts.odb
write_sdc $cts_dir/4_cts.sdc
