source [file dirname [info script]]/setup.tcl

open_netlist $build/1_synth.v $design $func_sdc $setup_corners $block_lefs $block_libs

# OUTLINE
# Four tile columns and their channels set the width. The south channel, two tile rows, the
# row channel and the band set the height.
set tile_master [[ord::get_db] findMaster hash_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set tile_pitch_x [snap [expr {$tile_width + $tile_channel}] $grid_x]
set tile_pitch_y [snap [expr {$tile_height + $tile_channel}] $grid_y]
set west_column [snap [expr {$edge_margin + $grid_x}] $grid_x]
set south_row [snap [expr {$south_channel + $grid_y}] $grid_y]
set north_row [expr {$south_row + $tile_pitch_y}]
set band_bottom [expr {$north_row + $tile_height}]

set die_width [snap [expr {$west_column + 3 * $tile_pitch_x + $tile_width + $west_column + $grid_x}] $grid_x]
set die_height [snap [expr {$band_bottom + $band_height + $grid_y}] $grid_y]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
kit_make_tracks
set_routing_layers -signal M2-$signal_top_layer -clock M2-$signal_top_layer

puts [format "die %.3f x %.3f um, tiles %.3f x %.3f um, channels %.3f and %.3f um, band from %.3f um" \
  $die_width $die_height $tile_width $tile_height [expr {$tile_pitch_x - $tile_width}] \
  [expr {$tile_pitch_y - $tile_height}] $band_bottom]

# TILES
# Tiles 0 to 3 form the north row and 4 to 7 the south row, west to east, all unturned.
set tiles [blocks_of hash_tile]
if {[llength $tiles] != 8} {
  error "floorplan: [llength $tiles] tiles, not 8"
}
foreach inst $tiles {
  if {![regexp {^u_tile_([0-7])$} [$inst getName] -> number]} {
    error "floorplan: tile [$inst getName] is not named u_tile_N"
  }
  set x [expr {$west_column + ($number % 4) * $tile_pitch_x}]
  set y [expr {$number < 4 ? $north_row : $south_row}]
  place_block $inst $x $y R0
}

# BUMP MAP
source $flow/bumps.tcl

# SRAMS
# Each stage's section of the band holds its six SRAMs as three pairs side by side. A pair is
# the parked macro mirrored (MY), so that its pins face east, a channel, and the recirculation
# macro unturned, with its pins facing west. Pair k holds bits 64k to 64k+63 of both banks.
# The SRAMs draw about 14 times a tile's power density in sign-off, and most of their drop is
# lateral current in the M8 and M9 mesh from the nearest bumps of each net. The row's centre
# line therefore lies midway between the two northmost bump rows, where every SRAM has bumps of
# both nets 25 um above and below it and draws from both rows. Along the north edge, under the
# northmost row, it drew from the rows south of it alone, 47 to 50 um away (run checks-12).
set section_width [expr {$die_width / 4}]
set sram_width 0.0
foreach master $sram_masters {
  set sram_width [expr {max($sram_width, [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getWidth]])}]
}
set pair_pitch [snap [expr {2 * $sram_width + $sram_channel + 2.16 + $grid_x}] $grid_x]     ;# room for the pin edge shifts below
set recirc_offset [snap [expr {$sram_width + $sram_channel}] $grid_x]
set sram_centre [expr {([bump_y [expr {$bump_rows - 2}]] + [bump_y [expr {$bump_rows - 1}]]) / 2}]
puts [format "SRAM row: centre line at %.3f um, between bump rows at %.3f and %.3f um" $sram_centre \
  [bump_y [expr {$bump_rows - 2}]] [bump_y [expr {$bump_rows - 1}]]]

# sram_y MASTER: the bottom edge that centres MASTER on the row's centre line, on the row grid
proc sram_y {master} {
  global sram_centre sram_grid
  set height [ord::dbu_to_microns [[[ord::get_db] findMaster $master] getHeight]]
  return [snap [expr {$sram_centre - $height / 2 + $sram_grid / 2}] $sram_grid]
}

set srams {}
foreach master $sram_masters {
  lappend srams {*}[blocks_of $master]
}
if {[llength $srams] != 24} {
  error "floorplan: [llength $srams] SRAMs, not 24"
}
# An SRAM's pin edge lies midway between two of the band's M5 straps, which stand every 1.08 um
# from the core's edge (see pdn.tcl). A strap 0.25 um from the pins of the unturned macros
# blocked their vias up from M4 and left 4,000 router violations there.
set strap_step 1.08
set strap_phase [expr {$core_margin + 1.02}]

# Unturned, a macro's pins lie on one M5 track at its edge, and the router stacked every pin's
# via on it, which left 3,800 violations at those edges. Moved by two thirds of the M5 pitch,
# the pins lie between tracks, as the mirrored macros' pins do.
set pin_track_offset 0.032

# pin_edge_shift EDGE: the step of the 0.432 um grid, up to one strap pitch, that takes EDGE um
# farthest from a strap centre
proc pin_edge_shift {edge} {
  global strap_step strap_phase grid_x
  set best_shift 0.0
  set best_clearance -1.0
  for {set step 0} {$step < 5} {incr step} {
    set shift [expr {$step * $grid_x}]
    set offset [expr {fmod($edge + $shift - $strap_phase, $strap_step)}]
    if {$offset < 0} {
      set offset [expr {$offset + $strap_step}]
    }
    set clearance [expr {min($offset, $strap_step - $offset)}]
    if {$clearance > $best_clearance + 1e-6} {
      set best_shift $shift
      set best_clearance $clearance
    }
  }
  return $best_shift
}

foreach inst $srams {
  if {![regexp {u_calendar_([0-3])[./]u_(parked|recirc)_([0-2])[./]u_macro$} [$inst getName] -> stage bank pair]} {
    error "floorplan: SRAM [$inst getName] is not in a calendar's bank"
  }
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set row_x [snap [expr {$stage * $section_width + ($section_width - 3 * $pair_pitch) / 2}] $grid_x]
  set x [expr {$row_x + $pair * $pair_pitch}]
  if {$bank eq "parked"} {
    place_block $inst [expr {$x + [pin_edge_shift [expr {$x + $width}]]}] [sram_y [[$inst getMaster] getName]] MY
  } else {
    set x [expr {$x + $recirc_offset}]
    place_block $inst [expr {$x + [pin_edge_shift $x] + $pin_track_offset}] [sram_y [[$inst getMaster] getName]] R0
  }
}

# SCAN FLOPS
puts "scan flops: [scan_swap $scan_enable]"

# RESERVATION AND CONFIGURATION
# The reservation unit and the configuration decoder stay in the upper middle of the band,
# between the SRAM rows of stages 1 and 2, where the control bits of all four ports meet. The
# crossbars' buses pass under them. Guides are drawn after the scan swap, which makes the flops anew.
set middle_width 50.0
set middle_x [expr {($die_width - $middle_width) / 2}]
set guided [guide_cells middle_band $middle_x [expr {$band_bottom + $reserve_lift}] \
  [expr {$middle_x + $middle_width}] [expr {$die_height - $core_margin}] {^u_(reserve|config)[./]}]
puts "middle of the band: cells and um2 of u_reserve and u_config: $guided"

# CHANNELS
# tile_channels Y0 Y1 INSET: boxes of the west and east margins and the three channels
# between the tile columns from Y0 to Y1 um, each narrowed by INSET um at both sides
proc tile_channels {y0 y1 inset} {
  global core_margin die_width west_column tile_pitch_x tile_width
  set edges [list $core_margin]
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$west_column + $column * $tile_pitch_x}]
    lappend edges $x [expr {$x + $tile_width}]
  }
  lappend edges [expr {$die_width - $core_margin}]
  set boxes {}
  foreach {west east} $edges {
    lappend boxes [list [expr {$west + $inset}] $y0 [expr {$east - $inset}] $y1]
  }
  return $boxes
}

# Channels keep their tracks for wires between the band and the south row, the clock trunk
# and repair buffers. Soft blockages keep the global placer's logic out of them.
set channels [tile_channels $south_row $north_row 0.0]
lappend channels [list $core_margin $core_margin [expr {$die_width - $core_margin}] $south_row]
lappend channels [list $core_margin [expr {$south_row + $tile_height}] [expr {$die_width - $core_margin}] $north_row]
foreach box $channels {
  create_blockage -region $box -soft
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo -halo_width_y $block_halo

# NORTH CHANNELS
# Repair buffers in the three channels between the north tiles pull the south row's wires off
# M7 over the tiles and into those channels, which then overflow. Their rows are removed, taps
# and end caps with them, so those buffers stand in the row channel or the band. The margins at
# the die's edges keep their rows for the clock trunk.
set block [ord::get_db_block]
set removed_rows 0
foreach box [lrange [tile_channels $north_row $band_bottom 0.0] 1 end-1] {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    if {[$bounds xMin] >= $x0 && [$bounds xMax] <= $x1 && [$bounds yMin] >= $y0 && [$bounds yMax] <= $y1} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMin] >= $x0 && [$bounds xMax] <= $x1 && [$bounds yMin] >= $y0 && [$bounds yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr removed_rows
    }
  }
}
puts "north channels: $removed_rows rows removed"

# POWER GRID
source $flow/pdn.tcl

# NORTH PINS
# Each stage's pins lie over its own section, responses on the outer side, then the key, and
# the control bits and tag on the side nearer the middle of the band.
for {set stage 0} {$stage < 4} {incr stage} {
  set responses [concat [port_bits s${stage}_rsp_data*] [port_bits s${stage}_rsp_tag*] \
    [port_bits s${stage}_rsp_context*] [port_bits s${stage}_rsp_miss] [port_bits s${stage}_rsp_valid] \
    [port_bits s${stage}_req_ready]]
  set controls [concat [port_bits s${stage}_req_tag*] [port_bits s${stage}_req_profile*] \
    [port_bits s${stage}_req_last] [port_bits s${stage}_req_kind*] [port_bits s${stage}_req_valid]]
  set ports [concat $responses [port_bits s${stage}_req_key*] $controls]
  if {$stage >= 2} {
    set ports [lreverse $ports]
  }
  set from [expr {$stage * $section_width + 1.0}]
  edge_pins north $pin_layer $ports $from [expr {$from + $section_width - 2.0}]
}

# SOUTH PINS
# Clock and reset enter at the southwest corner. Each tile's scan ports lie under its column,
# and each of the top's own chains enters and leaves under the middle of its eighth of the die.
set used [dict create]
south_pin clk 3.0 used
south_pin rst_n 5.0 used
south_pin $scan_enable 7.0 used
foreach inst $tiles {
  regexp {^u_tile_([0-7])$} [$inst getName] -> number
  set x_tile [ord::dbu_to_microns [[$inst getBBox] xMin]]
  foreach direction {in out} {
    for {set chain 0} {$chain < 4} {incr chain} {
      set pin [$tile_master findMTerm "scan_${direction}\[$chain\]"]
      set x [expr {$x_tile + [ord::dbu_to_microns [[$pin getBBox] xCenter]]}]
      south_pin "scan_${direction}\[[expr {4 * $number + $chain}]\]" $x used
    }
  }
}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set x [expr {($chain + 0.5) * $die_width / $top_chains}]
  south_pin "scan_in\[[expr {$first_top_chain + $chain}]\]" [expr {$x - 1.0}] used
  south_pin "scan_out\[[expr {$first_top_chain + $chain}]\]" [expr {$x + 1.0}] used
}

save_stage $build 2_floorplan
report_top $reports 2_floorplan
