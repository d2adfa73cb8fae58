# Lists the kit's views for the flow: tclsh flow/kit/setup_kit.tcl OUT_DIR

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh setup_kit.tcl OUT_DIR"
  exit 2
}
set out_dir [lindex $argv 0]
source [file join [file dirname [info script]] kit_settings.tcl]

if {![info exists env(PDK_ROOT)] || $env(PDK_ROOT) eq ""} {
  puts stderr "kit: PDK_ROOT is not set"
  exit 1
}
set root [file join $env(PDK_ROOT) $kit]

proc need {path} {
  if {![file isfile $path]} {
    puts stderr "kit: missing $path"
    exit 1
  }
  return $path
}

# standard cells
set stdcell [file join $root $stdcell_dir]
set lefs [list [need $stdcell/lef/sg13g2_tech.lef] [need $stdcell/lef/sg13g2_stdcell.lef]]
set gds [list [need $stdcell/gds/sg13g2_stdcell.gds]]
foreach {corner names} $corners {
  set libs($corner) [list [need $stdcell/lib/sg13g2_stdcell_[lindex $names 0].lib]]
}

# standard cells as sign-off times them
set flow_home [expr {[info exists env(FLOW_HOME)] && $env(FLOW_HOME) ne "" ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
foreach {corner names} $corners {
  set timing($corner) [list [need [file join $flow_home $signoff_stdcell_dir sg13g2_stdcell_[lindex $names 0].lib]]]
}

# SRAM macros of the installed release, less the withdrawn shapes
set sram [file join $root $sram_dir]
set macros {}
foreach path [lsort [glob -nocomplain -directory $sram/lef *.lef]] {
  set name [file rootname [file tail $path]]
  set wanted 0
  foreach pattern $macro_patterns {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }
  if {$name in $withdrawn_macros} {
    puts "kit: $name left out, withdrawn by the SRAM release"
    continue
  }
  lappend macros $name
  lappend lefs $path
  lappend gds [need $sram/gds/$name.gds]
  need $sram/verilog/$name.v
  foreach {corner names} $corners {
    lappend libs($corner) [need $sram/lib/${name}_[lindex $names 1].lib]
    lappend timing($corner) $sram/lib/${name}_[lindex $names 1].lib
  }
}
if {![llength $macros]} {
  puts stderr "kit: no SRAM macro of the wanted shapes in $sram"
  exit 1
}

# Lists, one entry a line. A list whose content is unchanged keeps its date, since the layout
# stages depend on the date of macros.txt.
proc write_list {path items} {
  set text [join $items \n]\n
  if {[file exists $path]} {
    set channel [open $path]
    set old [read $channel]
    close $channel
    if {$old eq $text} {
      return
    }
  }
  set channel [open $path.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.new $path
}

file mkdir $out_dir
write_list $out_dir/macros.txt $macros
write_list $out_dir/lef.txt $lefs
write_list $out_dir/gds.txt $gds
write_list $out_dir/dont_use.txt $dont_use
foreach corner [dict keys $corners] {
  write_list $out_dir/lib_$corner.txt $libs($corner)
  write_list $out_dir/timing_$corner.txt $timing($corner)
}
puts "kit: [llength $macros] SRAM macros: [join $macros {, }]"
