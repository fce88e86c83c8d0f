# DESIGN
set design hash_complex
set root [file normalize [file dirname [info script]]/../..]
set flow $root/flow/$design
set build $root/build/$design
set reports $build/reports
file mkdir $reports

foreach library {kit stage scan pins} {
  source $root/flow/lib/$library.tcl
}
source $flow/procs.tcl

# VIEWS
# The tiles come in as the tile flow's abstract and timing views.
set tile_views $root/build/hash_tile/views
set sram_masters {fakeregfile_64x64 fakeregfile_128x64}
set block_lefs [list $tile_views/hash_tile.lef]
set block_libs [dict create SS [list $tile_views/hash_tile_SS.lib] FF [list $tile_views/hash_tile_FF.lib]]
foreach master $sram_masters {
  lappend block_lefs $kit_platform/lef/$master.lef
  dict lappend block_libs SS $kit_lib_dir/$master.lib
  dict lappend block_libs FF $kit_lib_dir/$master.lib
}
foreach file [concat $block_lefs {*}[dict values $block_libs]] {
  if {![file exists $file]} {
    error "setup: view $file is missing"
  }
}

# CORNERS
set func_sdc $root/constraints/$design.func.sdc
set setup_corners {SS}

# FLOORPLAN
set site asap7sc7p5t
set grid_x 0.432                          ;# um, common step of the 0.054 site and the 0.048 M5 pitch
set grid_y 0.54                           ;# um, one pair of rows
set core_margin 1.08                      ;# um, four rows
set edge_margin 5.0                       ;# um, die edge to the outer tile columns
set tile_channel 12.0                     ;# um, largest channel between tiles
set south_channel 10.0                    ;# um, clock entry and trunk along the south edge
set band_height 150.0                     ;# um, stage band along the north edge
set sram_channel 10.0                     ;# um, between the two SRAMs of a pair
set reserve_lift 70.0                     ;# um, band's south edge to the reservation unit
set sram_grid 2.16                        ;# um, common step of the rows and the SRAMs' 0.048 M4 pins
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25                       ;# um, under the kit's 30
set block_halo 1.08                       ;# um, rows kept off tiles and SRAMs

# LAYERS
set signal_top_layer M7
set pin_layer M5                          ;# vertical, for pins on the north and south edges

# PLACEMENT
set place_density 0.35
set scan_enable scan_en
set first_top_chain 32
set top_chains 8

# STAGES AFTER THE TREE
set stage_libs $block_libs                 ;# timing views of macros and blocks
set stage_report report_top

# CLOCK TREE
set timing_corners {SS FF}                ;# setup repaired at SS, hold at both
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set hold_margin 10                        ;# ps
set eco_setup_margin 10                    ;# ps, setup slack that the ECO's repairs keep: with none,
                                          ;# the first ECO on the denser M7 grid ended at -0.1 ps,
                                          ;# and sign-off reads a few ps below the flow

# ROUTING
set groute_adjustment 0.25                ;# share of each layer's tracks held back, as the platform sets
set fill_cells {}                         ;# decaps and fillers of both thresholds
foreach vt $kit_vts {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${fill}_ASAP7_75t_$vt
  }
}
set rc_rules $kit_platform/rcx_patterns.rules
