# Floorplan and scan targets, held against the placed design and the layout settings
set failures 0

proc miss {text} {
    incr ::failures
    puts "MISS: $text"
}

proc ok {text} {
    puts "ok:   $text"
}

# A miss of a target that signoff/pending lists under the check's key is
# printed with the row and does not fail; a listed key whose target is met
# fails, so that the row is taken out.
set pending [dict create]
if {[file readable signoff/pending]} {
    set handle [open signoff/pending]
    foreach row [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+(.*)$} $row -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $handle
}

proc listed_miss {key text} {
    if {[dict exists $::pending $key]} {
        puts "LISTED: $text (signoff/pending, $key)"
    } else {
        miss $text
    }
}

proc listed_ok {key text} {
    if {[dict exists $::pending $key]} {
        miss "$text, but signoff/pending still lists $key"
    } else {
        ok $text
    }
}

proc finish {} {
    if {$::failures} {
        puts "floorplan check: $::failures misses"
        exit 1
    }
    puts "floorplan check: all targets met"
    exit 0
}

# targets
set target_utilization 0.52
set utilization_tolerance 0.005
set target_aspect 1.4
set aspect_tolerance 0.05
set least_halo 20.0
set least_centre_channel 150.0
set least_bus_tracks 200
set chain_count 8
set chain_clocks {core_clk link_clk lite_clk}
set scan_enable_depth_limit 10
set signal_top Metal5
set allowed_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set allowed_supply_layers {Metal1 Metal5 TopMetal1}
set chip_layer TopMetal2

# inputs
foreach name {BUILD KIT SDC} {
    if {![info exists ::env($name)]} {
        miss "environment variable $name is not set"
        finish
    }
}
set def_file $::env(BUILD)/place/3_place.def
set netlist_file $::env(BUILD)/synth/xhc_engine.v
set chains_file $::env(BUILD)/place/chains.txt
foreach file [list $def_file $netlist_file $chains_file $::env(KIT)/lef.txt flow/settings.tcl] {
    if {![file readable $file]} {
        miss "input $file is missing"
    }
}
if {$failures} {
    finish
}
source flow/settings.tcl

# flow settings against the targets
if {abs($core_width / $core_height - $target_aspect) > $aspect_tolerance} {
    miss "settings: frozen core $core_width x $core_height um, aspect target $target_aspect"
}
if {$macro_halo < $least_halo} {
    miss "settings: halo $macro_halo um, under $least_halo"
}
if {$cache_centre_channel < $least_centre_channel} {
    miss "settings: centre channel $cache_centre_channel um, under $least_centre_channel"
}
if {$cache_pin_channel < 2 * $least_halo || $port_pin_channel < 2 * $least_halo} {
    miss "settings: pin channels leave no room between the halos"
}
if {$scan_chains != $chain_count} {
    miss "settings: $scan_chains scan chains, target $chain_count"
}
if {[lsort $scan_clocks] ne [lsort $chain_clocks]} {
    miss "settings: scan clocks $scan_clocks"
}
if {$top_signal_layer ne $signal_top || [lindex [split $signal_layers -] end] ne $signal_top} {
    miss "settings: signal layers $signal_layers"
}
if {$bus_band_tracks < $least_bus_tracks} {
    miss "settings: bus band of $bus_band_tracks tracks"
}
if {!$failures} {
    ok "settings: outline, halo, channels, chains and layers"
}

# design
foreach lef [kit_files lef.txt] {
    read_lef $lef
}
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double($::dbu)}
}

proc plain {name} {
    string map {\\ ""} $name
}

# starting utilization, from the synthesized netlist
set handle [open $netlist_file]
set text [read $handle]
close $handle
set start_area 0.0
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    set found [$db findMaster $master]
    if {$found ne "NULL"} {
        set start_area [expr {$start_area + [um [$found getWidth]] * [um [$found getHeight]]}]
    }
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set start_utilization [expr {$start_area / $core_area}]
if {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
    listed_miss starting_utilization [format "starting utilization %.1f%%, target %.0f%%" \
        [expr {100 * $start_utilization}] [expr {100 * $target_utilization}]]
} else {
    listed_ok starting_utilization [format "starting utilization %.1f%%" [expr {100 * $start_utilization}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
puts [format "      placed utilization %.1f%%" [expr {100 * $placed_area / $core_area}]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
    miss [format "outline %.0f x %.0f um, aspect %.2f" $core_width $core_height $aspect]
} else {
    ok [format "outline %.0f x %.0f um, aspect %.2f, long side east-west" $core_width $core_height $aspect]
}

# macros
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [plain [$inst getName]]
    if {[regexp $cache_pattern $name]} {
        regexp $bank_pattern $name -> bank
        if {[regexp $low_pattern $name]} {
            set cache($bank,low) $inst
        } elseif {[regexp $high_pattern $name]} {
            set cache($bank,high) $inst
        }
    } elseif {[regexp $context_pattern $name]} {
        set context $inst
    } elseif {[regexp $out_buffer_pattern $name -> port]} {
        set out_buffer($port) $inst
    } elseif {[regexp $in_buffer_pattern $name -> port]} {
        set in_buffer($port) $inst
    }
}
set expected {}
foreach key {0,low 0,high 1,low 1,high} {
    if {[info exists cache($key)]} {
        lappend expected $cache($key) [expr {[string index $key 0] ? "MX" : "R0"}] "cache bank $key"
    } else {
        miss "cache macro $key not found"
    }
}
if {[info exists context]} {
    lappend expected $context MX "context store"
} else {
    miss "context store macro not found"
}
foreach port {0 1} {
    foreach {kind orient} {out R0 in MX} {
        if {[info exists ${kind}_buffer($port)]} {
            lappend expected [set ${kind}_buffer($port)] $orient "port $port $kind buffer"
        } else {
            miss "port $port $kind buffer macro not found"
        }
    }
}
if {[llength $macros] != 9} {
    miss "[llength $macros] macros, not nine"
}
set turned 0
foreach {inst orient what} $expected {
    if {[$inst getOrient] ne $orient} {
        miss "$what is [$inst getOrient], planned $orient"
        incr turned
    }
}
if {!$turned && [llength $expected] == 27} {
    ok "macro orientations R0 and MX as planned, none rotated"
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

if {[llength $expected] == 27} {
    lassign [box_of $cache(0,low)] b0l_x1 b0l_y1 b0l_x2 b0l_y2
    lassign [box_of $cache(0,high)] b0h_x1 b0h_y1 b0h_x2 b0h_y2
    lassign [box_of $cache(1,low)] b1l_x1 b1l_y1 b1l_x2 b1l_y2
    lassign [box_of $cache(1,high)] b1h_x1 b1h_y1 b1h_x2 b1h_y2
    lassign [box_of $context] ctx_x1 ctx_y1 ctx_x2 ctx_y2
    set arrangement 1
    if {$b0l_y1 != $b0h_y1 || $b1l_y1 != $b1h_y1 || $b0l_x1 != $b1l_x1 || $b0h_x1 != $b1h_x1} {
        miss "cache macros are not aligned bank over bank with like bits above one another"
        set arrangement 0
    }
    if {$b0l_y1 <= $b1l_y2 || $b0l_x2 >= $b0h_x1} {
        miss "cache bank 0 is not above bank 1, or low is not west of high"
        set arrangement 0
    }
    if {$ctx_y1 <= $b0l_y2} {
        miss "context store is not north of the cache"
        set arrangement 0
    }
    foreach port {0 1} {
        lassign [box_of $out_buffer($port)] out_x1 out_y1 out_x2 out_y2
        lassign [box_of $in_buffer($port)] in_x1 in_y1 in_x2 in_y2
        set west [expr {$out_x1 + $out_x2 < 2 * [um [$core xMin]] + $core_width}]
        if {$out_y1 <= $in_y2 || $out_x1 != $in_x1 || $out_y2 >= $b1l_y1 || $west != ($port == 0)} {
            miss "port $port buffers are not OUT over IN in the south-[expr {$port ? "east" : "west"}] corner"
            set arrangement 0
        }
        set port_channel($port) [expr {$out_y1 - $in_y2}]
    }
    if {$arrangement} {
        ok "macro arrangement: banks face across one pin channel, ports in the south corners"
    }

    # channels
    set centre [expr {min($b0h_x1 - $b0l_x2, $b1h_x1 - $b1l_x2)}]
    if {$centre < $least_centre_channel} {
        miss [format "cache centre channel %.1f um, under %.0f" $centre $least_centre_channel]
    } else {
        ok [format "cache centre channel %.1f um" $centre]
    }
    set pin_channel [expr {$b0l_y1 - $b1l_y2}]
    foreach {what width least} [list "cache pin channel" $pin_channel $cache_pin_channel \
        "port 0 pin channel" $port_channel(0) $port_pin_channel "port 1 pin channel" $port_channel(1) $port_pin_channel] {
        if {$width < $least} {
            miss [format "%s %.1f um, under %.0f" $what $width $least]
        } else {
            ok [format "%s %.1f um" $what $width]
        }
    }

    # a placement blockage over every channel mouth
    lassign [box_of $out_buffer(0)] p0_x1 p0_y1 p0_x2 p0_y2
    set p0_in_y2 [lindex [box_of $in_buffer(0)] 3]
    set p1_x1 [lindex [box_of $out_buffer(1)] 0]
    set mouths [list \
        "cache pin channel west" $b1l_x1 [expr {($b1l_y2 + $b0l_y1) / 2}] \
        "cache pin channel east" $b1h_x2 [expr {($b1l_y2 + $b0l_y1) / 2}] \
        "centre channel north" [expr {($b0l_x2 + $b0h_x1) / 2}] $b0l_y2 \
        "centre channel south" [expr {($b1l_x2 + $b1h_x1) / 2}] $b1l_y1 \
        "port 0 channel" $p0_x2 [expr {($p0_in_y2 + $p0_y1) / 2}] \
        "port 1 channel" $p1_x1 [expr {($p0_in_y2 + $p0_y1) / 2}] \
        "pin channel crossing west" [expr {$b1l_x2 - 5}] [expr {($b1l_y2 + $b0l_y1) / 2}] \
        "pin channel crossing east" [expr {$b1h_x1 + 5}] [expr {($b1l_y2 + $b0l_y1) / 2}]]
    set covered 1
    foreach {what x y} $mouths {
        set found 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[um [$box xMin]] <= $x && $x <= [um [$box xMax]] && [um [$box yMin]] <= $y && $y <= [um [$box yMax]]} {
                set found 1
            }
        }
        if {!$found} {
            miss "no placement blockage over the $what mouth"
            set covered 0
        }
    }
    if {$covered} {
        ok "placement blockages over the eight channel mouths"
    }
}

# halos, and no cell inside one
set keepouts {}
set short 0
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        miss "macro [plain [$inst getName]] has no halo"
        continue
    }
    if {min([um [$halo xMin]], [um [$halo yMin]], [um [$halo xMax]], [um [$halo yMax]]) < $least_halo} {
        miss "macro [plain [$inst getName]] has a halo under $least_halo um"
        continue
    }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            incr intruders
            if {$intruders <= 5} {
                miss "cell [plain [$inst getName]] inside a macro halo"
            }
        }
    }
}
if {$intruders > 5} {
    miss "$intruders cells inside macro halos in all"
}
if {[llength $keepouts] == [llength $macros] && !$intruders} {
    ok "halos of at least $least_halo um on all macros, no cell inside"
}

# bridge stage regions
foreach {name pattern side} [list bridge_stage1 $stage1_pattern west bridge_stage2 $stage2_pattern east] {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        miss "no region $name"
        continue
    }
    set boxes [$region getBoundaries]
    set outside 0
    set members 0
    foreach inst [$block getInsts] {
        if {![regexp $pattern [plain [$inst getName]]] || [$inst findITerm $scan_data_pin] eq "NULL"} {
            continue
        }
        incr members
        set inside 0
        set box [$inst getBBox]
        foreach boundary $boxes {
            if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
                [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            incr outside
        }
    }
    set region_x [um [[lindex $boxes 0] xMax]]
    if {[info exists b0l_x1] && (($side eq "west" && $region_x > $b0l_x1) || ($side eq "east" && [um [[lindex $boxes 0] xMin]] < $b0h_x2))} {
        miss "region $name is not $side of the cache"
    } elseif {!$members || $outside} {
        miss "region $name: $outside of $members registers outside"
    } else {
        ok "region $name $side of the cache holds its $members registers"
    }
}

# pin sides
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {$y >= $::die_height - 1} {
        return [list top [expr {$x / $::die_width}]]
    } elseif {$y <= 1} {
        return [list bottom [expr {$x / $::die_width}]]
    } elseif {$x <= 1} {
        return [list left [expr {$y / $::die_height}]]
    } elseif {$x >= $::die_width - 1} {
        return [list right [expr {$y / $::die_height}]]
    }
    return [list inside 0]
}
set pin_rules {
    m_axi_* top 0.0 0.667
    s_axil_* top 0.667 1.0
    irq* top 0.9 1.0
    core_clk top 0.4 0.6
    lite_clk top 0.4 0.6
    core_rst_n top 0.35 0.65
    lite_rst_n top 0.35 0.65
    usb0_* bottom 0.0 0.5
    usb1_* bottom 0.5 1.0
    link_clk bottom 0.4 0.6
    link_rst_n bottom 0.35 0.65
    bridge_w_* left 0.0 1.0
    bridge_rst_n left 0.0 1.0
    test_mode left 0.75 1.0
    scan_en left 0.75 1.0
    scan_in* left 0.75 1.0
    bridge_e_* right 0.0 1.0
    scan_out* right 0.75 1.0
}
set wrong 0
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set matched 0
    foreach {pattern edge from to} $pin_rules {
        if {![string match $pattern $name]} {
            continue
        }
        set matched 1
        lassign [edge_of $bterm] side place
        if {$side ne $edge || $place < $from || $place > $to} {
            incr wrong
            if {$wrong <= 10} {
                miss [format "pin %s on %s at %.2f, planned %s %.2f to %.2f" $name $side $place $edge $from $to]
            }
        }
        break
    }
    if {!$matched} {
        miss "pin $name has no planned edge"
    }
    incr checked
}
if {$wrong > 10} {
    miss "$wrong pins off their planned edges in all"
} elseif {!$wrong} {
    ok "all $checked signal pins on their planned edges"
}

# layers
set layer_faults {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} {
                    lappend layer_faults "supply pin [$bterm getName] on $layer"
                }
            } elseif {$layer ni $allowed_signal_layers} {
                lappend layer_faults "pin [$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] ni $allowed_supply_layers} {
                lappend layer_faults "supply wire of [$net getName] on [[$wire getTechLayer] getName]"
            }
        }
    }
}
set handle [open $def_file]
set in_nets 0
foreach line [split [read $handle] \n] {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line -> layer] && $layer ni $allowed_signal_layers} {
        lappend layer_faults "signal wire on $layer"
    }
}
close $handle
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $chip_layer} {
        lappend layer_faults "obstruction on $chip_layer"
    }
}
if {[llength $layer_faults]} {
    foreach fault [lrange [lsort -unique $layer_faults] 0 9] {
        miss "layers: $fault"
    }
} else {
    ok "signals on Metal1 to Metal5, supplies on Metal1, Metal5 and TopMetal1, nothing on $chip_layer"
}

# free Metal5 over the cache rows
if {[llength $expected] == 27} {
    set strap_zone [expr {$cache_strap_offset + $cache_strap_pitch + 1.5 * $macro_strap_width + $cache_strap_spacing}]
    foreach {what low_inst high_inst} [list "bank 0" $cache(0,low) $cache(0,high) "bank 1" $cache(1,low) $cache(1,high)] {
        lassign [box_of $low_inst] x1 y1 x2 y2
        lassign [box_of $high_inst] hx1 hy1 hx2
        set taken {}
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} {
                        continue
                    }
                    if {([um [$wire xMax]] > $x1 && [um [$wire xMin]] < $x2) || ([um [$wire xMax]] > $hx1 && [um [$wire xMin]] < $hx2)} {
                        lappend taken [list [um [$wire yMin]] [um [$wire yMax]]]
                    }
                }
            }
        }
        set edges [list [expr {$y1 - $least_halo}] [expr {$y2 + $least_halo}]]
        foreach span $taken {
            lassign $span low high
            if {$high > $y1 - $least_halo && $low < $y2 + $least_halo} {
                lappend edges $low $high
            }
        }
        set edges [lsort -real $edges]
        set widest 0.0
        foreach {low high} $edges {
            set widest [expr {max($widest, $high - $low)}]
        }
        set tracks [expr {int($widest / $track_pitch_y)}]
        if {$tracks < $least_bus_tracks} {
            miss "$what row: widest free Metal5 band $tracks tracks, under $least_bus_tracks"
        } else {
            ok "$what row: free Metal5 band of $tracks tracks for the bridge bus"
        }
    }
}

# scan chains, traced through the netlist of the DEF
proc through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend loads {*}[through_buffers [$out getNet]]
                }
            }
        } else {
            lappend loads [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [list port $bterm]
    }
    return $loads
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next "NULL"
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Spare flops are scan flops that stay off the chains until a fix stitches
# one in, so they are counted apart from the flops that the chains must hold.
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master findMTerm $scan_data_pin] ne "NULL"} {
        if {[regexp $spare_pattern [plain [$inst getName]]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    } elseif {[regexp {_df} [$master getName]]} {
        incr plain_flops
    }
}
if {$plain_flops} {
    miss "$plain_flops flip-flops without scan"
}
ok "$spare_flops spare scan flip-flops, off the chains"

set traced {}
set chain_faults 0
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        miss "chain $index: no scan_in\[$index\]"
        incr chain_faults
        continue
    }
    set net [$scan_in getNet]
    set order {}
    set clocks {}
    set ended 0
    while {[llength $order] <= $scan_flops} {
        set next {}
        foreach load [through_buffers $net] {
            lassign $load kind object
            if {$kind eq "port"} {
                if {[$object getName] eq "scan_out\[$index\]"} {
                    set ended 1
                }
            } elseif {[[$object getMTerm] getName] eq $scan_data_pin} {
                lappend next [$object getInst]
            }
        }
        if {$ended || [llength $next] != 1} {
            break
        }
        set inst [lindex $next 0]
        lappend order $inst
        lappend clocks [clock_of $inst]
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    set clocks [lsort -unique $clocks]
    if {!$ended} {
        miss "chain $index does not reach scan_out\[$index\] after [llength $order] registers"
        incr chain_faults
    } elseif {[llength $clocks] != 1 || [lindex $clocks 0] ni $chain_clocks} {
        miss "chain $index crosses clock domains: $clocks"
        incr chain_faults
    }
    set last [lindex $order end]
    if {$last ne "" && [regexp $sync_stage1_pattern [plain [$last getName]]] && ![regexp $stage1_pattern [plain [$last getName]]]} {
        miss "chain $index ends on the synchronizer stage [plain [$last getName]]"
        incr chain_faults
    }
    lappend traced [list $index [lindex $clocks 0] [lmap inst $order {plain [$inst getName]}]]
}
set stitched [tcl::mathop::+ {*}[lmap chain $traced {llength [lindex $chain 2]}]]
if {$stitched != $scan_flops} {
    miss "$stitched of $scan_flops scan flip-flops on the chains"
    incr chain_faults
}

# the chain list for simulation agrees with the layout
set handle [open $chains_file]
set listed {}
foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock length]} {
        lappend listed [list $index $clock {}]
    } elseif {$line ne ""} {
        lset listed end 2 [concat [lindex $listed end 2] [list $line]]
    }
}
close $handle
if {$listed ne $traced} {
    miss "chains.txt differs from the chains in the layout"
    incr chain_faults
}
if {!$chain_faults} {
    ok "$chain_count scan chains, each in one clock domain, from scan_in to scan_out, $stitched registers, as in chains.txt"
}

# scan enable tree: every scan flop but the spares and every clock gate reached through buffers alone,
# within the depth limit
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    miss "scan enable: no scan_en port with a net"
} else {
    set enable_pins 0
    set enable_depth 0
    set enable_faults 0
    set nets [list [list [$scan_enable getNet] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {_buf_\d+$} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [list [$out getNet] [expr {$depth + 1}]]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq $scan_enable_pin} {
                incr enable_pins
                set enable_depth [expr {max($enable_depth, $depth)}]
            } else {
                miss "scan enable reaches [plain [$inst getName]]/[[$iterm getMTerm] getName] ($master)"
                incr enable_faults
            }
        }
    }
    set enable_targets 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm $scan_enable_pin] ne "NULL" && ![regexp $spare_pattern [plain [$inst getName]]]} {
            incr enable_targets
        }
    }
    if {$enable_pins != $enable_targets || $enable_targets == 0} {
        miss "scan enable reaches $enable_pins of $enable_targets $scan_enable_pin pins"
    } elseif {$enable_depth > $scan_enable_depth_limit} {
        miss "scan enable: $enable_depth buffer levels to the deepest load, limit $scan_enable_depth_limit"
    } elseif {!$enable_faults} {
        ok "scan enable: $enable_pins $scan_enable_pin pins, at most $enable_depth buffer levels from the port"
    }
}

finish
