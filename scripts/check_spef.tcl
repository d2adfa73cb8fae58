# Parasitics of xhc_engine: every net with a driver and a load has its own in the SPEF (sta)
foreach name {BUILD KIT} {
    if {![info exists ::env($name)]} {
        puts "SPEF FAIL: environment variable $name is not set"
        exit 1
    }
}
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$::env(BUILD)/views/xhc_engine.v"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$::env(BUILD)/views/xhc_engine.spef"}]
foreach file [list $netlist $spef] {
    if {![file readable $file]} {
        puts "SPEF FAIL: $file is missing"
        exit 1
    }
}

set handle [open $::env(KIT)/lib_typ.txt]
foreach lib [lsearch -all -inline -not [split [string trim [read $handle]] \n] ""] {
    read_liberty $lib
}
close $handle
read_verilog $netlist
link_design xhc_engine

# what a command reports, which OpenSTA prints rather than returns
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $result
    }
    return $text
}

# A net of the SPEF that the netlist lacks is a warning of read_spef.
set misses 0
foreach line [split [captured {read_spef $spef}] \n] {
    if {[string match "Warning*" $line]} {
        puts "SPEF MISS: $line"
        incr misses
    }
}

# A driver without parasitics is exempt only where its net has no load: the unused outputs of the
# SRAMs and of cells whose outputs the design leaves open.
set exempt 0
foreach line [split [captured {report_parasitic_annotation -report_unannotated}] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    set loads {}
    if {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        foreach port_load [get_ports -quiet -filter "direction == output" [get_full_name $net]] {
            lappend loads $port_load
        }
    }
    if {![llength $loads]} {
        incr exempt
        continue
    }
    incr misses
    if {$misses <= 20} {
        puts "SPEF MISS: no parasitics for [get_full_name $net], driven by $name with [llength $loads] loads"
    }
}

set nets [llength [get_nets *]]
if {$misses} {
    puts "SPEF FAIL: $misses misses ($spef)"
    exit 1
}
puts "SPEF PASS: every net with a driver and a load of $nets nets has parasitics, $exempt drivers without a load exempt ($spef)"
