source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
open_stage $start_build/6_final.odb $func_sdc $timing_corners $stage_libs
set db [ord::get_db]
set block [ord::get_db_block]

# START CELLS
set start_cells {}
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# TIMING BEFORE THE EDITS
read_spef $start_build/6_final_SS.spef
read_budgets
report_corners "before ECO" $timing_corners

# EDIT LIST
# Written by the cone step: new cells, new nets, their pins' connections and the changed
# endpoints. A connection names a new net, an existing cell's output pin or an input port.
set new_cells {}
set new_nets {}
set connections {}
set endpoints {}
set copy_lists {}
set edits [open $build/cones.txt]
while {[gets $edits line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  switch -- [lindex $line 0] {
    cell     { lappend new_cells [lindex $line 1] [lindex $line 2] }
    net      { lappend new_nets [lindex $line 1] }
    connect  { lappend connections [lrange $line 1 end] }
    endpoint { lappend endpoints [lrange $line 1 end] }
    copies   { lappend copy_lists [lrange $line 1 end] }
    default  { error "eco: cannot read '$line' in cones.txt" }
  }
}
close $edits
puts "ECO: [expr {[llength $new_cells] / 2}] new cells, [llength $new_nets] new nets,\
  [llength $endpoints] changed endpoints"

# signal KIND NAME ?PIN?: the net that a connection of the edit list names
proc signal {kind name {pin ""}} {
  set block [ord::get_db_block]
  switch -- $kind {
    net {
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    clock {
      set net [[[$block findInst $name] findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $kind $name $pin"
  }
  return $net
}

# Fill goes out first: the decaps' obstructions would read as full tracks to the global
# router, and the new cells need room. Fill is placed again before the detailed route.
remove_fillers
global_route -start_incremental

# NEW CELLS AND NETS
# An added register is made as its scan twin, as every register of the top is.
foreach {name master} $new_cells {
  regsub {^DFFHQNx1_} $master SDFHx1_ master
  set library_master [$db findMaster $master]
  if {$library_master eq "NULL"} {
    error "eco: no master $master"
  }
  odb::dbInst_create $block $library_master $name
}
foreach name $new_nets {
  odb::dbNet_create $block $name
}
foreach connection $connections {
  lassign $connection cell pin kind name driver_pin
  [[$block findInst $cell] findITerm $pin] connect [signal $kind $name $driver_pin]
}

# CHANGED ENDPOINTS
# Each endpoint leaves its old net for the new cone. Old nets left without a load are where
# the dead gates start.
set touched {}
set orphans {}
foreach endpoint $endpoints {
  lassign $endpoint cell pin kind name driver_pin
  set iterm [[$block findInst $cell] findITerm $pin]
  set old [$iterm getNet]
  set new [signal $kind $name $driver_pin]
  $iterm disconnect
  $iterm connect $new
  dict set touched [$new getName] 1
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    lappend orphans $old
  }
}

# ADDED REGISTERS ON THE SCAN CHAINS
# An added register shares the clock leaf and the scan enable of the routed register that it
# feeds, and takes the place just ahead of it in its chain.
set added_registers {}
foreach connection $connections {
  lassign $connection cell pin kind name
  if {$kind ne "clock"} {
    continue
  }
  set flop [$block findInst $cell]
  set donor [$block findInst $name]
  set chain [[$donor findITerm SI] getNet]
  [$flop findITerm SE] connect [[$donor findITerm SE] getNet]
  [$flop findITerm SI] connect $chain
  [$donor findITerm SI] disconnect
  [$donor findITerm SI] connect [[$flop findITerm QN] getNet]
  foreach net [list $chain [[$donor findITerm SE] getNet] [[$flop findITerm QN] getNet]] {
    dict set touched [$net getName] 1
  }
  dict set added_registers $cell $donor
}
puts "ECO: [dict size $added_registers] registers added to the scan chains"
set listing [open $reports/eco_added_registers.txt w]
puts $listing [join [lsort [dict keys $added_registers]] \n]
close $listing

# DEAD GATES
# remove_dead_gates NETS SPARE: removes each gate none of whose outputs has a load, starting
# from the drivers of NETS, and looks at its inputs' nets in turn. Registers, clock gates, macros
# and blocks stay. With SPARE set, buffers stay too, and their output nets are returned: the
# leaves of a signal's buffer tree that fed removed gates can then feed the new gates near them.
set removed {}
proc remove_dead_gates {orphans spare} {
  global removed touched
  set spared {}
  while {[llength $orphans]} {
    set net [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[catch {$net getName}] || [llength [$net getBTerms]]} {
      continue
    }
    set driver NULL
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded || $driver eq "NULL"} {
      continue
    }
    set master [$driver getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
      continue
    }
    if {$spare && [regexp {^BUF} [$master getName]]} {
      lappend spared $net
      continue
    }
    set used 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm getIoType] eq "OUTPUT"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other getIoType] ne "OUTPUT"} {
            set used 1
          }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
          set used 1
        }
      } else {
        lappend inputs [$iterm getNet]
      }
    }
    if {$used} {
      continue
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
      dict unset touched [$output getName]
      odb::dbNet_destroy $output
    }
    foreach input $inputs {
      dict set touched [$input getName] 1
      lappend orphans $input
    }
  }
  return $spared
}

set spared [remove_dead_gates $orphans 1]
puts "ECO: [llength $removed] dead gates removed, [llength $spared] buffers kept for the new loads"

# Copies of each reused signal, by net name, with the cell that drives each copy.
set copies_of {}
set driver_of {}
foreach copy_list $copy_lists {
  set nets {}
  foreach reference [split [join $copy_list " "] "|"] {
    lassign [string trim $reference] kind name pin
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set net [signal $kind $name $pin]
    lappend nets [$net getName]
    dict set driver_of [$net getName] [$block findInst $name]
  }
  if {[llength $nets] > 1} {
    dict set copies_of [lindex $nets 0] [lrange $nets 1 end]
  }
}

# SPOTS OF THE NEW CELLS
# new_cell_spots NAMES: each new cell's spot, the centre of the pins that it talks to (the
# driver of each input, the loads of its output), refined over a few rounds where those are
# new cells too
proc new_cell_spots {names} {
  set block [ord::get_db_block]
  set peers {}
  foreach name $names {
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set output [expr {[$iterm getIoType] eq "OUTPUT"}]
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ([$other getIoType] eq "OUTPUT") != $output} {
          lappend pins $other
        }
      }
    }
    dict set peers $name $pins
  }
  set place {}
  for {set round 0} {$round < 4} {incr round} {
    foreach name $names {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [dict get $peers $name] {
        set other_name [[$other getInst] getName]
        if {[dict exists $peers $other_name]} {
          if {![dict exists $place $other_name]} {
            continue
          }
          lassign [dict get $place $other_name] x y
        } else {
          lassign [[$other getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count} {
        dict set place $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
  return $place
}

set new_names [dict keys $new_cells]

# new_spots: the new cells' spots, each added register beside the register that it feeds
proc new_spots {names} {
  global added_registers
  set place [new_cell_spots $names]
  dict for {name donor} $added_registers {
    dict set place $name [list [[$donor getBBox] xCenter] [[$donor getBBox] yCenter]]
  }
  return $place
}
set place [new_spots $new_names]

# NEAREST COPIES
# A signal that the routed top already buffers is taken from the copy whose driver lies
# nearest to the new pin, not from the root of its tree.
set moved_loads 0
set loads {}
foreach name $new_names {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend loads $name $iterm
    }
  }
}
foreach endpoint $endpoints {
  lassign $endpoint cell pin
  lappend loads $cell [[$block findInst $cell] findITerm $pin]
}
foreach {owner iterm} $loads {
  if {[dict exists $place $owner]} {
    lassign [dict get $place $owner] x y
  } else {
    lassign [[$block findInst $owner] getLocation] x y
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $copies_of [$net getName]]} {
    continue
  }
  set best $net
  set best_distance inf
  foreach candidate [concat [list [$net getName]] [dict get $copies_of [$net getName]]] {
    lassign [[dict get $driver_of $candidate] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    # A copy that already drives many loads counts as far away.
    if {[llength [[$block findNet $candidate] getITerms]] > $eco_copy_fanout} {
      set distance [expr {$distance + 1e9}]
    }
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$block findNet $candidate]
    }
  }
  if {$best ne $net} {
    $iterm disconnect
    $iterm connect $best
    dict set touched [$net getName] 1
    dict set touched [$best getName] 1
    incr moved_loads
  }
}
puts "ECO: $moved_loads new loads moved to a nearer copy of their signal"

# Kept buffers that took no new load go too, with what fed only them.
remove_dead_gates $spared 0
puts "ECO: [llength $removed] dead gates removed in all"
set listing [open $reports/eco_removed.txt w]
puts $listing [join [lsort $removed] \n]
close $listing

set place [new_spots $new_names]

foreach name $new_names {
  set inst [$block findInst $name]
  lassign [dict get $place $name] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# PLACEMENT
# place_new_cells: legal sites for the cells that the ECO added, every start cell held FIRM.
# Any start cell that a repair shifted goes back to its start place first; the count is printed
# and should be 0.
# restore_start_places: every start cell that a repair shifted goes back to its start place;
# the count is printed.
proc restore_start_places {} {
  global start_cells
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_cells $name]} {
      lassign [dict get $start_cells $name] x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
  }
  puts "ECO: $restored start cells put back where they started"
}

proc place_new_cells {} {
  global start_cells
  set locked {}
  restore_start_places
  foreach inst [[ord::get_db_block] getInsts] {
    set status [$inst getPlacementStatus]
    if {[dict exists $start_cells [$inst getName]] && $status ni {FIRM LOCKED FIXED COVER}} {
      $inst setPlacementStatus FIRM
      lappend locked $inst $status
    }
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement
}

place_new_cells

# WIRES OF CHANGED NETS
# New nets, nets that gained or lost a pin and the inputs of removed gates are routed again.
foreach name $new_nets {
  dict set touched $name 1
}
foreach {name master} $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$net ne "NULL"} {
    incr rerouted
  }
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
read_budgets
report_corners "ECO at global route" $timing_corners
unset_case_analysis [get_ports $scan_enable]
report_hold "ECO at global route, scan_en free" $timing_corners
set_case_analysis 0 [get_ports $scan_enable]

# START CELL SIZES
# keep_start_cells_in_place: a start cell that a repair made larger keeps its new size only
# where the larger cell fits beside the other start cells and blocks, inside its row, at its
# start place; otherwise, and for any start cell made smaller, its start size comes back. So
# no start cell moves: the ECO's own cells are legalized around them afterwards. Start cells
# that the resizing shifted go back to their start places first. Run with fill removed.
proc keep_start_cells_in_place {} {
  global start_masters
  restore_start_places
  set db [ord::get_db]
  set block [ord::get_db_block]
  set rows {}
  set blocks {}
  set resized {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend blocks $entry
    } elseif {[dict exists $start_masters $name]} {
      dict lappend rows [$box yMin] $entry
    }
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  set row_ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_ends [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set kept 0
  set restored 0
  foreach inst $resized {
    set start_master [$db findMaster [dict get $start_masters [$inst getName]]]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set fits [expr {[[$inst getMaster] getWidth] >= [$start_master getWidth] && [dict exists $row_ends $y0]}]
    if {$fits} {
      lassign [dict get $row_ends $y0] row_x0 row_x1
      set fits [expr {$x0 >= $row_x0 && $x1 <= $row_x1}]
    }
    # A cell of a guided group stays inside its region.
    if {$fits && [$inst getGroup] ne "NULL" && [[$inst getGroup] getRegion] ne "NULL"} {
      set inside 0
      foreach region_box [[[$inst getGroup] getRegion] getBoundaries] {
        if {$x0 >= [$region_box xMin] && $x1 <= [$region_box xMax] && $y0 >= [$region_box yMin] && $y1 <= [$region_box yMax]} {
          set inside 1
        }
      }
      set fits $inside
    }
    foreach other [concat [dict get $rows $y0] $blocks] {
      if {!$fits} {
        break
      }
      lassign $other ox0 oy0 ox1 oy1 other_inst
      if {$other_inst ne $inst && $ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
        set fits 0
      }
    }
    if {$fits} {
      incr kept
    } else {
      $inst swapMaster $start_master
      incr restored
    }
  }
  puts "ECO: $kept start cells keep a larger size in place, $restored get their start size back"
}

# REPAIR OF THE NEW LOGIC
# repair_eco_timing EXTRACTED: the repairs of one round. The new cones come from synthesis at its
# smallest sizes, and some reach far. First start cells are held, and so are the nets that the
# ECO did not touch, so the repairs size and buffer only the ECO's own cells and the nets that
# they drive or load. Then start cells on late paths may take the other threshold. On
# extracted wires they may also take a larger size, which keep_start_cells_in_place keeps only
# where it fits at the start place (left free to resize, the repairs shifted 1,753 start cells
# in run eco-01), and the ECO's own cells are repaired once more around the sizes that came
# back. On the global routes' estimates the whole top reads slower than it is, and resizing
# there took 11,208 start cells. No repair moves a cell or takes one out. With EXTRACTED set,
# slew and load are repaired first. That is done only on extracted wires, since on
# the global routes' estimates it strung buffers along the result index's nets that cost the
# new cones about 100 ps.
proc repair_eco_timing {extracted} {
  global eco_prefix held_nets eco_setup_margin hold_margin scan_enable
  set_dont_touch [get_cells -filter "name !~ ${eco_prefix}*" *]
  set_dont_touch [get_nets $held_nets]
  if {$extracted} {
    repair_design
  }
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  unset_dont_touch [get_cells *]
  if {$extracted} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence size,vt_swap -skip_size_down
    keep_start_cells_in_place
    set_dont_touch [get_cells -filter "name !~ ${eco_prefix}*" *]
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
  } else {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap
    set_dont_touch [get_cells -filter "name !~ ${eco_prefix}*" *]
  }
  unset_case_analysis [get_ports $scan_enable]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin -skip_cell_moves
  set_case_analysis 0 [get_ports $scan_enable]
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets $held_nets]
}

# Settings of the router's own for these repairs, from the file that ECO_ROUTER_SETTINGS names
# (none where it is unset): at their defaults the repairs stopped on extracted wires with the
# ECO's worst endpoint 64 ps short, as further steps were rated to cost more area than the
# time that they gained (run eco-02).
if {[info exists ::env(ECO_ROUTER_SETTINGS)] && $::env(ECO_ROUTER_SETTINGS) ne ""} {
  source $::env(ECO_ROUTER_SETTINGS)
}

global_route -start_incremental
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend held_nets [$net getName]
  }
}
repair_eco_timing 0
place_new_cells
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "ECO repaired at global route" $timing_corners

# FILL AND DETAILED ROUTE
# route_filled NAME: fill, supply connections and the detailed route of the nets without
# wires, with reports NAME_drc.rpt and NAME_antennas.rpt
proc route_filled {name} {
  global fill_cells reports signal_top_layer
  filler_placement $fill_cells
  global_connect
  check_placement
  detailed_route -output_drc $reports/${name}_drc.rpt -bottom_routing_layer M2 -top_routing_layer $signal_top_layer \
    -verbose 1
  check_antennas -report_file $reports/${name}_antennas.rpt
}

# extract_and_read NAME: extraction into NAME.spef, read back with the functional constraints
proc extract_and_read {name} {
  global build rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
  read_budgets
}

route_filled 5_route
save_stage $build 5_edit

# TIMING ON EXTRACTED WIRES
# The list of write clock buffers is written anew in every run, empty if none is added.
close [open $reports/eco_clock_cells.txt w]
extract_and_read 5_edit
report_corners "ECO routed" $timing_corners

# same_pins MASTER MASTER: whether two masters have one outline and every pin's shapes alike
proc same_pins {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach pair [list $mterm $other] {
      set boxes {}
      foreach mpin [$pair getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes [lsort $boxes]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} {
      return 0
    }
  }
  return 1
}

# WRITE CLOCK DELAY
# delay_bank_write_clocks: a context bank whose write enable misses setup on the extracted
# wires takes its write clock through one more buffer, placed at its write clock pin; its read
# clock stays on its own SRAM clock buffer. The enable's lookup follows the result index,
# which reaches calendar 1 last, and the bank's write pins had 47 ps or more of hold slack at
# FF there (run eco-03); two buffers took 46 ps of it at FF and left the write data 0.7 ps.
# The buffers are clock cells, so the repairs hold them like start cells, and the frozen table
# names each one and each bank whose write clock it drives.
set wclk_buffer BUFx2_ASAP7_75t_L
proc delay_bank_write_clocks {} {
  global wclk_buffer reports
  set block [ord::get_db_block]
  set delayed 0
  set names {}
  foreach bank [get_cells u_calendar_*.u_recirc_*.u_macro] {
    set name [get_full_name $bank]
    set slack [get_property [get_pins $name/wen_in] slack_max]
    if {$slack >= 0} {
      continue
    }
    regexp {u_calendar_(\d+)\.u_recirc_(\d+)} $name -> calendar recirc
    set iterm [$block findITerm $name/wclk]
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [insert_buffer -buffer_cell $wclk_buffer -load_pins [get_pins $name/wclk] -location $location \
      -buffer_name wclk_delay_${calendar}_${recirc} -net_name wclk_delay_${calendar}_${recirc}]
    lappend names [get_full_name $buffer] $name
    puts [format "ECO: write clock of %s delayed (write enable slack %.1f ps)" $name $slack]
    incr delayed
  }
  puts "ECO: $delayed context bank write clocks delayed"
  set listing [open $reports/eco_clock_cells.txt w]
  puts $listing [join [lsort $names] \n]
  close $listing
}

# REPAIR ON EXTRACTED WIRES
# As on global routes, with slew and load repaired too. Nets of new and resized cells lose
# their wires and are routed again; a threshold swap keeps them.
set setup_slack [worst_slack -max]
unset_case_analysis [get_ports $scan_enable]
set hold_slack [worst_slack -min]
set_case_analysis 0 [get_ports $scan_enable]
puts [format "ECO: routed worst setup slack %.1f ps, worst hold slack %.1f ps with scan_en free" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  delay_bank_write_clocks
  repair_eco_timing 1
  place_new_cells

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    # A threshold swap in place keeps every pin where it was, and the wires with it.
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation]
        && [same_pins [$db findMaster [lindex [dict get $before $name] 0]] [$inst getMaster]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: wires of [dict size $changed] nets of repaired cells removed"
  global_route -end_incremental
  route_filled 5_eco
}

save_stage $build 5_eco

# TIMING AFTER THE ECO
extract_and_read 5_eco
$stage_report $reports 5_eco
report_corners "after ECO" $timing_corners
unset_case_analysis [get_ports $scan_enable]
report_hold "after ECO, scan_en free" $timing_corners
