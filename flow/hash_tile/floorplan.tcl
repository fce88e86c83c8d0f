source [file dirname [info script]]/setup.tcl

open_netlist $build/1_synth.v $design $func_sdc $setup_corners

# SCAN FLOPS
set scan_count [scan_swap $scan_enable]

# OUTLINE
# The core holds the scan netlist's cells at the starting utilization, and is cut into whole
# rows and sites at the aspect ratio.
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach library [[ord::get_db] getLibs] {
  set site_object [$library findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set row_height [ord::dbu_to_microns [$site_object getHeight]]
set site_width [ord::dbu_to_microns [$site_object getWidth]]
set core_need [expr {$cell_area / $start_utilization}]
set core_rows [expr {int(ceil(sqrt($core_need / $aspect_ratio) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {int(ceil($core_need / $core_height / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
kit_make_tracks
set_routing_layers -signal M2-$signal_top_layer -clock M2-$signal_top_layer

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
source $flow/pdn.tcl

# NORTH PINS
# Requests and configuration take the west three quarters of the edge, responses the rest.
set request_pins [concat [port_bits req_*] [port_bits cfg_*]]
edge_pins north $pin_layer $request_pins 1.0 [expr {0.74 * $die_width}]
edge_pins north $pin_layer [port_bits rsp_*] [expr {0.76 * $die_width}] [expr {$die_width - 1.0}]

# SOUTH PINS
# Each scan chain covers a quarter of the tile from west to east, entering and leaving at its middle.
set centre [expr {$die_width / 2}]
edge_pin south $pin_layer clk [nearest_track $pin_layer $centre]
edge_pin south $pin_layer rst_n [nearest_track $pin_layer [expr {$centre - 2.0}]]
edge_pin south $pin_layer $scan_enable [nearest_track $pin_layer [expr {$centre + 2.0}]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set middle [expr {($chain + 0.5) * $die_width / $scan_chains}]
  edge_pin south $pin_layer "scan_in\[$chain\]" [nearest_track $pin_layer [expr {$middle - 1.0}]]
  edge_pin south $pin_layer "scan_out\[$chain\]" [nearest_track $pin_layer [expr {$middle + 1.0}]]
}

set outline [open $reports/2_floorplan_outline.rpt w]
puts $outline [format "scan flops          %d" $scan_count]
puts $outline [format "scan cell area      %.1f um2" $cell_area]
puts $outline [format "core needed         %.1f um2 at %.0f%%" $core_need [expr {100 * $start_utilization}]]
puts $outline [format "core                %d sites x %d rows = %.3f x %.3f um = %.1f um2" \
  $core_sites $core_rows $core_width $core_height [expr {$core_width * $core_height}]]
puts $outline [format "die                 %.3f x %.3f um" $die_width $die_height]
puts $outline [format "utilization         %.1f%% before taps" [expr {100 * $cell_area / ($core_width * $core_height)}]]
close $outline

save_stage $build 2_floorplan
report_stage $reports 2_floorplan
