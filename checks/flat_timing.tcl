source [file normalize [file dirname [info script]]]/hierarchy.tcl

# SETTINGS
set corner $::env(CORNER)
set mode $::env(MODE)
set check_name "flat timing $mode $corner"
set sdc $::env(SDC)
set reports $::env(REPORTS)
file mkdir $reports

set insertion_limit 650.0                  ;# ps, every flop
set skew_limit 120.0                       ;# ps, across the hierarchy
set tile_skew_limit 60.0                   ;# ps, inside one tile

if {$mode ni {func shift}} {
  check_fail "mode $mode is neither func nor shift"
}

# NETLISTS AND PARASITICS
set tiles [open_flat $corner $sdc]

# CONSTRAINTS
# Port budgets count from the mean arrival of the built tree, as in sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 1 > $reports/setup_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
  -digits 1 > $reports/hold_${mode}_$corner.rpt

# CHAIN HOPS
# In shift mode the scan paths end on the flops' SI pins. Their worst slack is given apart, since
# functional paths through D set the mode's worst figures.
if {$mode eq "shift"} {
  set scan_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
  if {[llength $scan_inputs] == 0} {
    check_fail "no scan flop SI pins found"
  }
  set hops {}
  foreach side {max min} {
    set paths [find_timing_paths -to $scan_inputs -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      check_fail "no $side path ends on a scan input"
    }
    dict set hops $side [get_property [lindex $paths 0] slack]
    report_checks -to $scan_inputs -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew capacitance fanout} -digits 1 > $reports/chain_${side}_$corner.rpt
  }
  puts [format "flat timing %s %s: chain hops %d, setup WNS %.1f ps, hold WNS %.1f ps" \
    $mode $corner [llength $scan_inputs] [dict get $hops max] [dict get $hops min]]
}

# CLOCK ARRIVAL AT EVERY FLOP
# A flop's insertion is the midpoint of its early and late arrival, so the 5% derates do not
# count as skew. Clock gates and SRAMs are no sinks of the tree.
set groups [dict create top {}]
foreach instance $tiles {
  dict set groups $instance {}
}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    lappend unclocked $name
    continue
  }
  dict lappend groups [hierarchy_group $name] [list [expr {($early + $late) / 2.0}] $name]
}
if {[llength $unclocked] > 0} {
  check_fail "[llength $unclocked] flops without a clock arrival, first [lindex $unclocked 0]"
}

set failures {}
set table [open $reports/clock_${mode}_$corner.rpt w]
puts $table [format "%-10s %7s %9s %9s %8s  %s" group flops min_ps max_ps skew_ps latest]
set all {}
dict for {group arrivals} $groups {
  if {[llength $arrivals] == 0} {
    check_fail "no flops found in $group"
  }
  set sorted [lsort -real -index 0 $arrivals]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set skew [expr {[lindex $last 0] - [lindex $first 0]}]
  puts $table [format "%-10s %7d %9.1f %9.1f %8.1f  %s" $group [llength $arrivals] [lindex $first 0] \
    [lindex $last 0] $skew [lindex $last 1]]
  if {$group ne "top" && $skew > $tile_skew_limit} {
    lappend failures [format "skew %.1f ps inside %s (limit %.0f)" $skew $group $tile_skew_limit]
  }
  lappend all $first $last
}
set sorted [lsort -real -index 0 $all]
set earliest [lindex $sorted 0]
set latest [lindex $sorted end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts $table [format "%-10s %7s %9.1f %9.1f %8.1f  %s" all "" [lindex $earliest 0] [lindex $latest 0] $skew \
  [lindex $latest 1]]
close $table

if {[lindex $latest 0] > $insertion_limit} {
  lappend failures [format "insertion %.1f ps at %s (limit %.0f)" [lindex $latest 0] [lindex $latest 1] $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps across the hierarchy (limit %.0f)" $skew $skew_limit]
}
if {$setup_wns < 0.0} {
  lappend failures [format "setup WNS %.1f ps" $setup_wns]
}
if {$hold_wns < 0.0} {
  lappend failures [format "hold WNS %.1f ps" $hold_wns]
}

# RESULT
set channel [open $reports/clock_${mode}_$corner.rpt]
puts [read -nonewline $channel]
close $channel
puts [format "flat timing %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "flat timing %s %s: insertion %.1f to %.1f ps, skew %.1f ps" \
  $mode $corner [lindex $earliest 0] [lindex $latest 0] $skew]
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "  $failure"
  }
  check_fail "[llength $failures] targets missed"
}
puts "PASS flat timing $mode $corner"
