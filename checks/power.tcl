source [file normalize [file dirname [info script]]]/hierarchy.tcl

# SETTINGS
set check_name power
set corner $::env(CORNER)
set sdc $::env(SDC)
set activity_script $::env(ACTIVITY_SCRIPT)
set window_dir $::env(WINDOW_DIR)          ;# until_begin.vcd, until_end.vcd and window.txt
set scope $::env(SCOPE)
set reports $::env(REPORTS)
set power_table $::env(POWER_TABLE)
file mkdir $reports

set sram_mw $::env(SRAM_MW)                ;# mW each SRAM macro, or liberty
if {$sram_mw ne "liberty" && !([string is double -strict $sram_mw] && $sram_mw >= 0)} {
  check_fail "SRAM_MW is '$sram_mw', neither a power in mW nor liberty"
}

foreach file [list $sdc $activity_script $window_dir/until_begin.vcd $window_dir/until_end.vcd $window_dir/window.txt] {
  if {![file readable $file]} {
    check_fail "cannot read $file"
  }
}
source $activity_script

# NETLISTS, PARASITICS AND CONSTRAINTS
set tiles [open_hierarchy $corner $::env(TOP_NETLIST) $::env(TILE_NETLIST)]
read_hierarchy_parasitics $tiles $::env(TOP_SPEF) $::env(TILE_SPEFS)

# A placed level has no clock tree yet, and its bare clock nets would put slews of nanoseconds
# on every flop. Clocks then stay ideal, and the clock nets still count with their wires.
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] ? $::env(CLOCK_TREE) : 1}]
set ::clock_tree_built $clock_tree
read_sdc $sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# WORKLOAD
# The netlists are simulated from reset to the start and to the end of the steady window, and
# each cell's power in the window is the difference of the two energies over the window's time.
set cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set scene [lindex [sta::scenes] 0]
foreach part {begin end} {
  set seconds($part) [simulate_workload $window_dir/until_$part.vcd $scope]
  set energy($part) {}
  foreach cell $cells {
    lappend energy($part) [expr {[lindex [sta::instance_power $cell $scene] 3] * $seconds($part)}]
  }
}
set window [expr {$seconds(end) - $seconds(begin)}]
set channel [open $window_dir/window.txt]
lassign [read $channel] begin_ns end_ns
close $channel
if {abs($window * 1e9 - ($end_ns - $begin_ns)) > 0.01 * ($end_ns - $begin_ns)} {
  check_fail [format "the simulated window is %.1f ns, the bench's %.1f ns" [expr {$window * 1e9}] \
    [expr {$end_ns - $begin_ns}]]
}

# POWER BY GROUP
# Every leaf cell counts to its tile copy, to the SRAMs or to the top's own logic. The SRAMs
# count at SRAM_MW in place of their Liberty's power, unless it is liberty.
set sums [dict create]
set table [open $power_table w]
puts $table "instance\tpower_w"
set negative 0
set srams 0
foreach cell $cells early $energy(begin) late $energy(end) {
  set name [string map {\\ {}} [get_full_name $cell]]
  set power [expr {($late - $early) / $window}]
  if {[get_property $cell is_memory] || [get_property $cell ref_name] in $sram_masters} {
    set group srams
    if {$sram_mw ne "liberty"} {
      set power [expr {$sram_mw / 1e3}]
    }
    incr srams
  } else {
    set group [hierarchy_group $name]
  }
  if {$power < 0.0} {
    incr negative
    set power 0.0
  }
  dict set sums $group [expr {[dict exists $sums $group] ? [dict get $sums $group] + $power : $power}]
  dict incr counts $group
  puts $table "$name\t$power"
}
close $table
if {$srams != 24} {
  check_fail "$srams SRAM macros found, not 24"
}

set report [open $reports/power_$corner.rpt w]
puts $report [format "%-9s %7s %9s" group cells power_mw]
set total 0.0
foreach group [concat top $tiles srams] {
  if {![dict exists $sums $group]} {
    check_fail "no cells found in $group"
  }
  set power [dict get $sums $group]
  if {$power <= 0.0} {
    check_fail "no power in $group"
  }
  puts $report [format "%-9s %7d %9.3f" $group [dict get $counts $group] [expr {1e3 * $power}]]
  set total [expr {$total + $power}]
}
puts $report [format "%-9s %7s %9.3f" all "" [expr {1e3 * $total}]]
puts $report [format "window %.3f to %.3f ns of the workload, %s clocks, %d cells below zero taken as zero" \
  $begin_ns $end_ns [expr {$clock_tree ? "propagated" : "ideal"}] $negative]
puts $report [expr {$sram_mw eq "liberty" ? "SRAMs at their Liberty's power" : "SRAMs at $sram_mw mW each"}]
close $report

# RESULT
set channel [open $reports/power_$corner.rpt]
puts [read -nonewline $channel]
close $channel
puts [format "PASS power %s: %.1f mW in all, each instance's power in %s" $corner [expr {1e3 * $total}] $power_table]
