# Hand-off views of xhc_engine. Each corner's timing model is written in a
# session of its own (CORNER set), the other views in one without CORNER.
# The parasitics come from flow/extract.tcl.
source flow/settings.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
file mkdir $views_dir
read_db $final_dir/$design.odb

# abstract, netlist and constraints
if {$corner eq ""} {
    foreach lib [kit_files timing_typ.txt] {
        read_liberty $lib
    }
    check_liberty typ
    set ::clock_tree_built 1
    read_sdc $sdc_file
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog $views_dir/$design.v
    write_sdc -map_hpins $views_dir/$design.sdc
    exit 0
}

# The model's constraints leave out the input drivers, which would count the
# driving cell into every arc of the model.
set model_sdc_dir $views_dir/sdc_$corner
file mkdir $model_sdc_dir
foreach file [glob [file dirname $sdc_file]/*.sdc] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set handle [open $model_sdc_dir/[file tail $file] w]
    puts -nonewline $handle [regsub -all -line {^\s*set_driving_cell\s.*$} $text "# input drivers left to the top"]
    close $handle
}

# timing model, on the libraries and parasitics that sign-off times with
define_corners $corner
foreach lib [kit_files timing_$corner.txt] {
    read_liberty -corner $corner $lib
}
check_liberty $corner
set spef $views_dir/${design}_$corner.spef
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $model_sdc_dir/[file tail $sdc_file]

# The SDC's port delays ask for arrivals, after which a net's reduced model
# misses the later set_load until the parasitics are read again.
read_spef -corner $corner $spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
