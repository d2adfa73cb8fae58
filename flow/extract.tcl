# Parasitics of the final layout for the hand-off, nominal and at each corner
source flow/settings.tcl

# The layout's database holds the platform's via resistances, which place.tcl and the later stages set
# for their wire estimates and which are a tenth of the kit's. The DEF with the kit's LEFs has the kit's
# values, as sign-off extracts them.
foreach lef [kit_files lef.txt] {
    read_lef $lef
}
read_def $final_dir/$design.def

file mkdir $views_dir
extract_parasitics -ext_model_file $rcx_rules
write_spef $views_dir/$design.spef

# corner copies, with the capacitance scaled as sign-off scales it
set handle [open $views_dir/$design.spef]
set text [read $handle]
close $handle
foreach {corner scale} $rc_spread {
    set handle [open $views_dir/${design}_$corner.spef.new w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $handle
    file rename -force $views_dir/${design}_$corner.spef.new $views_dir/${design}_$corner.spef
}
