# Run by openroad -gui with PICTURE_DEF and PICTURE_PNG in the environment.
set root [file normalize [file dirname [info script]]/../..]
source $root/flow/lib/kit.tcl

foreach file [kit_lef] {
  read_lef $file
}
foreach master {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $kit_platform/lef/$master.lef
}
read_lef $root/build/hash_tile/views/hash_tile.lef
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible true
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.12 $::env(PICTURE_PNG)
exit
