# Metal-only fix on release 2.0: irq[i] takes IE and (IP or ERR)
source flow/settings.tcl

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
file mkdir $fix_dir/reports
set dbu [$block getDbUnitsPerMicron]

proc fail {text} {
    puts "FAIL: $text"
    exit 1
}

proc plain {name} {
    string map {\\ ""} $name
}

# the one register whose name matches a glob, as the RTL names it
proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    fail "[plain [$inst getName]] drives no net"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "net [plain [$net getName]] has no driving cell"
}

# A pin taken off its net, with the box of the pin and of the net's driver,
# so that the wire to the pin can be cut back later
proc cut_pin {iterm} {
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    set source [[driver $net] getBBox]
    lappend ::cut "[$net getName] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]\
        [$source xMin] [$source yMin] [$source xMax] [$source yMax]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# spare cells whose inputs are all still on a tie, by group and cell name
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return 0
            }
            set master [[[driver $net] getInst] getMaster]
            if {![string match sg13g2_tie* [$master getName]]} {
                return 0
            }
        }
    }
    return 1
}

# Spare pins that the held wires of release 2.0 shut in, as an earlier
# routing attempt found them
set unreachable {}
if {[file exists $fix_dir/unreachable.txt]} {
    set handle [open $fix_dir/unreachable.txt]
    set unreachable [split [string trim [read $handle]] \n]
    close $handle
}

array set spares {}
foreach inst [$block getInsts] {
    if {[plain [$inst getName]] in $unreachable} {
        continue
    }
    if {[regexp "${spare_pattern}u_spare\\.g_\[a-z0-9_\]+\\.u_(\[a-z0-9_\]+)$" [plain [$inst getName]] -> group cell]
        && ![string match *_tie $cell] && [is_free $inst]} {
        set spares($group,$cell) $inst
    }
}
puts "[array size spares] free spare cells, [llength $unreachable] passed over as unreachable"

# The new term takes two cells of one group: an o21ai on IP, ERR and IE with
# an inverter after it, or an or2 on IP and ERR with an and2 on IE after it.
# Each interrupter takes the pair whose wires to the three sources and to the
# irq register are shortest.
set forms {
    {oai inv_0 A1 A2 B1 A}
    {oai inv_1 A1 A2 B1 A}
    {or and A B B A}
}
set report [open $fix_dir/reports/spares_taken.txt w]
puts $report [format "%-12s %-40s %10s %10s %10s" interrupter cell x_um y_um wire_um]
set touched {}
set new_pins {}
set cut {}
set taken {}
foreach i {0 1 2 3} {
    set irq [register "u_reg_file.irq\\\[$i\\\]*"]
    set pending [register "u_reg_file.interrupt_pending\\\[$i\\\]*"]
    set enable [register "u_reg_file.interrupt_enable\\\[$i\\\]*"]
    set error [register "u_reg_file.interrupter_error\\\[$i\\\]*"]

    # the old term: one cell on IP and IE alone, driving the register's D
    set term_net [[$irq findITerm D] getNet]
    set term [[driver $term_net] getInst]
    set term_inputs {}
    foreach iterm [$term getITerms] {
        if {[$iterm isInputSignal]} {
            lappend term_inputs [$iterm getNet]
        }
    }
    if {[lsort $term_inputs] ne [lsort [list [output_net $pending] [output_net $enable]]]} {
        fail "the D input of [plain [$irq getName]] is not a term of IP and IE alone"
    }
    if {[llength [$term_net getITerms]] != 2} {
        fail "the old term of interrupter $i has other loads"
    }

    set best {}
    set groups [lsort -integer -unique [lmap key [array names spares] {lindex [split $key ,] 0}]]
    foreach group $groups {
        foreach form $forms {
            lassign $form first second
            if {![info exists spares($group,$first)] || ![info exists spares($group,$second)]} {
                continue
            }
            set gate $spares($group,$first)
            set invert $spares($group,$second)
            set wire [expr {[distance $gate $pending] + [distance $gate $error] + [distance $gate $enable]
                            + [distance $gate $invert] + [distance $invert $irq]}]
            if {$best eq "" || $wire < [lindex $best 0]} {
                set best [list $wire $group $form]
            }
        }
    }
    if {$best eq ""} {
        fail "no free spare group can form the term of interrupter $i"
    }
    lassign $best wire group form
    lassign $form first second pending_pin error_pin enable_pin inner_pin
    set gate $spares($group,$first)
    set invert $spares($group,$second)
    unset spares($group,$first) spares($group,$second)
    lappend taken "$group $first" "$group $second"

    # Spare cells are kept from repair by dont_touch, which also bars this
    # edit: it comes off for the edit and goes back on after it.
    foreach cell [list $gate $invert $irq] {
        $cell setDoNotTouch 0
    }

    # ties off, sources on
    [output_net $gate] setDoNotTouch 0
    set inputs [list $gate $pending_pin [output_net $pending] $gate $error_pin [output_net $error] \
        $invert $inner_pin [output_net $gate]]
    lappend inputs [expr {$first eq "oai" ? $gate : $invert}] $enable_pin [output_net $enable]
    foreach {cell pin net} $inputs {
        set iterm [$cell findITerm $pin]
        cut_pin $iterm
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        lappend touched $net
        lappend new_pins [list [$net getName] [$cell getName] $pin]
    }

    # the inverter drives D, and the old term is left open
    set d [$irq findITerm D]
    cut_pin $d
    $d disconnect
    set outer [output_net $invert]
    $outer setDoNotTouch 0
    $d connect $outer
    lappend touched $outer
    foreach cell [list $gate $invert] {
        $cell setDoNotTouch 1
    }

    foreach cell [list $gate $invert] {
        lassign [centre $cell] x y
        puts $report [format "%-12s %-40s %10.2f %10.2f %10.1f" irq\[$i\] [plain [$cell getName]] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$wire / double($dbu)}]]
    }
}
close $report
puts [read [open $fix_dir/reports/spares_taken.txt]]

set handle [open $fix_dir/touched.txt w]
foreach net [lsort -unique $touched] {
    puts $handle [$net getName]
}
close $handle
set handle [open $fix_dir/new_pins.txt w]
puts $handle [join $new_pins \n]
close $handle
set handle [open $fix_dir/cut.txt w]
puts $handle [join $cut \n]
close $handle
set handle [open $fix_dir/taken.txt w]
puts $handle [join $taken \n]
close $handle

write_def $fix_dir/edit.def
