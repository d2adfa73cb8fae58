# Spare cell groups, spread over the free standard-cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# spare cells by group
set spare_cells {}
foreach inst [$block getInsts] {
    if {[regexp $spare_pattern [string map {\\ ""} [$inst getName]] -> index]} {
        lappend spare_members($index) $inst
        lappend spare_cells $inst
    }
}
set spare_groups [lsort -integer [array names spare_members]]
if {![llength $spare_groups]} {
    error "no spare cells match $spare_pattern"
}

# keep-outs: macros with their halos, hard blockages and fences
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Spare cells join no group, so legal placement would push any that stand in
# a fence out of it. The bridge stages' fences are left out for that reason.
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# free lattice points
set step [expr {round($spare_lattice * $dbu)}]
set samples {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        set free 1
        foreach box $keep_outs {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend samples [list $x $y]
        }
    }
}
puts "spare cells: [llength $samples] free lattice points at $spare_lattice um"

proc nearest_sample {x y samples} {
    set best_distance Inf
    foreach sample $samples {
        lassign $sample sample_x sample_y
        set distance [expr {double($sample_x - $x) ** 2 + double($sample_y - $y) ** 2}]
        if {$distance < $best_distance} {
            set best $sample
            set best_distance $distance
        }
    }
    return $best
}

# Start from an even grid of columns and rows in the core's proportions, each
# point moved to the nearest free sample not yet taken.
set group_count [llength $spare_groups]
set core_width_dbu [expr {[$core xMax] - [$core xMin]}]
set core_height_dbu [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(sqrt($group_count * double($core_width_dbu) / $core_height_dbu)))}]
set grid_rows [expr {int(ceil($group_count / double($columns)))}]
set centres {}
set untaken $samples
for {set index 0} {$index < $group_count} {incr index} {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set in_row [expr {min($columns, $group_count - $row * $columns)}]
    set x [expr {[$core xMin] + ($column + 0.5) * $core_width_dbu / $in_row}]
    set y [expr {[$core yMin] + ($row + 0.5) * $core_height_dbu / $grid_rows}]
    set centre [nearest_sample $x $y $untaken]
    lappend centres $centre
    set untaken [lsearch -all -inline -not -exact $untaken $centre]
}

# k-means: each centre moves to the mean of the samples nearest to it, then
# back onto the nearest of those samples, so that it stays in free area
for {set round 0} {$round < $spare_rounds} {incr round} {
    array unset cluster
    foreach sample $samples {
        lassign $sample x y
        set best_distance Inf
        set index 0
        foreach centre $centres {
            lassign $centre centre_x centre_y
            set distance [expr {double($centre_x - $x) ** 2 + double($centre_y - $y) ** 2}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lappend cluster($best) $sample
    }
    set moved 0.0
    set next {}
    for {set index 0} {$index < $group_count} {incr index} {
        set centre [lindex $centres $index]
        if {[info exists cluster($index)]} {
            set sum_x 0.0
            set sum_y 0.0
            foreach sample $cluster($index) {
                lassign $sample x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set count [llength $cluster($index)]
            set new [nearest_sample [expr {$sum_x / $count}] [expr {$sum_y / $count}] $cluster($index)]
            set moved [expr {max($moved, hypot([lindex $new 0] - [lindex $centre 0], [lindex $new 1] - [lindex $centre 1]))}]
            set centre $new
        }
        lappend next $centre
    }
    set centres $next
    puts [format "spare cells: round %d, largest move %.1f um" [expr {$round + 1}] [expr {$moved / $dbu}]]
}

# Each group is set side by side on the row nearest its centre that holds the
# whole group, and detailed placement legalizes it later.
set rows [$block getRows]
foreach group $spare_groups centre $centres {
    lassign $centre x y
    set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_members($group)]
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set start [expr {$x - $width / 2}]
    set chosen ""
    set best_distance Inf
    foreach row $rows {
        set box [$row getBBox]
        if {$start < [$box xMin] || $start + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$distance < $best_distance} {
            set chosen $row
            set best_distance $distance
        }
    }
    if {$chosen eq ""} {
        error "no row holds spare group $group at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
    }
    set box [$chosen getBBox]
    set site_width [[$chosen getSite] getWidth]
    set place_x [expr {[$box xMin] + (($start - [$box xMin]) / $site_width) * $site_width}]
    foreach inst $cells {
        $inst setOrient [$chosen getOrient]
        $inst setLocation $place_x [$box yMin]
        $inst setPlacementStatus PLACED
        incr place_x [[$inst getMaster] getWidth]
    }
}

puts "spare cells: [llength $spare_cells] cells in $group_count groups"
