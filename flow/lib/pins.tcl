# PINS

set pin_length 0.2                        ;# um, above the minimum area of M3 to M6

# free_tracks LAYER: positions (dbu) of the layer's tracks across the die that no supply wire on the layer covers
proc free_tracks {layer} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]

  # Keep a wide wire's spacing plus half a pin from every supply wire.
  set clearance [expr {[ord::microns_to_dbu 0.072] + [$tech_layer getWidth] / 2}]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
          continue
        }
        if {$vertical} {
          lappend blocked [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    set open 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $track
    }
  }
  return $free
}

# edge_pin EDGE LAYER PORT TRACK: one pin at a track position (dbu) on the north or south edge
proc edge_pin {edge layer port track} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set half [expr {$::pin_length / 2}]
  set x [ord::dbu_to_microns $track]
  if {$edge eq "north"} {
    set y [expr {[ord::dbu_to_microns [$die yMax]] - $half}]
  } else {
    set y [expr {[ord::dbu_to_microns [$die yMin]] + $half}]
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $::pin_length] -placed_status
}

# edge_pins EDGE LAYER PORTS FROM TO: PORTS in the given order, spread evenly over free tracks between FROM and TO um along the edge
proc edge_pins {edge layer ports from to} {
  set low [ord::microns_to_dbu $from]
  set high [ord::microns_to_dbu $to]
  set tracks {}
  foreach track [free_tracks $layer] {
    if {$track >= $low && $track <= $high} {
      lappend tracks $track
    }
  }
  set count [llength $ports]
  if {[llength $tracks] < 2 * $count} {
    error "edge_pins: [llength $tracks] free $layer tracks from $from to $to um for $count pins"
  }
  set step [expr {double([llength $tracks] - 1) / max($count - 1, 1)}]
  set index 0
  foreach port $ports {
    edge_pin $edge $layer $port [lindex $tracks [expr {round($index * $step)}]]
    incr index
  }
}

# nearest_track LAYER X: the free track (dbu) nearest to X um
proc nearest_track {layer x} {
  set target [ord::microns_to_dbu $x]
  set best {}
  foreach track [free_tracks $layer] {
    if {$best eq "" || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return $best
}

# port_bits PATTERN: bit names of the ports that match, buses in ascending bit order
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}
