# Spare cell groups, spread by the path round the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
source flow/spare_paths.tcl

# spare cells by group, and the placed cells that they serve
set spare_cells {}
set served {}
foreach inst [$block getInsts] {
    if {[regexp $spare_pattern [string map {\\ ""} [$inst getName]] -> index]} {
        lappend spare_members($index) $inst
        lappend spare_cells $inst
    } elseif {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        lappend served $inst
    }
}
set spare_groups [lsort -integer [array names spare_members]]
if {![llength $spare_groups]} {
    error "no spare cells match $spare_pattern"
}
set group_count [llength $spare_groups]

lattice_setup $block $spare_lattice
set columns $lattice(columns)
set point_count [expr {$columns * $lattice(rows)}]

# Each lattice point that holds a placed cell or a pin must be reached, with
# the largest offset of its cells on top of the path. The pins stand for the
# port buffers, which are placed later.
set served_boxes [lmap inst $served {$inst getBBox}]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend served_boxes $box
        }
    }
}
array unset demand
foreach box $served_boxes {
    lassign [lattice_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] index offset
    if {$index ne "" && (![info exists demand($index)] || $offset > $demand($index))} {
        set demand($index) $offset
    }
}
puts "spare cells: [llength $served] placed cells and [llength [$block getBTerms]] pins on [array size demand] lattice points of $point_count"

# A group may stand on a free point outside the blockages and the fences,
# and its block of rows must clear them and the macros with their halos. The
# soft blockages keep the channel mouths clear for routes, and spare cells
# join no group, so legal placement would push any that stand in a bridge
# stage's fence out of it.
set barred {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend barred [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend barred [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set keep_outs $barred
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
        lappend keep_outs [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
}
set allowed {}
for {set index 0} {$index < $point_count} {incr index} {
    if {[lindex $lattice(blocked) $index]} {
        continue
    }
    lassign [lattice_location $index] x y
    set free 1
    foreach box $barred {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend allowed $index
    }
}

# nearest allowed point to a lattice column and row, among the given points
proc nearest_allowed {column row points} {
    set best ""
    set best_distance Inf
    foreach index $points {
        set distance [expr {abs($index % $::columns - $column) + abs($index / $::columns - $row)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

# Largest path from a group to a served point, and how many served points
# lie within one lattice step of it. The count breaks ties between two
# spreads of the same reach.
proc spread_reach {centres} {
    lassign [lattice_paths [lmap centre $centres {list $centre 0}]] path owner
    set reach 0
    foreach {index offset} [array get ::demand] {
        set reach [expr {max($reach, [lindex $path $index] + $offset)}]
    }
    set near 0
    foreach {index offset} [array get ::demand] {
        if {[lindex $path $index] + $offset > $reach - $::lattice(step)} {
            incr near
        }
    }
    list $reach $near $path $owner
}

# Start from an even grid of columns and rows in the core's proportions.
set core_width_dbu [expr {[$core xMax] - [$core xMin]}]
set core_height_dbu [expr {[$core yMax] - [$core yMin]}]
set grid_columns [expr {max(1, round(sqrt($group_count * double($core_width_dbu) / $core_height_dbu)))}]
set grid_rows [expr {int(ceil($group_count / double($grid_columns)))}]
set centres {}
set untaken $allowed
for {set index 0} {$index < $group_count} {incr index} {
    set grid_row [expr {$index / $grid_columns}]
    set in_row [expr {min($grid_columns, $group_count - $grid_row * $grid_columns)}]
    set column [expr {(($index % $grid_columns) + 0.5) * $columns / $in_row - 0.5}]
    set row [expr {($grid_row + 0.5) * $lattice(rows) / $grid_rows - 0.5}]
    set centre [nearest_allowed $column $row $untaken]
    lappend centres $centre
    set untaken [lsearch -all -inline -not -exact $untaken $centre]
}

# Each round gives every served point to its nearest group along the
# lattice, then moves each group to the middle of its points in x + y and
# x - y, where the largest distance to them in x and y is smallest. The group
# stays on an allowed point of its own area, which keeps it on the side of a
# macro that its points are on.
lassign [spread_reach $centres] reach near path owner
set best_centres $centres
set best_reach $reach
for {set round 0} {$round < $spare_rounds} {incr round} {
    array unset low_u
    array unset high_u
    array unset low_v
    array unset high_v
    foreach index [array names demand] {
        set group [lindex $owner $index]
        set u [expr {$index % $columns + $index / $columns}]
        set v [expr {$index % $columns - $index / $columns}]
        if {![info exists low_u($group)]} {
            lassign [list $u $u $v $v] low_u($group) high_u($group) low_v($group) high_v($group)
        }
        set low_u($group) [expr {min($low_u($group), $u)}]
        set high_u($group) [expr {max($high_u($group), $u)}]
        set low_v($group) [expr {min($low_v($group), $v)}]
        set high_v($group) [expr {max($high_v($group), $v)}]
    }
    array unset own
    foreach index $allowed {
        lappend own([lindex $owner $index]) $index
    }
    set next {}
    for {set group 0} {$group < $group_count} {incr group} {
        set centre [lindex $centres $group]
        if {[info exists low_u($group)] && [info exists own($group)]} {
            set u [expr {($low_u($group) + $high_u($group)) / 2.0}]
            set v [expr {($low_v($group) + $high_v($group)) / 2.0}]
            set centre [nearest_allowed [expr {($u + $v) / 2}] [expr {($u - $v) / 2}] $own($group)]
        }
        lappend next $centre
    }
    set centres $next
    lassign [spread_reach $centres] reach near path owner
    if {$reach < $best_reach} {
        set best_centres $centres
        set best_reach $reach
    }
    puts [format "spare cells: round %d, reach %.1f um to the group centres" [expr {$round + 1}] [expr {$reach / double($dbu)}]]
}

# Then the group that serves the farthest point tries steps of one, two and
# four lattice points to each side, and takes the best step while the reach
# falls (or stays, with fewer points near it).
set centres $best_centres
lassign [spread_reach $centres] reach near path owner
for {set attempt 0} {$attempt < $spare_steps} {incr attempt} {
    set farthest ""
    foreach {index offset} [array get demand] {
        if {$farthest eq "" || [lindex $path $index] + $offset > [lindex $path $farthest] + $demand($farthest)} {
            set farthest $index
        }
    }
    set group [lindex $owner $farthest]
    set centre [lindex $centres $group]
    set best ""
    set moves {}
    foreach distance {1 2 4} {
        lappend moves $distance -$distance [expr {$distance * $columns}] [expr {-$distance * $columns}]
    }
    foreach move $moves {
        set trial [expr {$centre + $move}]
        if {abs($trial % $columns - $centre % $columns) > 4 || $trial ni $allowed || $trial in $centres} {
            continue
        }
        set result [spread_reach [lreplace $centres $group $group $trial]]
        if {[lindex $result 0] < $reach || ([lindex $result 0] == $reach && [lindex $result 1] < $near)} {
            if {$best eq "" || [lindex $result 0] < [lindex $best 1 0] ||
                ([lindex $result 0] == [lindex $best 1 0] && [lindex $result 1] < [lindex $best 1 1])} {
                set best [list $trial $result]
            }
        }
    }
    if {$best eq ""} {
        break
    }
    lset centres $group [lindex $best 0]
    lassign [lindex $best 1] reach near path owner
}
puts [format "spare cells: reach %.1f um to the group centres after %d steps" [expr {$reach / double($dbu)}] $attempt]

# Each group is set as a block of a few short rows, each cell beside its
# tie, which keeps every kind of cell close to the group's point. The block
# goes where it clears every keep-out, as near the point as the rows allow
# within two lattice steps, so that a group can serve a narrow strip between
# two halos. Detailed placement legalizes it later.
proc block_clear {x1 y1 x2 y2} {
    foreach box $::keep_outs {
        lassign $box left bottom right top
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
            return 0
        }
    }
    return 1
}
set rows_by_height [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set search [expr {2 * $lattice(step)}]
set shift_step [expr {8 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set moved_groups 0
foreach group $spare_groups centre $centres {
    lassign [lattice_location $centre] x y
    set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_members($group)]
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set line_width [expr {int(ceil($width / double($spare_group_rows)))}]

    # cells by row of the block, a row ending near its even share
    set lines {}
    set line {}
    set line_used 0
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {[llength $line] && $line_used + $cell_width / 2 > $line_width && [llength $lines] < $spare_group_rows - 1} {
            lappend lines $line
            set line {}
            set line_used 0
        }
        lappend line $inst
        incr line_used $cell_width
    }
    lappend lines $line
    set block_width 0
    foreach line $lines {
        set used 0
        foreach inst $line {
            incr used [[$inst getMaster] getWidth]
        }
        set block_width [expr {max($block_width, $used)}]
    }

    set clear ""
    set clear_cost Inf
    set nearest ""
    set nearest_cost Inf
    for {set shift [expr {-$search}]} {$shift <= $search} {incr shift $shift_step} {
        set start [expr {$x - $block_width / 2 + $shift}]
        set holding {}
        foreach entry $rows_by_height {
            set box [[lindex $entry 1] getBBox]
            if {$start >= [$box xMin] && $start + $block_width + $shift_step <= [$box xMax]} {
                lappend holding $entry
            }
        }
        for {set first 0} {$first + $spare_group_rows <= [llength $holding]} {incr first} {
            set block_rows [lrange $holding $first [expr {$first + $spare_group_rows - 1}]]
            set row_height [[[lindex $block_rows 0 1] getSite] getHeight]
            set bottom [lindex $block_rows 0 0]
            set top [expr {[lindex $block_rows end 0] + $row_height}]
            if {$top - $bottom != $spare_group_rows * $row_height} {
                continue
            }
            set cost [expr {abs($shift) + abs(($bottom + $top) / 2 - $y)}]
            if {$cost < $nearest_cost} {
                set nearest [list $block_rows $start]
                set nearest_cost $cost
            }
            if {$cost <= $search && $cost < $clear_cost &&
                [block_clear $start $bottom [expr {$start + $block_width + $shift_step}] $top]} {
                set clear [list $block_rows $start]
                set clear_cost $cost
            }
        }
    }
    if {$clear ne ""} {
        lassign $clear chosen chosen_start
    } elseif {$nearest ne ""} {
        lassign $nearest chosen chosen_start
        incr moved_groups
    } else {
        error "no rows hold spare group $group at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
    }

    set site_width [[[lindex $chosen 0 1] getSite] getWidth]
    foreach line $lines entry $chosen {
        set row [lindex $entry 1]
        set row_x [[$row getBBox] xMin]
        set place_x [expr {$row_x + (($chosen_start - $row_x) / $site_width) * $site_width}]
        foreach inst $line {
            $inst setOrient [$row getOrient]
            $inst setLocation $place_x [[$row getBBox] yMin]
            $inst setPlacementStatus PLACED
            incr place_x [[$inst getMaster] getWidth]
        }
    }
}
if {$moved_groups} {
    puts "spare cells: $moved_groups groups find no clear block within [expr {$search / $dbu}] um and are left to legal placement"
}

puts "spare cells: [llength $spare_cells] cells in $group_count groups"
