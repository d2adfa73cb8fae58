# Layout settings of xhc_engine, by stage

# inputs and outputs
set design xhc_engine
set build_dir $::env(BUILD)
set kit_dir $::env(KIT)
set netlist $build_dir/synth/$design.v
set sdc_file $::env(SDC)
set shift_sdc_file [file join [file dirname $sdc_file] $design.shift.sdc]
set floorplan_dir $build_dir/floorplan
set place_dir $build_dir/place
set cts_dir $build_dir/cts
set route_dir $build_dir/route
set final_dir $build_dir/final
set views_dir $build_dir/views
set eco_dir $build_dir/eco
set fix_dir $build_dir/fix
set picture_dir $build_dir/pictures

# The repairs leave the nets at the ports alone. Otherwise a repair can move
# a load, such as a clock gate's enable, from a port's buffer onto the port.
proc port_nets {} {
    set nets {}
    foreach port [get_ports *] {
        lappend nets {*}[get_nets -quiet [get_full_name $port]]
    }
    return $nets
}

proc kit_files {list_name} {
    set handle [open $::kit_dir/$list_name]
    set files {}
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend files $line
        }
    }
    close $handle
    return $files
}

# Every stage times the cells with the Liberty that sign-off reads, the kit's
# timing lists (timing_CORNER.txt), and stops on any other. The timer must hold
# exactly the files of the corners' lists, and at each corner take every master
# of the design from that corner's list. The corners are given in the order in
# which the session defines them.
proc check_liberty {corners} {
    set misses {}
    set listed {}
    set names_of {}
    foreach corner $corners {
        foreach file [kit_files timing_$corner.txt] {
            dict lappend listed [file normalize $file] $corner
        }
    }

    # files held against the lists
    set held {}
    foreach library [get_libs *] {
        set file [file normalize [get_property $library filename]]
        lappend held $file
        if {![dict exists $listed $file]} {
            lappend misses "the timer holds $file, which timing_[join $corners {.txt, timing_}].txt do not list"
        } else {
            foreach corner [dict get $listed $file] {
                dict lappend names_of $corner [get_name $library]
            }
        }
    }
    dict for {file owners} $listed {
        if {$file ni $held} {
            lappend misses "$file of timing_[lindex $owners 0].txt is not read"
        }
    }

    # One instance of each master with a timing arc stands for it. The first
    # corner's library is that of the instance's cell, the others' are those
    # that the delay calculation names.
    set samples {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[dict exists $samples $master]} {
            continue
        }
        set edge [lindex [get_timing_edges -of_objects $inst] 0]
        if {$edge ne ""} {
            dict set samples $master [list $inst [get_property $edge from_pin] [get_property $edge to_pin]]
        }
    }
    set scenes [sta::scenes]
    if {[llength $scenes] != [llength $corners]} {
        lappend misses "the session has [llength $scenes] corners, where [llength $corners] ($corners) are checked"
        set scenes {}
    }
    foreach corner $corners scene $scenes {
        if {$scene eq ""} {
            break
        }
        set name [$scene name]
        if {[llength $scenes] > 1 && $name ne $corner} {
            lappend misses "the session's corner $name stands where $corner is checked"
            continue
        }
        set wanted [expr {[dict exists $names_of $corner] ? [dict get $names_of $corner] : {}}]
        set strays {}
        dict for {master sample} $samples {
            lassign $sample inst from to
            set library ""
            if {$scene eq [lindex $scenes 0]} {
                set library [get_name [get_property [get_lib_cells -of_objects $inst] library]]
            } else {
                sta::redirect_string_begin
                report_dcalc -from $from -to $to -corner $name
                regexp -line {^Library: (\S+)} [sta::redirect_string_end] -> library
            }
            if {$library ni $wanted} {
                dict lappend strays $library $master
            }
        }
        dict for {library masters} $strays {
            lappend misses [format "%s times %d master(s) (%s) with %s, which is not from timing_%s.txt" \
                $corner [llength $masters] [join [lrange $masters 0 2] {, }] $library $corner]
        }
    }

    foreach miss $misses {
        puts "LIBERTY MISS: $miss"
    }
    if {[llength $misses]} {
        error "LIBERTY FAIL: [llength $misses] differences from sign-off's Liberty"
    }
    puts "liberty: [llength $held] files of timing_[join $corners {.txt, timing_}].txt, as sign-off reads them"
}

# Worst setup slack by path group, total negative slack, and the worst hold
# slack at each corner of the session.
proc timing_summary {handle corners} {
    set groups [concat [lmap clock [all_clocks] {get_name $clock}] {asynchronous {path delay}}]
    foreach group $groups {
        set paths [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
        if {[llength $paths]} {
            puts $handle [format "worst setup slack %-14s %8.3f ns" $group [get_property [lindex $paths 0] slack]]
        }
    }
    utl::teeStringBegin
    report_tns -digits 3
    puts $handle [string trim [utl::teeStringEnd]]
    foreach corner $corners {
        set worst Inf
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        puts $handle [format "worst hold slack %-15s %8.3f ns" $corner $worst]
    }
}

# Scan capture clocks link_clk and core_clk from one tester clock, so the
# paths between them have a hold check in shift mode that the functional
# mode, where they cross asynchronously, does not have. Stages that repair
# hold add shift mode at each of their corners and keep the functional mode
# as the mode of commands, whose constraints must be read after set_mode func.
proc add_shift_mode {corners} {
    read_sdc -mode shift $::shift_sdc_file
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty [kit_files timing_$corner.txt]
    }
    set_mode func
}

# parasitics of one corner, for shift mode's scene of that corner too
proc read_corner_spef {corner spef} {
    read_spef -corner $corner $spef
    if {"shift_$corner" in [lmap scene [sta::scenes] {$scene name}]} {
        read_spef -corner shift_$corner $spef
    }
}

# The resistance of each cut layer in the kit's LEFs, in ohms
proc kit_via_resistances {} {
    set resistances {}
    foreach lef [kit_files lef.txt] {
        set handle [open $lef]
        set layer ""
        set cut 0
        foreach line [split [read $handle] \n] {
            if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
                set layer $name
                set cut 0
            } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
                set cut 1
            } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
                dict set resistances $layer $ohms
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
                set layer ""
            }
        }
        close $handle
    }
    return $resistances
}

# Extracts the routed wires into a SPEF file and times each corner with a
# copy whose capacitance is scaled as sign-off scales it. The database holds
# the platform's via resistances for the stages' wire estimates, a tenth of
# the kit's. Extracted with those, a gated core_clk branch arrived about 80 ps
# earlier than in sign-off's extraction, so the kit's are set for the
# extraction alone, as sign-off sets them.
proc read_extracted {spef corners} {
    set tech [ord::get_db_tech]
    set estimates {}
    dict for {name ohms} [kit_via_resistances] {
        set layer [$tech findLayer $name]
        if {$layer ne "NULL"} {
            lappend estimates $layer [$layer getResistance]
            $layer setResistance $ohms
        }
    }
    extract_parasitics -ext_model_file $::rcx_rules
    foreach {layer ohms} $estimates {
        $layer setResistance $ohms
    }
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    foreach corner $corners {
        set scaled [file rootname $spef].$corner.spef
        set handle [open $scaled w]
        puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::rc_spread $corner] PF"]
        close $handle
        read_corner_spef $corner $scaled
    }
}

# Cells that repairs add belong to no group, and legal placement would push
# those standing inside a fence out of it. They join the fence they stand in.
proc adopt_new_cells {} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
        }
    }
    # Decap and fill cells join no fence: a decap that the route stage put in
    # a fence failed the region check once an ECO's call made it a member.
    set physical [concat $::decap_cells $::fill_cells]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] ||
            [[$inst getMaster] getName] in $physical} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach fence $fences {
            lassign $fence x1 y1 x2 y2 group
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                $group addInst $inst
                incr adopted
                break
            }
        }
    }
    puts "$adopted new cells joined the fences they stand in"
}

# Outline of release 2.0: the synthesized cells with the spare cells and the macros at 52% starting
# utilization on a core of 1.4:1, rounded to whole sites (0.48 um) and rows (3.78 um). Release 4.0
# keeps the width, so that the north and south pins keep their x, and adds seven rows (26.46 um) for
# the memory self-test, which brings the starting utilization back from 52.93% to 52.10%.
set core_width 2340.96
set core_height 1697.22
set site CoreSite
set core_margin_x 10.08
set core_margin_y 11.34

# macros
set macro_halo 20.0
set cache_centre_channel 320.0
set cache_pin_channel 200.0
set port_pin_channel 100.0
# Routing channel east of the context store, about 320 vertical tracks on
# Metal2 and Metal4 after the cuts. The store overhangs the cache's east side
# there, so port 1's word streams and the east side's other traffic to the
# north pass the store's latitude in this channel or go west round the stack
# through the pin channel's crossing.
set context_east_channel 100.0
# Soft blockages this deep keep placement back from the channel mouths. On the
# respin's netlist, 45 um left 98 tracks of overflow in a strip up to 160 um
# west of the pin channel's crossing with the centre channel and at the
# north mouth's west corner; 90 um left 7.
set mouth_depth 90.0
set short_row_width 20.0

# Free height is shared out south of the cache, and north of the cache and
# the context store stacked on it, in this order.
set height_shares {0.125 0.875}

set cache_pattern {^u_trb_cache\.}
set context_pattern {^u_context_store\.}
set out_buffer_pattern {^g_port\[(\d)\]\.u_out_buffer\.}
set in_buffer_pattern {^g_port\[(\d)\]\.u_in_buffer\.}
set bank_pattern {bank\D{0,3}(\d)}
set low_pattern {(^|[._\[])(low|lo|half\[?0\]?)([._\]]|$)}
set high_pattern {(^|[._\[])(high|hi|half\[?1\]?)([._\]]|$)}

# bridge stages
set bridge_region_width 120.0
set stage1_pattern {^u_bridge_pipeline\..*stage1}
set stage2_pattern {^u_bridge_pipeline\..*stage2}

# tracks and layers
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Pin list of release 2.1's abstract moved to this outline (scripts/pins_from_lef.py),
# which the floorplan places as it stands
set pin_list flow/pins.txt

# pins, as shares of the edge from its west or south end
set axi_span {0.02 0.64}
set lite_span {0.68 0.92}
set irq_span {0.94 0.99}
set clock_span {0.47 0.53}
set reset_span {0.42 0.58}
set usb_gap 0.03
set test_span {0.86 0.98}

# power grid
set rail_width 0.44
set tm1_width 4.0
set tm1_pitch 75.6
set tm1_offset 20.0
set m5_width 2.0
set m5_pitch 45.36
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set bus_band_tracks 200

# Two pairs of straps over each cache macro next to its pin edge, with the
# first VDD across the short VDD! stripes and the second across VDDARRAY!,
# which starts 45.5 um in. Offsets count to a strap's centre line.
set cache_strap_offset 33.5
set cache_strap_pitch 9.0
set cache_strap_spacing 2.2

# scan
set scan_chains 8
set scan_clocks {core_clk link_clk lite_clk}
set scan_enable_pin SCE
set clock_gate_enable_pin GATE
set clock_gate_clock_pin CLK
set clock_gate_output_pin GCLK
set clock_gate_cell sg13g2_slgcp_1
set scan_data_pin SCD
set scan_twin {{^sg13g2_(df)} {sg13g2_s\1}}
set sync_stage1_pattern {\.stage1(\[\d+\])?(_reg)?(\$\S*)?$}
set scan_enable_fanout 8
# buffers from the loads up: wires grow about threefold a level
set scan_enable_level_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}
set scan_enable_trunk_buffer sg13g2_buf_16
set scan_enable_trunk_spacing 1000
set scan_enable_buffer_input A
set scan_enable_buffer_output X
set scan_enable_buffer_pattern {^sg13g2_buf_\d+$}
set scan_enable_inverter_pattern {^sg13g2_inv_\d+$}

# placement
set place_density 0.62
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sdfbbp_1}
set timing_driven_placement 1
set repair_margin 20
# The repair's own estimate of the best distance between repeaters is about
# 1,480 um, and a shorter limit put the bridge bus's repeaters in the pin
# channel.
set max_wire_length 1500
# Cuts of 0.3 on Metal2 and Metal3, where the router reaches the cells'
# Metal1 pins, and 0.15 on Metal4 and Metal5 above them. Deeper cuts on Metal2
# and Metal3 only shorten detailed routing, which takes minutes here, and
# left the channels short of tracks.
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set ocv_late 1.05
set ocv_early 0.95

# spare cell groups, each a block of a few rows, with the group index in the
# pattern's first capture
set spare_pattern {^spare_group\[(\d+)\]\.}
set spare_lattice 20.0
set spare_rounds 8
set spare_steps 60
set spare_group_rows 3
# Longest path round the macros and their halos from a placed cell to the
# nearest spare cell of each kind
set spare_reach 510.0
# Each spare cell has a tie of its own, well inside the fanout limit of the constraints.
set spare_tie_fanout 8
# planned master of each cell of a group by its name (u_NAME), as spare_cells places them;
# every cell's tie (u_NAME_tie) is the tie master
set spare_masters {
    inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2
    nand_0 sg13g2_nand2_1 nand_1 sg13g2_nand2_1
    nor_0 sg13g2_nor2_1 nor_1 sg13g2_nor2_1
    and sg13g2_and2_1 or sg13g2_or2_1 xor sg13g2_xor2_1
    aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
    mux_0 sg13g2_mux2_1 mux_1 sg13g2_mux2_1
    flop_0 sg13g2_sdfrbp_1 flop_1 sg13g2_sdfrbp_1
    buf sg13g2_buf_4 delay sg13g2_dlygate4sd3_1
    antenna sg13g2_antennanp
}
set spare_tie_master sg13g2_tielo

# clock trees
set cts_cluster_size 8
set cts_buffer_distance 800
set cts_sink_slew 0.25
set cts_max_skew 0.3
set clock_buffer_pattern {^sg13g2_buf_\d+$}
set clock_inverter_pattern {^sg13g2_inv_\d+$}

# lite_clk follows core_clk, so its tree is delayed at the root to the core tree's mean latency.
set balanced_clocks {lite_clk core_clk}
set root_delay_cell sg13g2_buf_2
set clock_port_buffer sg13g2_buf_16

# SRAM branches: tap buffer, delay buffers and pin buffer, priced at first at
# the two buffers and the wire's delay per mm, and built to their lead within
# the tolerance on the placed estimate
set sram_clock_pins {A_CLK B_CLK}
# Each wrapper puts a port's BIST clock pin on the net of its clock pin, and
# the pin's branch carries both. The BIST inputs take no part in the lead.
set sram_bist_clock_pins {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}
set sram_bist_pattern {^[AB]_BIST_}
# Each port's BIST_EN comes from a latch beside the macro that is open while
# the port's clock is low. The clock report holds its arrival at the macro
# between the macro's falling clock edge and this share of the period after it.
set sram_bist_enable_pins {A_CLK A_BIST_EN B_CLK B_BIST_EN}
set bist_latch_cell sg13g2_dllrq_1
set bist_latch_enable_pin GATE_N
set bist_enable_window 0.25
set sram_clock_buffer sg13g2_buf_4
set sram_clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_clock_tap_buffer sg13g2_buf_4
set sram_clock_delay_cell sg13g2_buf_1
set sram_clock_buffer_input A
set sram_clock_offset 12.0
set sram_clock_tries 4
set sram_clock_tolerance 0.03
set sram_clock_delays 16
set sram_branch_delay 0.3
set sram_wire_delay 0.2
# The routed tree reaches the registers about 30 ps later against the SRAM
# branches than the placed estimate does, so each branch is built to its
# planned lead less this shift.
set sram_route_shift 0.03

# Planned lead of each SRAM clock pin over the mean clock arrival of the
# registers at its port, at the slow corner in ns. It balances the read and
# write setup slack, within 0.30 to 1.0 ns and what the earliest tap can reach,
# which for the packet buffers' core sides is less than 0.30 ns.
set sram_clock_leads {
    u_trb_cache.g_bank[0].u_low.u_macro/A_CLK 0.35
    u_trb_cache.g_bank[0].u_high.u_macro/A_CLK 0.45
    u_trb_cache.g_bank[1].u_low.u_macro/A_CLK 0.55
    u_trb_cache.g_bank[1].u_high.u_macro/A_CLK 0.45
    u_context_store.u_sram.u_macro/A_CLK 1.00
    g_port[0].u_in_buffer.g_link_writes.u_sram.u_macro/A_CLK 0.15
    g_port[0].u_in_buffer.g_link_writes.u_sram.u_macro/B_CLK 0.35
    g_port[1].u_in_buffer.g_link_writes.u_sram.u_macro/A_CLK 0.25
    g_port[1].u_in_buffer.g_link_writes.u_sram.u_macro/B_CLK 0.35
    g_port[0].u_out_buffer.g_core_writes.u_sram.u_macro/A_CLK 0.20
    g_port[0].u_out_buffer.g_core_writes.u_sram.u_macro/B_CLK 0.30
    g_port[1].u_out_buffer.g_core_writes.u_sram.u_macro/A_CLK 0.25
    g_port[1].u_out_buffer.g_core_writes.u_sram.u_macro/B_CLK 0.30
}

# The clock report holds each SRAM clock pin's lead to its plan within this
# tolerance, and the registers of each clock to this skew, at the slow corner
# on the hand-off parasitics. The link_clk and lite_clk limits are release
# 2.1's figures.
set sram_lead_tolerance 0.10
set register_skew_limits {core_clk 0.40 link_clk 0.133 lite_clk 0.030}
set clock_limit_corner slow

# repair after the tree
set setup_margin 0.1
set hold_margin 0.1
set hold_cell_pattern {^sg13g2_(dlygate|buf)}

# routing
set congestion_rounds 100

# Global routing is to end without overflow, and the route stage stops above
# this bound. On release 3.0's floorplan the overflow after the tree was 7 to
# 65 tracks over eleven trials of this release's netlists and placements, 49
# on the final one, always in a few gcells by one or two tracks, and 330 in
# one trial with release 2.1's pins placed before the flow read sign-off's
# Liberty. The bound is about twice the final figure, so that a change that
# brings back overflow of the kind release 2.0's trials had (hundreds of
# tracks) stops here for a look at the congestion map, while detailed
# routing, which must end without a violation, clears the usual spread.
set route_overflow_limit 100
set route_setup_margin 0.05

# Setup slack beyond this margin on global routes is given back for cell area,
# which runs close to its goal. Extraction reads some of the smaller cells'
# paths slower than the estimate, and the ECO repairs those.
set recover_margin 0.2
set diode_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Decap cells go in before detailed routing, one beside each clock buffer,
# clock inverter and clock gate, and one at each end of an SRAM's Metal5
# supply straps, on the sides without signal pins. The larger cell is tried
# first. The distance counts from the driver's centre, or from the halo's
# edge at the strap, to the decap's centre, in x and y added.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_distance 20.0
# Small-signal capacitance between VDD and VSS at 1.20 V and 1 MHz, from the
# kit's typical ngspice models (scripts/decap_capacitance.py), in fF.
set decap_capacitance {sg13g2_decap_8 35.47 sg13g2_decap_4 17.92}
# Leakage from the kit's Liberty at the typical and slow corners, in nW.
set decap_leakage {sg13g2_decap_8 {0.791 0.197} sg13g2_decap_4 {0.396 0.099}}
# The floorplan keeps room for one cell of this kind at each strap end, under
# a placement blockage that carries the end's name in this property.
set strap_decap_cell sg13g2_decap_8
set strap_room_property decap_strap_end

# Both ends of each Metal5 strap of an SRAM's own grid, just outside its halo,
# as {name side x y} in database units. A side with signal pins is a pin
# channel and is left to the hold cells. Straps of the core grid pass over
# the macro and end far beyond it, so they are not counted.
proc sram_strap_ends {block} {
    set supply_wires {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq $::top_signal_layer} {
                    lappend supply_wires $wire
                }
            }
        }
    }
    set ends {}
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
                set sides [list west [expr {[$box xMin] - $west_halo}] $y east [expr {[$box xMax] + $east_halo}] $y]
            } else {
                set sides [list south $x [expr {[$box yMin] - $south_halo}] north $x [expr {[$box yMax] + $north_halo}]]
            }
            foreach {side end_x end_y} $sides {
                if {![dict exists $pin_sides $side]} {
                    lappend ends [list "[$inst getName] strap $strap $side" $side $end_x $end_y]
                }
            }
        }
    }
    return $ends
}

# Sign-off scales the kit's nominal extraction rules by these factors at its
# slow and fast corners, and so does the flow.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_spread {slow 1.12 typ 1.0 fast 0.88}

# Self-test power at sign-off's power corner, whose supply is 1.20 V. Each
# feed point of the IR-drop analysis is a square as wide as a TopMetal1 strap.
set selftest_corner typ
set selftest_supply 1.20
set selftest_annotated_pct 95.0

# ECO, on sign-off's parasitics where a sign-off run has left them
set signoff_dir [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff/$design"}]
set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set eco_hold_margin 0.03
# The ECO's own repairs and routing move the paths that it leaves alone by
# some picoseconds on the next extraction, so setup is repaired to a margin.
set eco_setup_margin 0.02
# rounds of the SRAM lead step, each on a new extraction
set eco_lead_rounds 3
# rounds of the follower clock's skew trim, and how far under its limit it aims
set skew_trim_rounds 12
set skew_trim_margin 0.005

# pictures
set ideal_net_pins 200
set picture_route_iterations 3

# The platform's wire values for timing, used where they lie.
set rc_script [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms ihp-sg13g2 setRC.tcl]
