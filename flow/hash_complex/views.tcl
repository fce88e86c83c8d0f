source [file dirname [info script]]/setup.tcl
source $root/flow/lib/views/abstract.tcl

set views $build/views
file mkdir $views

# TIMING VIEW
# One corner a session, as for the tile. The tiles come in as their own view of the corner, and
# the SRAMs with their typical view, which is the only one the kit has. The views of both modes
# take the tile's views of both modes and leave scan_en free.
set corner $::env(VIEW_CORNER)
set modes [expr {[info exists ::env(VIEW_SET)] && $::env(VIEW_SET) eq "modes"}]
if {$modes} {
  set libs [list $tile_views/hash_tile_modes_$corner.lib]
} else {
  set libs [list $tile_views/hash_tile_$corner.lib]
}
foreach master $sram_masters {
  lappend libs $kit_lib_dir/$master.lib
}
if {$modes} {
  write_timing_view $corner [dict create $corner $libs] $scan_enable
  exit
}
write_timing_view $corner [dict create $corner $libs]

if {$corner ne "SS"} {
  exit
}

# PHYSICAL VIEW
# M1 to M8 are closed apart from the pin strips. M9 holds nothing but the VDD and VSS mesh, so it
# stays open and the mesh is given as supply pins for the bumps.
set pin_clearance 0.3                     ;# um, pin and 0.1 um, as in the tile
set pins [write_physical_view M8]

set supply [dict create VDD 0 VSS 0]
foreach pin $pins {
  lassign $pin name layer_name
  if {$name in {VDD VSS} && $layer_name eq "M9"} {
    dict incr supply $name
  }
}
dict for {net count} $supply {
  if {$count == 0} {
    error "views: no $net pin on M9 in $views/$design.lef"
  }
  puts "views: $count $net pin shapes on M9"
}
