# Scan twins of the registers; spare flops stay plain
set db [ord::get_db]
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
    error "no scan_en port"
}
set scan_net [$scan_port getNet]
if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_net
}

set flops {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock] && ![regexp $spare_pattern [string map {\\ ""} [$inst getName]]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set master [$inst getMaster]
    if {[$master findMTerm $scan_enable_pin] ne "NULL"} {
        continue
    }
    set twin_name [regsub [lindex $scan_twin 0] [$master getName] [lindex $scan_twin 1]]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "[$master getName] of [$inst getName] has no scan twin $twin_name"
    }
    foreach pin [list $scan_enable_pin $scan_data_pin] {
        if {[$twin findMTerm $pin] eq "NULL"} {
            error "$twin_name has no pin $pin"
        }
    }

    # The twin takes the register's name and every connection of it.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            if {[$twin findMTerm $pin] eq "NULL"} {
                error "$twin_name lacks pin $pin of [$master getName]"
            }
            lappend connections $pin $net
        }
    }
    $inst rename "${name}_plain"
    set twin_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$twin_inst findITerm $pin] connect $net
    }
    [$twin_inst findITerm $scan_enable_pin] connect $scan_net
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: $swapped registers swapped for their scan twins"
