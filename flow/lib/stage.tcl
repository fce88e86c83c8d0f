# STAGES

# open_netlist NETLIST TOP SDC CORNERS ?LEFS? ?LIBS?: kit and extra LEF, Liberty of each corner, the netlist linked, constraints and wire values
proc open_netlist {netlist top sdc corners {lefs {}} {libs {}}} {
  kit_read_lef $lefs
  kit_read_liberty $corners $libs
  read_verilog $netlist
  link_design $top
  read_sdc $sdc
  kit_set_rc
  kit_dont_use
}

# open_stage DATABASE SDC CORNERS ?LIBS?: a saved stage with Liberty of each corner, constraints and wire values
proc open_stage {database sdc corners {libs {}}} {
  kit_read_liberty $corners $libs
  read_db $database
  read_sdc $sdc
  kit_set_rc
  kit_dont_use
}

# read_budgets: the functional constraints read again over the loaded parasitics. The port
# budgets count from the register whose clock arrival lies nearest the mean when they are read.
# Read before the wires' delay was known, they gave a stage input 8.5 ps more setup slack at the
# final stage than sign-off saw, and the repairs gave such inputs hold buffers they did not need.
proc read_budgets {} {
  global func_sdc
  read_sdc $func_sdc
}

# save_stage DIR NAME: NAME.odb and NAME.def in DIR
proc save_stage {dir name} {
  write_db $dir/$name.odb
  write_def $dir/$name.def
}

# report_stage DIR NAME ?COUNTS?: timing at the loaded corners and the counts of the proc COUNTS in DIR/NAME_*.rpt
proc report_stage {dir name {counts stage_counts}} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $dir/${name}_paths.rpt
  report_cell_usage -verbose > $dir/${name}_cells.rpt

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set summary [open $dir/${name}_summary.rpt w]
  puts $summary "stage        $name"
  puts $summary [format "die_um       %.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  puts $summary [format "core_um      %.3f x %.3f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  foreach line [$counts $block $core] {
    puts $summary $line
  }
  puts $summary [format "wns_ps       %.1f" [worst_slack -max]]
  puts $summary [format "tns_ps       %.1f" [total_negative_slack -max]]
  close $summary
  set summary [open $dir/${name}_summary.rpt]
  puts [read $summary]
  close $summary
}

# stage_counts BLOCK CORE: summary lines of cells, flops, area and utilization without fillers and decaps
proc stage_counts {block core} {
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0
  set area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
      incr flops
    }
  }
  return [list "cells        $cells" "flops        $flops" [format "area_um2     %.1f" $area] \
    [format "utilization  %.1f%%" [expr {100.0 * $area / $core_area}]]]
}

# report_corners LABEL CORNERS: worst setup slack, total negative slack and worst hold slack at each corner, one line each
proc report_corners {label corners} {
  foreach corner $corners {
    puts [format "%s %s: wns_ps %.1f tns_ps %.1f hold_ps %.1f" $label $corner [worst_slack -corner $corner -max] \
      [total_negative_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

# report_hold LABEL CORNERS: worst hold slack at each corner, one line each
proc report_hold {label corners} {
  foreach corner $corners {
    puts [format "%s %s: hold_ps %.1f" $label $corner [worst_slack -corner $corner -min]]
  }
}

# place_and_repair: the timing-driven placement of a level whose scan chains are stitched, its
# port buffers and design repair, setup repair, and the saved and reported 3_place stage
proc place_and_repair {} {
  global place_density scan_enable build reports stage_report
  global_placement -timing_driven -routability_driven -density $place_density

  # The functional constraints hold scan_en low, which leaves its net to every scan flop and
  # clock gate unbuffered. Free it while ports are buffered and its tree is built, then hold it
  # again.
  unset_case_analysis [get_ports $scan_enable]
  buffer_ports
  repair_design
  set_case_analysis 0 [get_ports $scan_enable]
  detailed_placement

  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
  check_placement

  estimate_parasitics -placement
  save_stage $build 3_place
  $stage_report $reports 3_place
}

# repair_tree: after a level's clock tree is built, the port budgets counted from the tree's
# mean arrival, setup and hold repair, the saved and reported 4_cts stage, and its insertion
# and skew
proc repair_tree {} {
  global func_sdc timing_corners scan_enable hold_margin build reports stage_report
  # The constraints count port delays from the mean clock arrival once the tree is marked built.
  set ::clock_tree_built 1
  estimate_parasitics -placement
  read_budgets
  report_corners "built tree" $timing_corners

  repair_timing -setup
  detailed_placement

  # Shift paths from QN to SI are hold paths at FF, and are timed only with scan_en free.
  unset_case_analysis [get_ports $scan_enable]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports $scan_enable]
  detailed_placement
  check_placement

  estimate_parasitics -placement
  save_stage $build 4_cts
  $stage_report $reports 4_cts
  report_corners "repaired tree" $timing_corners

  foreach corner $timing_corners {
    report_clock_latency -corner $corner
  }
  report_clock_skew -corner SS
  report_clock_skew -hold -corner FF
}
