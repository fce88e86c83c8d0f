source [file dirname [info script]]/setup.tcl

# Each corner's timing view is written in a session of its own, since with several corners loaded
# every view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)

# The views leave out the port driving cells, which write_timing_model would count into every arc.
set source [open $func_sdc]
set view_sdc $views/$design.$corner.sdc
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target

open_stage $build/3_place.odb $view_sdc [list $corner]
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# PHYSICAL VIEW
# Every layer up to the tile's top layer is closed to the top's wires, routed or not yet.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set top_level [[[ord::get_db_tech] findLayer $signal_top_layer] getRoutingLevel]
  for {set level 1} {$level <= $top_level} {incr level} {
    set layer [[ord::get_db_tech] findRoutingLayer $level]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
