# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP MAP
source [file dirname [info script]]/bumps.tcl

# MESH PATTERN
# M8 and M9 repeat every 6.25 um, eight times across a bump, so every bump sees the same straps.
# VDD straps lie 1.5 um before a bump's centre and VSS straps 1.625 um after it, which puts two
# straps of a bump's own net under its pad. The straps take the layers' widest wire, 2 um, which
# leaves 1.125 um between the nets against the 1 um that the kit asks beside wide wires; at
# 1.6 um the SRAM row along the north edge dropped 2.3 to 3.5% in sign-off (run top-05).
set mesh_width 2.0
set mesh_pitch 6.25
set vdd_offset -1.5
set vss_offset 1.625
set mesh_spacing [expr {$vss_offset - $vdd_offset - $mesh_width}]

# first_strap START BUMP PITCH OFFSET: offset from START um of the first VDD strap centre of the
# pattern that puts a VDD strap at OFFSET um from BUMP um
proc first_strap {start bump pitch offset} {
  set centre [expr {$bump + $offset}]
  return [format %.3f [expr {$centre - $start - floor(($centre - $start) / $pitch) * $pitch}]]
}

set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set m9_offset [first_strap $core_x $bump_x0 $mesh_pitch $vdd_offset]
set m8_offset [first_strap $core_y $bump_y0 $mesh_pitch $vdd_offset]

# M7 straps lie under every pair of the mesh, 6.25 um apart, and feed the tiles' M6 pins and the
# band's M6 straps from the M8 straps above them. At 12.5 um an SRAM, 8.4 um wide and drawing
# about 7 mW in sign-off's power, had one M7 strap of each net at most, and its current ran
# along the M6 straps to it (run top-05).
set m7_width 0.544
set m7_pitch $mesh_pitch
set m7_spacing [expr {$vss_offset - $vdd_offset - $m7_width}]
set m7_offset [first_strap $core_x $bump_x0 $m7_pitch $vdd_offset]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.96
# M6 strap centres lie 0.6 um past the 2.16 um grid of the SRAM row, so that no SRAM edge
# splits a strap and loses its vias.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.68
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays to the kit's cut spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# M5 straps cross the SRAMs' horizontal M4 supply pins and meet the band's M6 straps. With the
# row between two bump rows, the hookup from M7 to a parked SRAM's pins took 4.6 of its 11.4 mV
# at its Liberty's power, 2.2 mV of it along 0.12 um M5 straps and 0.9 mV in their V4 cuts
# (run top-09). The straps therefore take the kit's 0.312 um width. The offset places their
# centre lines 0.864 um plus multiples of 1.08 um from the macro's west edge, which leaves
# 0.71 um of M5 clear at a recirculation macro's pins and 0.86 um at a parked macro's.
set sram_m5_width 0.312
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing [expr {1.08 - $sram_m5_width}] -pitch 2.16 \
  -offset 0.864
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# TILE GRID
# The tiles bring their own grid up to M6 pins; the M7 straps drop onto them.
define_pdn_grid -name tile -macro -cells hash_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

# BUMP FILES
# One row a bump, and the feed points for sign-off: each own-net M9 strap under a bump's pad,
# at the pad's centre line and 5 um either side of it.
set bumps [open $build/bumps.csv w]
puts $bumps "bump,net,x_um,y_um"
set feeds [dict create VDD {} VSS {}]
set half_pad [expr {$bump_pad / 2}]
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set net [bump_net $column $row]
    set x [bump_x $column]
    set y [bump_y $row]
    puts $bumps [format "B%d_%d,%s,%.3f,%.3f" $column $row $net $x $y]
    set offset [expr {$net eq "VDD" ? $vdd_offset : $vss_offset}]
    for {set step -1} {$step <= 1} {incr step} {
      set strap [expr {$x + $offset + $step * $mesh_pitch}]
      if {abs($strap - $x) + $mesh_width / 2 > $half_pad} {
        continue
      }
      foreach lift {-5.0 0.0 5.0} {
        dict lappend feeds $net [format {["M9", %.3f, %.3f]} $strap [expr {$y + $lift}]]
      }
    }
  }
}
close $bumps

set sources [open $build/bump_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[[join [dict get $feeds $net] {, }]\]"
}
close $sources

# BUMP PHASE
# The tile pitch is no multiple of the bump pitch, so each tile meets the bumps at its own phase.
set phases [open $reports/bump_phase.rpt w]
puts $phases [format "%-9s %9s %9s %9s %9s %5s %5s" tile x_um y_um phase_x phase_y vdd vss]
foreach inst [blocks_of hash_tile] {
  set box [$inst getBBox]
  set x_min [ord::dbu_to_microns [$box xMin]]
  set y_min [ord::dbu_to_microns [$box yMin]]
  set x_max [ord::dbu_to_microns [$box xMax]]
  set y_max [ord::dbu_to_microns [$box yMax]]
  set counts [dict create VDD 0 VSS 0]
  for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
      set x [bump_x $column]
      set y [bump_y $row]
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        dict incr counts [bump_net $column $row]
      }
    }
  }
  set phase_x [expr {fmod($x_min - $bump_x0 + 10 * $bump_pitch, $bump_pitch)}]
  set phase_y [expr {fmod($y_min - $bump_y0 + 10 * $bump_pitch, $bump_pitch)}]
  puts $phases [format "%-9s %9.3f %9.3f %9.3f %9.3f %5d %5d" [$inst getName] $x_min $y_min \
    $phase_x $phase_y [dict get $counts VDD] [dict get $counts VSS]]
}
close $phases
