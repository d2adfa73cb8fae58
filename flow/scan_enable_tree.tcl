# Scan enable buffer tree
#
# Left to repair_design, the scan enable net became strings of up to 42
# buffers. We build it by location instead: the loads are split in halves
# along the longer side until a group holds at most eight, each group gets a
# buffer at its centre, and the buffers are grouped the same way up to the
# port. repair_design later only adds buffers on the longest upper wires.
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
    set half [expr {[llength $sorted] / 2}]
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
    set master [[ord::get_db] findMaster [expr {$level == 1 ? $scan_enable_leaf_buffer : $scan_enable_buffer}]]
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
foreach point $points {
    [lindex $point 2] connect $scan_enable_net
}
puts "scan enable tree: $scan_enable_loads loads, $level levels of buffers, [llength $points] at the port"
