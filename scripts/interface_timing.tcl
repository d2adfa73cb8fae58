# Port slacks at one corner on the flat block (VIEW=block) or on its timing model (VIEW=model), in sta
foreach name {VIEW CORNER BUILD KIT SDC WORK} {
    if {![info exists ::env($name)]} {
        puts "MODEL FAIL: environment variable $name is not set"
        exit 1
    }
}
set view $::env(VIEW)
if {$view ni {block model}} {
    puts "MODEL FAIL: VIEW is $view, not block or model"
    exit 1
}
set corner $::env(CORNER)
set views_dir $::env(BUILD)/views
set work $::env(WORK)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$::env(BUILD)/final/xhc_engine.v"}]
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views_dir/xhc_engine_$corner.lib"}]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.05}]
set clocks {core_clk link_clk lite_clk}
file mkdir $work

proc kit_files {list_name} {
    set handle [open $::env(KIT)/$list_name]
    set files [lsearch -all -inline -not [split [string trim [read $handle]] \n] ""]
    close $handle
    return $files
}

# The corner libraries that sign-off times with come first, for the block's cells and the SDC's driving cell.
foreach lib [kit_files timing_$corner.txt] {
    read_liberty $lib
}

# flat block
if {$view eq "block"} {
    read_verilog $netlist
    link_design xhc_engine
    read_spef $views_dir/xhc_engine_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC)

    # The port delays count from the clock at a register near the mean arrival. OpenSTA takes that
    # register's late arrival for max paths and its early arrival for min paths.
    set handle [open $work/insertion_$corner.txt w]
    foreach clock $clocks {
        set reference [lindex [at_mean_arrival $clock] end]
        puts $handle [format "%s %.4f %.4f %s" $clock [get_property $reference arrival_max_rise] \
            [get_property $reference arrival_min_rise] [get_full_name $reference]]
    }
    close $handle
}

# model in a wrapper with the block's ports
if {$view eq "model"} {
    read_liberty $model

    # wrapper from the port declarations of the block's netlist
    set handle [open $netlist]
    set header [read $handle 1000000]
    close $handle
    set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $header]
    set names {}
    foreach declaration $declarations {
        lappend names [lindex [string trimright $declaration ";"] end]
    }
    set handle [open $work/wrapper_$corner.v w]
    puts $handle "module xhc_engine_wrapper ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "xhc_engine u_model ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $work/wrapper_$corner.v
    link_design xhc_engine_wrapper

    # insertion delays measured on the block at this corner
    foreach file [list $work/insertion_$corner.txt $work/block_$corner.txt] {
        if {![file readable $file]} {
            puts "MODEL FAIL: $file is missing, which the run with VIEW=block writes"
            exit 1
        }
    }
    set handle [open $work/insertion_$corner.txt]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line clock late early
        set insertion($clock,max) $late
        set insertion($clock,min) $early
    }
    close $handle

    # The model's arcs include the clock tree, so the block's port delays, which count from the clock
    # at its registers, are moved by the insertion delay to count from the clock pin. The derating
    # stays. The model's setup and hold arcs include it, but its clock-to-output arcs do not.
    set sdc_dir $work/sdc_$corner
    file mkdir $sdc_dir
    foreach file [glob [file dirname $::env(SDC)]/*.sdc] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        set text [regsub -all {\mat_mean_arrival\M} $text "at_model_clock"]
        set handle [open $sdc_dir/[file tail $file] w]
        puts -nonewline $handle $text
        close $handle
    }
    proc at_model_clock {clock} {
        list -clock $clock -model_insertion $clock
    }
    foreach {command sign} {set_input_delay 1 set_output_delay -1} {
        rename $command block_$command
        proc $command {args} [string map [list COMMAND block_$command SIGN $sign] {
            set at [lsearch -exact $args -model_insertion]
            if {$at < 0} {
                return [COMMAND {*}$args]
            }
            set clock [lindex $args $at+1]
            set args [lreplace $args $at $at+1]
            set delay [lindex $args end-1]
            set sides [lmap side {max min} {expr {"-$side" in $args ? $side : [continue]}}]
            if {![llength $sides]} {
                set sides {max min}
            }
            foreach side $sides {
                set moved [expr {$delay + SIGN * $::insertion($clock,$side)}]
                set words [lsearch -all -inline -not -regexp [lreplace $args end-1 end-1 $moved] {^-(max|min)$}]
                COMMAND -$side {*}$words
            }
        }]
    }
    read_sdc $sdc_dir/[file tail $::env(SDC)]

    # With ideal clocks OpenSTA takes the model's clock tree back out of its arcs.
    set_propagated_clock [all_clocks]
}

# Setup and hold slack of every port but the clocks. An input that drives nothing in the block has
# no path, and so has none.
proc slack_or_none {port side} {
    set slack [get_property $port slack_$side]
    set net [get_nets -quiet [get_full_name $port]]
    if {$slack eq "INF" || ($net ne "" && ![llength [get_pins -quiet -of_objects $net]])} {
        return none
    }
    return [format %.4f $slack]
}

set slacks {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $clocks} {
        dict set slacks $name [list [get_property $port direction] [slack_or_none $port max] [slack_or_none $port min]]
    }
}
set handle [open $work/${view}_$corner.txt w]
dict for {name figures} $slacks {
    puts $handle [list $name {*}$figures]
}
close $handle
if {$view eq "block"} {
    puts "block $corner: port slacks in $work/${view}_$corner.txt"
    exit 0
}

# model against block
set handle [open $work/block_$corner.txt]
set block {}
foreach line [split [string trim [read $handle]] \n] {
    dict set block [lindex $line 0] [lrange $line 1 end]
}
close $handle

# The reset inputs are bounded by set_max_delay -ignore_clock_latency, which a model with the clock
# tree inside its arcs can't follow, so they are reported but not compared. The test inputs are
# constant in functional mode.
set exempt {core_rst_n reset link_rst_n reset lite_rst_n reset test_mode constant scan_en constant}
set interfaces {m_axi m_axi_* s_axil s_axil_* usb0 usb0_* usb1 usb1_* bridge_w bridge_w_* bridge_e bridge_e_* irq irq*}
set worst {}
set misses 0
set compared 0
foreach name [lsort -dictionary [dict keys $block]] {
    if {![dict exists $slacks $name]} {
        puts "missing in the model: $name"
        incr misses
        continue
    }
    lassign [dict get $block $name] direction block_setup block_hold
    lassign [dict get $slacks $name] model_direction model_setup model_hold
    if {$model_direction ne $direction} {
        puts "$name: $direction in the block, $model_direction in the model"
        incr misses
    }
    set group other
    foreach {interface pattern} $interfaces {
        if {[string match $pattern $name]} {
            set group $interface
            break
        }
    }
    if {[dict exists $exempt $name]} {
        set group [dict get $exempt $name]
    }
    foreach check {setup hold} block_slack [list $block_setup $block_hold] model_slack [list $model_setup $model_hold] {
        set key [list $group $direction $check]
        foreach {view_name slack} [list block $block_slack model $model_slack] {
            if {$slack ne "none" && (![dict exists $worst $key $view_name] || $slack < [dict get $worst $key $view_name])} {
                dict set worst $key $view_name $slack
            }
        }
        if {[dict exists $exempt $name]} {
            continue
        }
        incr compared
        if {$block_slack eq "none" || $model_slack eq "none"} {
            if {$block_slack ne $model_slack} {
                puts "$name $check: block $block_slack, model $model_slack"
                incr misses
            }
        } elseif {abs($model_slack - $block_slack) > $tolerance} {
            puts [format "%s %s: block %.4f, model %.4f, %.4f ns apart" $name $check $block_slack $model_slack \
                [expr {$model_slack - $block_slack}]]
            incr misses
        }
    }
}
foreach name [dict keys $slacks] {
    if {![dict exists $block $name]} {
        puts "missing in the block: $name"
        incr misses
    }
}

# worst slack of each interface
puts [format "%-9s %-6s %-5s %8s %8s %8s" interface port check block model model-block]
foreach {interface pattern} [concat $interfaces other * reset *] {
    foreach direction {input output} {
        foreach check {setup hold} {
            set key [list $interface $direction $check]
            if {![dict exists $worst $key]} {
                continue
            }
            set figures [dict get $worst $key]
            set block_slack [expr {[dict exists $figures block] ? [dict get $figures block] : "none"}]
            set model_slack [expr {[dict exists $figures model] ? [dict get $figures model] : "none"}]
            set difference -
            if {"none" ni [list $block_slack $model_slack]} {
                set difference [format %.4f [expr {$model_slack - $block_slack}]]
                set block_slack [format %.4f $block_slack]
                set model_slack [format %.4f $model_slack]
            }
            puts [format "%-9s %-6s %-5s %8s %8s %8s" $interface $direction $check $block_slack $model_slack $difference]
        }
    }
}
if {$misses} {
    puts "MODEL FAIL $corner: $misses of $compared port slacks differ from the block by more than $tolerance ns"
    exit 1
}
puts "MODEL PASS $corner: $compared port slacks within $tolerance ns of the block ($model)"
