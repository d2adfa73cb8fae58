# Decap report of the route stage: every SRAM strap end must hold its decap
set report [lindex $argv 0]
set failures 0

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
        miss "$missed of $targets SRAM strap ends without decap"
        set reasons [dict create]
        foreach line $named {
            if {[regexp {unfilled: \S+ strap \d+ \w+, (.*)$} $line -> reason]} {
                dict incr reasons $reason
            }
        }
        dict for {reason count} $reasons {
            puts "DECAP MISS: $count unfilled, $reason"
        }
        foreach line [lrange $named 0 4] {
            puts "DECAP MISS: [string trim $line]"
        }
    }
    if {[llength $named] != $missed} {
        miss "[llength $named] strap ends named as unfilled, $missed counted"
    }
}

if {$failures} {
    puts "DECAP FAIL: $failures of the checks missed ($report)"
    exit 1
}
puts "DECAP PASS: $targets of $targets SRAM strap ends with decap ($report)"
