# Pictures of the placed layout
source flow/settings.tcl

foreach lef [kit_files lef.txt] {
    read_lef $lef
}
read_def $place_dir/3_place.def
file mkdir $picture_dir

# congestion map from a short trial route
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The clocks are still ideal nets, which the tree will replace, so they stay
# out of the trial route: the nets of thousands of pins and every clock gate's
# output. The router stops on edge usage (GRT-0229) when the gated clocks
# of 130 registers are left in.
foreach net [[ord::get_db_block] getNets] {
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
            set gated 1
        }
    }
    if {$gated || [$net getITermCount] > $ideal_net_pins} {
        $net setSpecial
    }
}
global_route -allow_congestion -congestion_iterations $picture_route_iterations

# pin groups, labelled just outside the edge where their pins lie
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set margin 120
set side_margin 260
foreach {label patterns} {
    m_axi_ m_axi_* s_axil_ s_axil_* irq irq* clocks {core_clk lite_clk}
    usb0_ usb0_* usb1_ usb1_* link_clk link_clk
    bridge_w_ bridge_w_* bridge_e_ bridge_e_* scan_in {scan_in* scan_en test_mode} scan_out scan_out*} {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set box [$bterm getBBox]
                lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$y > $die_height - 1} {
        set y [expr {$y + $margin / 3}]
    } elseif {$y < 1} {
        set y [expr {$y - $margin / 3}]
    } elseif {$x < 1} {
        set x [expr {$x - $side_margin / 2}]
    } else {
        set x [expr {$x + $side_margin / 2}]
    }
    gui::add_label $x $y $label center white 12
}
set area [list -$side_margin -$margin [expr {$die_width + $side_margin}] [expr {$die_height + $margin}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Labels" visible true
save_image -area $area -width 800 $picture_dir/layout.png

gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Labels" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 800 $picture_dir/congestion.png
