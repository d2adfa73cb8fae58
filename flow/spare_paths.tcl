# Path lengths round the macros, on a lattice over the core

# Macros block Metal1 to Metal4, so a fix wire goes round them. A lattice
# point strictly inside a macro or its halo is blocked, so that a channel at
# least one lattice step wide keeps a free column.
proc lattice_setup {block step_um} {
    global lattice
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set step [expr {round($step_um * $dbu)}]
    set lattice(step) $step
    set lattice(origin_x) [expr {[$core xMin] + $step / 2}]
    set lattice(origin_y) [expr {[$core yMin] + $step / 2}]
    set columns [expr {max(1, ([$core xMax] - [$core xMin]) / $step)}]
    set rows [expr {max(1, ([$core yMax] - [$core yMin]) / $step)}]
    set lattice(columns) $columns
    set lattice(rows) $rows

    set blocked [lrepeat [expr {$columns * $rows}] 0]
    set lattice(obstacles) 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        incr lattice(obstacles)
        set box [$inst getBBox]
        set halo [$inst getHalo]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$halo ne "NULL"} {
            set x1 [expr {$x1 - [$halo xMin]}]
            set y1 [expr {$y1 - [$halo yMin]}]
            set x2 [expr {$x2 + [$halo xMax]}]
            set y2 [expr {$y2 + [$halo yMax]}]
        }
        set column_first [expr {max(0, int(floor(($x1 - $lattice(origin_x)) / double($step))) + 1)}]
        set column_last [expr {min($columns - 1, int(ceil(($x2 - $lattice(origin_x)) / double($step))) - 1)}]
        set row_first [expr {max(0, int(floor(($y1 - $lattice(origin_y)) / double($step))) + 1)}]
        set row_last [expr {min($rows - 1, int(ceil(($y2 - $lattice(origin_y)) / double($step))) - 1)}]
        for {set row $row_first} {$row <= $row_last} {incr row} {
            for {set column $column_first} {$column <= $column_last} {incr column} {
                lset blocked [expr {$row * $columns + $column}] 1
            }
        }
    }
    set lattice(blocked) $blocked

    # free neighbours of every free point
    set neighbours {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set list {}
            if {![lindex $blocked [expr {$row * $columns + $column}]]} {
                foreach {i j} [list [expr {$column - 1}] $row [expr {$column + 1}] $row $column [expr {$row - 1}] $column [expr {$row + 1}]] {
                    if {$i >= 0 && $j >= 0 && $i < $columns && $j < $rows && ![lindex $blocked [expr {$j * $columns + $i}]]} {
                        lappend list [expr {$j * $columns + $i}]
                    }
                }
            }
            lappend neighbours $list
        }
    }
    set lattice(neighbours) $neighbours
}

proc lattice_location {index} {
    global lattice
    list [expr {$lattice(origin_x) + ($index % $lattice(columns)) * $lattice(step)}] \
        [expr {$lattice(origin_y) + ($index / $lattice(columns)) * $lattice(step)}]
}

# nearest free lattice point of a location, and the x and y offset to it
proc lattice_point {x y} {
    global lattice
    set columns $lattice(columns)
    set rows $lattice(rows)
    set column [expr {min($columns - 1, max(0, int(round(($x - $lattice(origin_x)) / double($lattice(step))))))}]
    set row [expr {min($rows - 1, max(0, int(round(($y - $lattice(origin_y)) / double($lattice(step))))))}]
    for {set radius 0} {$radius < max($columns, $rows)} {incr radius} {
        set best ""
        set best_offset Inf
        for {set j [expr {max(0, $row - $radius)}]} {$j <= min($rows - 1, $row + $radius)} {incr j} {
            for {set i [expr {max(0, $column - $radius)}]} {$i <= min($columns - 1, $column + $radius)} {incr i} {
                if {max(abs($i - $column), abs($j - $row)) != $radius} {
                    continue
                }
                set index [expr {$j * $columns + $i}]
                if {[lindex $lattice(blocked) $index]} {
                    continue
                }
                set offset [expr {abs($lattice(origin_x) + $i * $lattice(step) - $x) + abs($lattice(origin_y) + $j * $lattice(step) - $y)}]
                if {$offset < $best_offset} {
                    set best $index
                    set best_offset $offset
                }
            }
        }
        if {$best ne ""} {
            return [list $best $best_offset]
        }
    }
    return [list "" Inf]
}

# Path length from the nearest source to every free point, and the index of
# that source. A source is a lattice point with its start offset. A point is
# taken again whenever a shorter path reaches it, since the offsets differ.
proc lattice_paths {sources} {
    global lattice
    set count [expr {$lattice(columns) * $lattice(rows)}]
    set path [lrepeat $count Inf]
    set owner [lrepeat $count -1]
    set queue {}
    set label 0
    foreach source $sources {
        lassign $source index offset
        if {$index ne "" && $offset < [lindex $path $index]} {
            lset path $index $offset
            lset owner $index $label
            lappend queue $index
        }
        incr label
    }
    set step $lattice(step)
    set neighbours $lattice(neighbours)
    while {[llength $queue]} {
        set next {}
        foreach index $queue {
            set distance [expr {[lindex $path $index] + $step}]
            set source [lindex $owner $index]
            foreach neighbour [lindex $neighbours $index] {
                if {$distance < [lindex $path $neighbour]} {
                    lset path $neighbour $distance
                    lset owner $neighbour $source
                    lappend next $neighbour
                }
            }
        }
        set queue [lsort -unique -integer $next]
    }
    list $path $owner
}
