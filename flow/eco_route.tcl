# Routes the fix's nets in a scratch copy of the edited layout
source flow/settings.tcl

foreach lef [kit_files lef.txt] {
    read_lef $lef
}
read_def $fix_dir/cut.def
set block [ord::get_db_block]
file mkdir $fix_dir/reports

set routed [dict create]
set handle [open $fix_dir/touched.txt]
foreach name [split [string trim [read $handle]] \n] {
    dict set routed $name 1
}
close $handle

# The router moves any regular wire that is in its way, so every other net
# is held here as special wiring, which it only routes around. Only the
# routes of the fix's nets leave this session. A net that gained a load keeps
# its wires as they are, and the router adds the branch to the new load.
set held {}
set kept_upper [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set grown [dict exists $routed [$net getName]]
    if {!$grown} {
        set swire [odb::dbSWire_create $net ROUTED]
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {$grown} {
                foreach layer [list [$via getTopLayer] [[$via getBottomLayer] getUpperLayer] [$via getBottomLayer]] {
                    dict lappend kept_upper [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                continue
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } elseif {$grown} {
            dict lappend kept_upper [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    if {!$grown} {
        odb::dbWire_destroy [$net getWire]
        $net setSpecial
        lappend held $net
    }
}
puts "[llength $held] nets held, [dict size $routed] to route"

# New routes stay on the fix's layers. Above them the die is blocked, except
# round the wires of the nets that gained a load: the router loads those
# wires as they are, but moves one that a blockage crowds, and it routes anew
# a net with wire above its top routing layer.
set die [$block getDieArea]
set blockages 0
foreach layer_name $eco_blocked_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set holes {}
    if {[dict exists $kept_upper $layer_name]} {
        foreach box [dict get $kept_upper $layer_name] {
            lassign $box x1 y1 x2 y2
            lappend holes [list [expr {$x1 - $eco_hole_margin}] [expr {$y1 - $eco_hole_margin}] \
                [expr {$x2 + $eco_hole_margin}] [expr {$y2 + $eco_hole_margin}]]
        }
    }
    set edges [list [$die yMin] [$die yMax]]
    foreach hole $holes {
        lappend edges [lindex $hole 1] [lindex $hole 3]
    }
    set edges [lsort -integer -unique $edges]
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        set x [$die xMin]
        foreach hole [lsort -integer -index 0 $holes] {
            lassign $hole x1 y1 x2 y2
            if {$y1 >= $top || $y2 <= $bottom} {
                continue
            }
            if {$x1 > $x} {
                odb::dbObstruction_create $block $layer $x $bottom $x1 $top
                incr blockages
            }
            set x [expr {max($x, $x2)}]
        }
        if {$x < [$die xMax]} {
            odb::dbObstruction_create $block $layer $x $bottom [$die xMax] $top
            incr blockages
        }
    }
}
puts "$blockages blockages on $eco_blocked_layers"

set_routing_layers -signal $signal_layers
global_route -verbose

# A spare pin that the held wires shut in is listed, so that the edit takes
# another cell, and the stage is run again.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $fix_dir/reports/route_drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
    set cells [regexp -all -inline {No access point for (\S+)/\S+ } $log]
    if {![llength $cells]} {
        puts "FAIL: detailed routing: $message"
        exit 1
    }
    set handle [open $fix_dir/unreachable.txt a]
    foreach {match cell} $cells {
        puts "unreachable: [string map {\\ {}} $cell]"
        puts $handle [string map {\\ {}} $cell]
    }
    close $handle
    exit 3
}

# The router's last count takes in the blockages over the held wires, so the
# routes are checked again without the blockages.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
utl::teeStringBegin
detailed_route -check_only -output_drc $fix_dir/reports/route_check.rpt -verbose 0
set check [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $check -> count] || $count != 0} {
    puts "FAIL: the routes break rules, see $fix_dir/reports/route_check.rpt"
    exit 1
}

# The held wiring is dropped again, as DEF can't hold some of its shapes as
# special wires, and only the routed nets' entries are taken from this DEF.
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $fix_dir/routed_scratch.def
