# Routes the fix's nets in a scratch copy of the edited layout
source flow/settings.tcl

foreach lef [kit_files lef.txt] {
    read_lef $lef
}
read_def $fix_dir/edit.def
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
# routes of the fix's nets leave this session.
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    lappend held $net
}
puts "[llength $held] nets held, [dict size $routed] to route"

# Wires already in place stay where they are, so the layer range is the
# flow's. The new routes are kept off the upper layers by leaving those no
# capacity in global routing, whose guides the detailed router follows.
set_routing_layers -signal $signal_layers
foreach layer $eco_closed_layers {
    set_global_routing_layer_adjustment $layer 1.0
}
global_route -verbose
# A spare pin that the held wires shut in is listed, so that the edit takes
# another cell, and the stage is run again.
utl::teeStringBegin
set first [lmap name [dict keys $routed] {$block findNet $name}]
set failed [catch {detailed_route -first_nets $first -no_timing -output_drc $fix_dir/reports/route_drc.rpt -verbose 1} message]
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

# The held wiring is dropped again, as DEF can't hold some of its shapes as
# special wires, and only the routed nets' entries are taken from this DEF.
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $fix_dir/routed_scratch.def
