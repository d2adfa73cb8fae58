# Decap report of the route stage: every SRAM strap end must hold its decap
set report [lindex $argv 0]
set failures 0

# rows of signoff/pending by key
set listed_key decap_strap_ends
set missed 0
set pending [dict create]
if {[file readable signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $handle
}

proc miss {text} {
    incr ::failures
    puts "DECAP MISS: $text"
}

if {![file readable $report]} {
    miss "report $report is missing"
    exit 1
}
set handle [open $report]
set text [read $handle]
close $handle

# targets by kind
set kinds {}
foreach {line kind targets large small missed} [regexp -all -inline -line \
        {^(clock buffer|clock inverter|clock gate|SRAM strap)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)} $text] {
    dict set kinds $kind [list $targets $large $small $missed]
    if {$large + $small + $missed != $targets} {
        miss "$kind: $large + $small cells and $missed without room do not add up to $targets targets"
    }
}
foreach kind {"clock buffer" "clock inverter" "clock gate"} {
    if {[dict exists $kinds $kind]} {
        lassign [dict get $kinds $kind] targets large small missed
        puts [format "%-15s %5d of %5d targets with decap" $kind [expr {$large + $small}] $targets]
    } else {
        miss "no row for $kind targets"
    }
}

# strap ends, each unfilled one named with its reason
if {![dict exists $kinds "SRAM strap"]} {
    miss "no row for SRAM strap targets"
} else {
    lassign [dict get $kinds "SRAM strap"] targets large small missed
    set named [regexp -all -inline -line {^\s+unfilled: .*$} $text]
    if {$targets == 0} {
        miss "no SRAM strap ends among the targets"
    } elseif {$missed} {
        set reasons [dict create]
        foreach line $named {
            if {[regexp {unfilled: \S+ strap \d+ \w+, (.*)$} $line -> reason]} {
                dict incr reasons $reason
            }
        }

        # Ends beyond the core edge may stand listed in signoff/pending; any
        # other unfilled end fails.
        set listed 0
        if {[dict exists $reasons "beyond the core edge"] && [dict exists $pending $listed_key]} {
            set listed [dict get $reasons "beyond the core edge"]
            puts "LISTED: $listed of $targets SRAM strap ends beyond the core edge without decap (signoff/pending, $listed_key)"
            dict unset reasons "beyond the core edge"
        }
        if {$missed > $listed} {
            miss "[expr {$missed - $listed}] of $targets SRAM strap ends without decap"
            dict for {reason count} $reasons {
                puts "DECAP MISS: $count unfilled, $reason"
            }
            foreach line [lsearch -all -inline -not $named "*beyond the core edge"] {
                puts "DECAP MISS: [string trim $line]"
            }
        }
    } elseif {[dict exists $pending $listed_key]} {
        puts "LISTED MET: every strap end holds decap, so $listed_key can leave signoff/pending"
    }
    if {[llength $named] != $missed} {
        miss "[llength $named] strap ends named as unfilled, $missed counted"
    }
}

if {$failures} {
    puts "DECAP FAIL: $failures of the checks missed ($report)"
    exit 1
}
if {$missed} {
    puts "DECAP PASS: [expr {$targets - $missed}] of $targets SRAM strap ends with decap, the rest listed ($report)"
} else {
    puts "DECAP PASS: $targets of $targets SRAM strap ends with decap ($report)"
}
