# ABSTRACT VIEWS

# write_timing_view CORNER ?LIBS? ?FREE?: the Liberty model of the final database at CORNER, with its
# extracted wires and its clock tree propagated; LIBS is a dict of corner to the Liberty files of
# macros and blocks. FREE lists input ports whose case value is taken off the functional
# constraints, and the view is then DESIGN_modes_CORNER.lib, with the checks of both modes.
proc write_timing_view {corner {libs {}} {free {}}} {
  global build views design func_sdc
  set name ${design}_$corner
  set view_sdc $views/$design.$corner.sdc
  if {[llength $free] > 0} {
    set name ${design}_modes_$corner
    set view_sdc $views/$design.modes.$corner.sdc
  }

  # The views leave out the port driving cells, which write_timing_model would count into every arc.
  set source [open $func_sdc]
  set target [open $view_sdc w]
  foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
      puts $target $line
    }
  }
  close $source
  if {[llength $free] > 0} {
    puts $target "unset_case_analysis \[get_ports {$free}\]"
  }
  close $target

  set ::clock_tree_built 1
  open_stage $build/6_final.odb $view_sdc [list $corner] $libs
  read_spef $build/6_final_$corner.spef
  write_timing_model -library_name $name $views/$name.lib
}

# write_physical_view CLOSED_LAYER: the LEF abstract of the loaded database, with every routing
# layer up to CLOSED_LAYER closed except strips of the pin layer along the north and south edges,
# where the level above reaches each pin on its own track. Metal in those strips that is not a
# pin's own stays closed. Returns the pins of the written view as {name layer x0 y0 x1 y1}.
proc write_physical_view {closed_layer} {
  global views design pin_layer pin_clearance
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set pin_tech_layer [$tech findLayer $pin_layer]
  set strip [ord::microns_to_dbu $pin_clearance]
  set south_edge [expr {[$die yMin] + $strip}]
  set north_edge [expr {[$die yMax] - $strip}]

  # Pin columns: the x span of each signal pin, by net
  set columns {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $pin_tech_layer} {
          dict lappend columns [[$bterm getNet] getId] [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  # Metal in the strips
  set kept 0
  foreach net [$block getNets] {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      set shape [odb::dbShape]
      while {[$iterator next $shape]} {
        if {[$shape getTechLayer] eq $pin_tech_layer} {
          lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $pin_tech_layer} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      if {$y0 >= $south_edge && $y1 <= $north_edge} {
        continue
      }
      set own 0
      if {[dict exists $columns [$net getId]]} {
        foreach column [dict get $columns [$net getId]] {
          if {$x0 >= [lindex $column 0] && $x1 <= [lindex $column 1]} {
            set own 1
          }
        }
      }
      if {!$own} {
        odb::dbObstruction_create $block $pin_tech_layer $x0 $y0 $x1 $y1
        incr kept
      }
    }
  }
  puts "abstract: $kept shapes of other nets closed in the pin strips"

  # Closed layers
  set top_level [[$tech findLayer $closed_layer] getRoutingLevel]
  for {set level 1} {$level <= $top_level} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {$layer eq $pin_tech_layer} {
      odb::dbObstruction_create $block $layer [$die xMin] $south_edge [$die xMax] $north_edge
    } else {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }

  # The abstract is written from the pins and these obstructions alone, so cells and wires leave
  # this session's copy of the design first.
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  foreach inst [$block getInsts] {
    odb::dbInst_destroy $inst
  }
  write_abstract_lef -bloat_factor 0 $views/$design.lef

  # Pins in the written view
  # Every signal pin must stay clear of the obstructions of its own layer. Supply pins may lie
  # under a closed layer, where the level above joins them from the layer over it.
  set file [open $views/$design.lef]
  set lines [split [read $file] \n]
  close $file
  set section ""
  set pins {}
  set obstructions {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set section pin
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      if {$section eq "pin"} {
        lappend pins [list $name $layer_name $x0 $y0 $x1 $y1]
      } elseif {$section eq "obs"} {
        lappend obstructions [list $layer_name $x0 $y0 $x1 $y1]
      }
    }
  }
  set covered {}
  set open_pins 0
  foreach pin $pins {
    lassign $pin name layer_name x0 y0 x1 y1
    if {$name in {VDD VSS}} {
      continue
    }
    incr open_pins
    foreach obstruction $obstructions {
      lassign $obstruction obstruction_layer ox0 oy0 ox1 oy1
      if {$obstruction_layer eq $layer_name && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend covered $name
        incr open_pins -1
        break
      }
    }
  }
  if {[llength $covered]} {
    error "abstract: [llength $covered] pins lie under an obstruction of their layer: [lrange $covered 0 9]"
  }
  puts "abstract: $open_pins signal pins clear of obstructions on their layers"
  return $pins
}
