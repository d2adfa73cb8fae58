# Timing ECO on the routed xhc_engine
source flow/settings.tcl

define_corners slow fast
foreach lib [kit_files timing_slow.txt] {
    read_liberty -corner slow $lib
}
foreach lib [kit_files timing_fast.txt] {
    read_liberty -corner fast $lib
}
read_db $route_dir/5_route.odb
check_liberty {slow fast}
file mkdir $eco_dir/reports
set reports $eco_dir/reports

set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Sign-off's own parasitics are taken where they are newer than the routed
# database and came from it, that is when the last ECO changed nothing.
# Else the flow extracts and scales them as sign-off does.
set parasitics "sign-off's parasitics"
if {[file exists $eco_dir/changed.txt] && [string trim [read [open $eco_dir/changed.txt]]] ne "0"} {
    set parasitics "own extraction"
}
foreach corner {slow fast} {
    set spef $signoff_dir/parasitics/[dict get $signoff_corners $corner].spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $route_dir/5_route.odb]} {
        set parasitics "own extraction"
    }
}
if {$parasitics eq "own extraction"} {
    read_extracted $eco_dir/eco.spef {slow fast}
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $signoff_dir/parasitics/[dict get $signoff_corners $corner].spef
    }
}

# violations left on the routed layout
proc worst {delay} {
    set worst Inf
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [utl::teeStringEnd]
set limit_misses [regexp -all -line {VIOLATED} $limits]
set setup_before [worst max]
set hold_before [worst min]

set summary [open $reports/summary.txt w]
puts $summary "timing from $parasitics"
puts $summary [format "before: worst setup %.3f ns, worst hold %.3f ns, %d limit misses" $setup_before $hold_before $limit_misses]

set changed [expr {$setup_before < 0 || $hold_before < 0 || $limit_misses}]
if {!$changed} {
    puts $summary "nothing to repair"
} else {
    # Only the filler cells go. remove_fillers would take the decap cells
    # too, which are of the same LEF class.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            odb::dbInst_destroy $inst
        }
    }

    # Unchanged cells are locked, so that only new and resized ones move.
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    if {$setup_before < 0} {
        repair_timing -setup -setup_margin 0
    }
    if {$hold_before < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    adopt_new_cells
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # The wires of every net at a new, resized or moved cell are routed anew.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    if {[check_antennas -report_file $reports/antennas.txt]} {
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        detailed_route -output_drc $reports/drc.rpt -verbose 1
    }
    filler_placement $fill_cells
    global_connect
    puts $summary "[dict size $touched] nets routed anew"

    read_extracted $eco_dir/eco.spef {slow fast}
    puts $summary [format "after: worst setup %.3f ns, worst hold %.3f ns" [worst max] [worst min]]
}
timing_summary $summary {slow fast}
close $summary
puts [read [open $reports/summary.txt]]

report_checks -path_delay max -group_path_count 3 -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $reports/hold_paths.txt

write_db $eco_dir/6_eco.odb
set handle [open $eco_dir/changed.txt w]
puts $handle $changed
close $handle
