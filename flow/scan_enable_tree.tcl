# Scan enable buffer tree
#
# The loads are split along the longer side until a group holds at most
# eight, each group gets a buffer at its centre, and the buffers are grouped
# the same way up to one root at the centre of the loads. A trunk of
# strong buffers carries the port's signal to that root. The tree's cells and
# nets are then kept from repair: in functional mode scan enable is constant,
# so the repairs would size and rebuffer it for area alone, and that once left
# loads 21 levels from the port.
set block [ord::get_db_block]
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net [$scan_enable_port getNet]

proc location_groups {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    # The first part is cut at a whole number of groups, so that every group
    # but the last of a side is full.
    set half [expr {$size * int(ceil([llength $sorted] / (2.0 * $size)))}]
    return [concat \
        [location_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [location_groups [lrange $sorted $half end] $size]]
}

# Timing-driven global placement keeps the buffers and inverter pairs that
# its own repair put on the net, so those are taken out first and their loads
# collected.
set loads {}
set nets [list [list $scan_enable_net 0]]
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            if {$net eq $scan_enable_net} {
                error "scan enable net has a driver inside the block: [[$iterm getInst] getName]"
            }
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $scan_enable_buffer_pattern $master]} {
            set stage_inverts 0
        } elseif {[regexp $scan_enable_inverter_pattern $master]} {
            set stage_inverts 1
        } else {
            if {$inverted} {
                error "scan enable reaches [$inst getName] inverted"
            }
            lappend loads $iterm
            continue
        }
        set output_net NULL
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                set output_net [$pin getNet]
            }
        }
        if {$output_net eq "NULL"} {
            odb::dbInst_destroy $inst
        } else {
            lappend nets [list $output_net [expr {$inverted ^ $stage_inverts}]]
        }
    }
    if {$net ne $scan_enable_net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        odb::dbNet_destroy $net
    }
}
# loads, as {x y iterm}
set points {}
foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y $iterm]
}
set scan_enable_loads [llength $points]

# levels from the loads upwards
set level 0
while {[llength $points] > $scan_enable_fanout} {
    incr level
    set master [[ord::get_db] findMaster [lindex $scan_enable_level_buffers [expr {min($level, [llength $scan_enable_level_buffers]) - 1}]]]
    set parents {}
    set index 0
    foreach group [location_groups $points $scan_enable_fanout] {
        # A net may not share its buffer's name: in SPEF a node of the net
        # would then read as a pin of the buffer.
        set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
        set inst [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
        set sum_x 0
        set sum_y 0
        foreach point $group {
            lassign $point x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm $scan_enable_buffer_output] connect $net
        lappend parents [list $x $y [$inst findITerm $scan_enable_buffer_input]]
        incr index
    }
    set points $parents
}
# root at the centre of the top buffers
incr level
set root_master [[ord::get_db] findMaster $scan_enable_trunk_buffer]
set root_net [odb::dbNet_create $block scan_enable_root]
set root [odb::dbInst_create $block $root_master scan_enable_root_buffer]
set sum_x 0
set sum_y 0
foreach point $points {
    lassign $point x y iterm
    $iterm connect $root_net
    incr sum_x $x
    incr sum_y $y
}
set root_x [expr {$sum_x / [llength $points]}]
set root_y [expr {$sum_y / [llength $points]}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm $scan_enable_buffer_output] connect $root_net
set tree_nets [list $root_net]
set tree_insts [list $root]

# Trunk from the port to the root: a buffer at the port and repeaters spaced
# evenly along the L-shaped path, first along x and then along y.
set port_box [$scan_enable_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_length [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
set spacing [expr {round($scan_enable_trunk_spacing * [$block getDbUnitsPerMicron])}]
set repeaters [expr {int(ceil(double($trunk_length) / $spacing)) - 1}]
set load [$root findITerm $scan_enable_buffer_input]
for {set index $repeaters} {$index >= 0} {incr index -1} {
    set distance [expr {$trunk_length * $index / ($repeaters + 1)}]
    set along_x [expr {min($distance, abs($root_x - $port_x))}]
    set along_y [expr {$distance - $along_x}]
    set x [expr {$port_x + ($root_x >= $port_x ? $along_x : -$along_x)}]
    set y [expr {$port_y + ($root_y >= $port_y ? $along_y : -$along_y)}]
    set net [odb::dbNet_create $block "scan_enable_trunk_$index"]
    set inst [odb::dbInst_create $block $root_master "scan_enable_trunk_buffer_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm $scan_enable_buffer_output] connect $net
    $load connect $net
    set load [$inst findITerm $scan_enable_buffer_input]
    lappend tree_nets $net
    lappend tree_insts $inst
    incr level
}
$load connect $scan_enable_net
lappend tree_nets $scan_enable_net

foreach inst [$block getInsts] {
    if {[string match scan_enable_buffer_* [$inst getName]]} {
        lappend tree_insts $inst
        lappend tree_nets [[$inst findITerm $scan_enable_buffer_output] getNet]
    }
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}
foreach inst $tree_insts {
    $inst setDoNotTouch 1
}
puts "scan enable tree: $scan_enable_loads loads, $level levels of buffers ([expr {$repeaters + 1}] in the trunk), [llength $tree_insts] buffers"
