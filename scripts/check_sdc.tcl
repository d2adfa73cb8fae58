# Hand-off constraints of xhc_engine read against its netlist with every object found (sta)
foreach name {BUILD KIT} {
    if {![info exists ::env($name)]} {
        puts "SDC FAIL: environment variable $name is not set"
        exit 1
    }
}
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$::env(BUILD)/views/xhc_engine.v"}]
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$::env(BUILD)/views/xhc_engine.sdc"}]
foreach file [list $netlist $sdc] {
    if {![file readable $file]} {
        puts "SDC FAIL: $file is missing"
        exit 1
    }
}

# The constraints were written in the typical corner's session and name its cells.
set handle [open $::env(KIT)/lib_typ.txt]
foreach lib [lsearch -all -inline -not [split [string trim [read $handle]] \n] ""] {
    read_liberty $lib
}
close $handle
read_verilog $netlist
link_design xhc_engine

# OpenSTA prints a warning for an object that a command does not find, and goes on.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
set misses 0
foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        incr misses
        if {$misses <= 20} {
            puts "SDC MISS: $line"
        }
    }
}
if {$failed} {
    puts "SDC MISS: $result"
    incr misses
}

# the block's three clocks
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {core_clk link_clk lite_clk}} {
    puts "SDC MISS: clocks $clocks"
    incr misses
}
if {$misses} {
    puts "SDC FAIL: $misses misses ($sdc)"
    exit 1
}
puts "SDC PASS: read against the netlist without a warning, clocks [join $clocks {, }] ($sdc)"
