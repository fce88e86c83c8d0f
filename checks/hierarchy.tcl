source [file normalize [file dirname [info script]]/../flow/lib/kit.tcl]

# Final netlists may hold SLVT cells, which the flow itself does not use.
set kit_vts {L R SL}
set sram_masters {fakeregfile_64x64 fakeregfile_128x64}

# check_fail MESSAGE: the check's FAIL line, then exit 1
proc check_fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

# open_hierarchy CORNER TOP_NETLIST TILE_NETLIST: the top linked with the tile as a module for
# every copy, so each copy is timed through its own cells; returns the tile instances
proc open_hierarchy {corner top_netlist tile_netlist} {
  foreach file [list $top_netlist $tile_netlist] {
    if {![file readable $file]} {
      check_fail "cannot read $file"
    }
  }
  foreach file [kit_liberty $corner] {
    read_liberty $file
  }
  foreach master $::sram_masters {
    read_liberty $::kit_lib_dir/$master.lib
  }
  read_verilog $top_netlist
  read_verilog $tile_netlist
  link_design hash_complex

  set tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == hash_tile" *] {get_full_name $cell}]]
  if {[llength $tiles] != 8} {
    check_fail "[llength $tiles] instances of hash_tile in the top's netlist, not 8"
  }
  return $tiles
}

# read_hierarchy_parasitics TILES TOP_SPEF TILE_SPEFS: the top's SPEF, then one for each tile copy
# from the INSTANCE=FILE list; every loaded net must end up annotated
proc read_hierarchy_parasitics {tiles top_spef tile_spefs} {
  set copies [dict create]
  foreach item $tile_spefs {
    if {![regexp {^([^=]+)=(.+)$} $item -> instance file]} {
      check_fail "cannot parse the SPEF entry $item"
    }
    dict set copies $instance $file
  }
  foreach instance $tiles {
    if {![dict exists $copies $instance]} {
      check_fail "no SPEF given for $instance"
    }
  }
  dict for {instance file} $copies {
    if {$instance ni $tiles} {
      check_fail "SPEF given for $instance, which is no tile of the top"
    }
  }
  foreach file [concat [list $top_spef] [dict values $copies]] {
    if {![file readable $file]} {
      check_fail "cannot read $file"
    }
  }

  read_spef $top_spef
  foreach instance $tiles {
    read_spef -path $instance [dict get $copies $instance]
  }

  # A driver without parasitics counts only if its net has a load and is no constant. Placement
  # estimates leave out the nets of tie cells and of unused adder outputs.
  set unannotated {}
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      check_fail "cannot parse the annotation report line '$line'"
    }
    if {[get_property -quiet $pin direction] eq "output"
        && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated] > 0} {
    check_fail "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
  }
}

# hierarchy_group NAME: u_tile_N for a name inside a tile copy, else top
proc hierarchy_group {name} {
  if {[regexp {^(u_tile_[0-7])/} $name -> instance]} {
    return $instance
  }
  return top
}

# open_flat CORNER SDC: both levels' netlists and parasitics at CORNER, after checking the corner and SDC; returns the tile copies
proc open_flat {corner sdc} {
  if {$corner ni {SS FF}} {
    check_fail "corner $corner is neither SS nor FF"
  }
  if {![file readable $sdc]} {
    check_fail "cannot read $sdc"
  }
  set tiles [open_hierarchy $corner $::env(TOP_NETLIST) $::env(TILE_NETLIST)]
  read_hierarchy_parasitics $tiles $::env(TOP_SPEF) $::env(TILE_SPEFS)
  return $tiles
}
