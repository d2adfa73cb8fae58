# The placed design timed with the kit's own standard-cell Liberty (revision 0.1.4) at the slow corner
source flow/settings.tcl

define_corners slow fast
foreach lib [kit_files lib_slow.txt] {
    read_liberty -corner slow $lib
}
foreach lib [kit_files timing_fast.txt] {
    read_liberty -corner fast $lib
}
read_db $place_dir/3_place.odb
check_liberty {slow fast}
