# Abstract of xhc_engine against the final DEF (openroad)
set failures 0

proc miss {text} {
    incr ::failures
    if {$::failures <= 20} {
        puts "LEF MISS: $text"
    }
}

foreach name {BUILD KIT} {
    if {![info exists ::env($name)]} {
        puts "LEF FAIL: environment variable $name is not set"
        exit 1
    }
}
set lef_file [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$::env(BUILD)/views/xhc_engine.lef"}]
set def_file $::env(BUILD)/final/xhc_engine.def
foreach file [list $lef_file $def_file $::env(KIT)/lef.txt] {
    if {![file readable $file]} {
        puts "LEF FAIL: $file is missing"
        exit 1
    }
}

# Signal pins and obstructions belong on Metal1 to Metal5, the grid's pins on TopMetal1, and
# TopMetal2 is the chip's. A pin may keep the obstruction this far back from its edges.
set obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1
set pin_clearance 1.0

# kit views, then the abstract
set handle [open $::env(KIT)/lef.txt]
set kit_lefs [lsearch -all -inline -not [split [string trim [read $handle]] \n] ""]
close $handle
read_lef [lindex $kit_lefs 0]
read_lef $lef_file
set db [ord::get_db]
set master [$db findMaster xhc_engine]
if {$master eq "NULL"} {
    puts "LEF FAIL: $lef_file holds no macro xhc_engine"
    exit 1
}
foreach lef [lrange $kit_lefs 1 end] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set units [$block getDefUnits]

proc microns {value} {
    format %.3f [expr {double($value) / $::units}]
}

proc box_text {layer x1 y1 x2 y2} {
    return "$layer [microns $x1] [microns $y1] [microns $x2] [microns $y2]"
}

# size
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_width [expr {[$die xMax] - $die_x}]
set die_height [expr {[$die yMax] - $die_y}]
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
    miss "size [microns [$master getWidth]] x [microns [$master getHeight]], die area of the DEF [microns $die_width] x [microns $die_height]"
}
lassign [$master getOrigin] origin_x origin_y
if {$origin_x != 0 || $origin_y != 0} {
    miss "origin at [microns $origin_x] [microns $origin_y]"
}

# pins: the same names, layers and rectangles as the DEF's ports, counted from the die's corner
set def_shapes {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_text [[$box getTechLayer] getName] [expr {[$box xMin] - $die_x}] \
                [expr {[$box yMin] - $die_y}] [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
        }
    }
    dict set def_shapes [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
}
set lef_shapes {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [box_text [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set lef_shapes [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
}
dict for {name figures} $def_shapes {
    if {![dict exists $lef_shapes $name]} {
        miss "port $name of the DEF has no pin"
        continue
    }
    lassign $figures def_type def_direction def_boxes
    lassign [dict get $lef_shapes $name] lef_type lef_direction lef_boxes
    if {$def_type ne $lef_type || $def_direction ne $lef_direction} {
        miss "pin $name is $lef_type $lef_direction, the DEF's port $def_type $def_direction"
    }
    if {$def_boxes ne $lef_boxes} {
        miss "pin $name at {[join $lef_boxes {, }]}, the DEF's port at {[join $def_boxes {, }]}"
    }
}
dict for {name figures} $lef_shapes {
    if {![dict exists $def_shapes $name]} {
        miss "pin $name is not a port of the DEF"
    }
}

# layers of the pins
set supply_pins 0
dict for {name figures} $lef_shapes {
    lassign $figures type direction boxes
    foreach box $boxes {
        set layer [lindex $box 0]
        if {$type in {POWER GROUND}} {
            if {$layer ne $supply_layer} {
                miss "supply pin $name on $layer"
            }
        } elseif {$layer ni $signal_layers} {
            miss "signal pin $name on $layer"
        }
    }
    if {$type in {POWER GROUND}} {
        incr supply_pins
    }
}
if {$supply_pins != 2} {
    miss "$supply_pins supply pins, not VDD and VSS"
}

# Obstructions: on Metal1 to Metal5 their union with the pins, grown by the clearance, must cover
# the die. TopMetal1 may be obstructed within the die, because the grid owns it, and nothing else.
set clearance [expr {round($pin_clearance * $units)}]
foreach layer $obstructed_layers {
    set cover($layer) {}
}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists cover($layer)]} {
        lappend cover($layer) $rectangle
    } elseif {$layer eq $supply_layer} {
        lassign $rectangle x1 y1 x2 y2
        if {$x1 < 0 || $y1 < 0 || $x2 > $die_width || $y2 > $die_height} {
            miss "obstruction on $layer reaches outside the block: [box_text $layer {*}$rectangle]"
        }
    } else {
        miss "obstruction on $layer: [box_text $layer {*}$rectangle]"
    }
}
dict for {name figures} $lef_shapes {
    foreach box [lindex $figures 2] {
        lassign $box layer x1 y1 x2 y2
        if {[info exists cover($layer)]} {
            lappend cover($layer) [list [expr {round($x1 * $units) - $clearance}] [expr {round($y1 * $units) - $clearance}] \
                [expr {round($x2 * $units) + $clearance}] [expr {round($y2 * $units) + $clearance}]]
        }
    }
}

# Area of the die that no rectangle covers, by columns between the rectangles' x edges, and the
# first uncovered point.
proc uncovered {width height rectangles} {
    set edges [list 0 $width]
    foreach rectangle $rectangles {
        lassign $rectangle x1 y1 x2 y2
        lappend edges [expr {max(0, min($width, $x1))}] [expr {max(0, min($width, $x2))}]
    }
    set edges [lsort -integer -unique $edges]
    set area 0.0
    set point {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach rectangle $rectangles {
            lassign $rectangle x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right && $y2 > 0 && $y1 < $height} {
                lappend spans [list [expr {max(0, $y1)}] [expr {min($height, $y2)}]]
            }
        }
        set reached 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span bottom top
            if {$bottom > $reached} {
                set area [expr {$area + double($bottom - $reached) * ($right - $left)}]
                if {$point eq ""} {
                    set point [list $left $reached]
                }
            }
            set reached [expr {max($reached, $top)}]
        }
        if {$reached < $height} {
            set area [expr {$area + double($height - $reached) * ($right - $left)}]
            if {$point eq ""} {
                set point [list $left $reached]
            }
        }
    }
    return [list $area $point]
}

foreach layer $obstructed_layers {
    lassign [uncovered $die_width $die_height $cover($layer)] area point
    if {$area > 0} {
        lassign $point x y
        miss [format "%s: %.1f um2 of the block neither obstructed nor pin, from (%s, %s)" $layer \
            [expr {$area / $units / $units}] [microns $x] [microns $y]]
    }
}

if {$failures} {
    puts "LEF FAIL: $failures misses ($lef_file)"
    exit 1
}
puts "LEF PASS: [dict size $lef_shapes] pins as in the DEF, [microns $die_width] x [microns $die_height] um,\
    [join $obstructed_layers {, }] obstructed ($lef_file)"
exit 0
