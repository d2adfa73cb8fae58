# The flow's timing of the final layout beside sign-off's, one corner a session (CORNER)
source flow/settings.tcl

foreach name {CORNER SIGNOFF_OUT} {
    if {![info exists ::env($name)]} {
        puts "TIMING FAIL: environment variable $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
if {![dict exists $signoff_corners $corner]} {
    puts "TIMING FAIL: CORNER is $corner, not one of [dict keys $signoff_corners]"
    exit 1
}
set signoff_corner [dict get $signoff_corners $corner]
set spef $::env(SIGNOFF_OUT)/parasitics/$signoff_corner.spef
set signoff_report [expr {[info exists ::env(SIGNOFF_REPORT)] ? $::env(SIGNOFF_REPORT) : "$::env(SIGNOFF_OUT)/report.json"}]
set tolerance 0.005
foreach file [list $final_dir/$design.odb $spef $signoff_report] {
    if {![file readable $file]} {
        puts "TIMING FAIL: $file is missing"
        exit 1
    }
}

# final layout, the flow's Liberty and sign-off's parasitics
define_corners $corner
foreach lib [kit_files timing_$corner.txt] {
    read_liberty -corner $corner $lib
}
read_db $final_dir/$design.odb
check_liberty $corner
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# The constraints set port loads after the clocks, which a net's reduced model
# misses until the parasitics are read again.
read_spef -corner $corner $spef

# Worst slack by capture clock of one kind of check, as sign-off sorts them:
# setup and hold at register, latch and macro pins, output setup and output
# hold at the block's ports.
proc worst_by_clock {delay role} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        if {[string map {"latch " ""} [$end check_role]] ne $role} {
            continue
        }
        set clock [get_property $end endpoint_clock]
        set name [expr {$clock eq "" ? "no_clock" : [get_name $clock]}]
        set slack [get_property $end slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    return $worst
}

# sign-off's figures and the slack of its items, from report.json
set handle [open $signoff_report]
set report [read $handle]
close $handle

proc signoff_figure {name} {
    if {![regexp "\"$name\":\\s*(-?\[0-9.eE+-\]+)" $::report -> value]} {
        return ""
    }
    return $value
}

proc signoff_item {name} {
    if {![regexp "\"name\":\\s*\"$name\",\\s*\"status\":\\s*\"\[a-z\]+\",\\s*\"text\":\\s*\"(-?\[0-9.eE+-\]+) ns" $::report -> value]} {
        return ""
    }
    return $value
}

# At output ports the router's timer takes the reference register's early
# clock arrival for setup and its late arrival for hold, the reverse of
# sign-off's, so its output slack is lower by up to the spread of that
# register's arrival. There the flow may only be the more pessimistic.
set misses {}
set explained 0
proc compare {label flow signoff source one_sided} {
    if {$signoff eq ""} {
        lappend ::misses "$::signoff_report has no $source"
        return
    }
    set difference [expr {($flow - $signoff) * 1000.0}]
    set note ""
    if {$one_sided && $difference < -$::tolerance * 1000.0} {
        set note "  pessimistic at an output, explained"
        incr ::explained
    } elseif {abs($difference) > $::tolerance * 1000.0} {
        lappend ::misses [format "%s %s: the flow gives %.4f ns, sign-off %.4f ns, which differ by %.1f ps" \
            $::corner $label $flow $signoff $difference]
    }
    puts [format "%-6s %-22s %10.4f %14.4f %16.1f%s" $::corner $label $flow $signoff $difference $note]
}

puts [format "%-6s %-22s %10s %14s %16s" corner "check, clock" "flow (ns)" "sign-off (ns)" "difference (ps)"]
foreach {delay check} {max setup min hold} {
    set kinds {}
    foreach role [list $check "output $check"] {
        set worst [worst_by_clock $delay $role]
        foreach clock [lsort [dict keys $worst]] {
            puts [format "%-6s %-22s %10.4f" $corner "$role, $clock" [dict get $worst $clock]]
        }
        set least [tcl::mathfunc::min {*}[dict values $worst]]
        set item [string map {" " _} $role]/func/$signoff_corner
        compare "$role, all" $least [signoff_item $item] "item $item" [string match output* $role]
        dict set kinds $role $least
    }
    set least [tcl::mathfunc::min {*}[dict values $kinds]]
    set figure ${check}_slack_func_${signoff_corner}_ns
    compare "$check figure" $least [signoff_figure $figure] "figure $figure" [expr {$least == [dict get $kinds "output $check"]}]
}

foreach miss $misses {
    puts "TIMING MISS: $miss"
}
if {[llength $misses]} {
    puts "TIMING FAIL: [llength $misses] of the flow's figures differ from sign-off's by more than [expr {$tolerance * 1000}] ps"
    exit 1
}
puts "timing: the flow is within [expr {$tolerance * 1000}] ps of sign-off at the $corner corner, but for $explained pessimistic output figures"
