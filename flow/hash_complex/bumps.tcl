# BUMP MAP
# VDD and VSS bumps alternate in both directions at a 50 um pitch, centred on the die, so
# that each net has a bump every 70.7 um along the diagonals. The floorplan places the SRAM
# row against this map and the power grid derives its mesh and feed points from it; both
# source this file once the die is set.
set bump_pitch 50.0
set bump_pad 16.0
set die [[ord::get_db_block] getDieArea]
set bump_columns [expr {round([ord::dbu_to_microns [$die dx]] / $bump_pitch)}]
set bump_rows [expr {round([ord::dbu_to_microns [$die dy]] / $bump_pitch)}]
set bump_x0 [expr {([ord::dbu_to_microns [$die dx]] - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {([ord::dbu_to_microns [$die dy]] - ($bump_rows - 1) * $bump_pitch) / 2}]

# bump_net COLUMN ROW: the net of a bump, VDD at the southwest corner
proc bump_net {column row} {
  expr {($column + $row) % 2 ? "VSS" : "VDD"}
}

# bump_x COLUMN, bump_y ROW: a bump's centre in um
proc bump_x {column} {
  expr {$::bump_x0 + $column * $::bump_pitch}
}
proc bump_y {row} {
  expr {$::bump_y0 + $row * $::bump_pitch}
}
