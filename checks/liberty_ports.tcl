source [file normalize [file dirname [info script]]]/hierarchy.tcl

# SETTINGS
set side $::env(SIDE)
set check_name "top Liberty SS"
set sdc $::env(SDC)
set table $::env(TABLE)
set reports $::env(REPORTS)
set bound 5.0                              ;# ps, largest difference from flat timing at any port
file mkdir $reports

if {$side ni {flat model}} {
  check_fail "side $side is neither flat nor model"
}
if {![file readable $sdc]} {
  check_fail "cannot read $sdc"
}

# measure_ports: one row {port kind ps} for each signal port, with the port delays at zero and
# no clock uncertainty, so that the figures read as the Liberty's own. An input gets its setup
# and hold constraint, an output its late and early clock-to-output; a kind without a path gets
# none.
proc measure_ports {} {
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    check_fail "[llength $clocks] clocks in $::sdc, not one"
  }
  set clock [lindex $clocks 0]
  set period [get_property $clock period]
  set_propagated_clock $clock
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock [all_outputs]

  set rows {}
  foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    set object [get_ports $port]
    set setup none
    set hold none
    set slack [get_property $object slack_max]
    if {[has_path $slack]} {
      set setup [format %.2f [expr {$period - $slack}]]
    }
    set slack [get_property $object slack_min]
    if {[has_path $slack]} {
      set hold [format %.2f [expr {-$slack}]]
    }
    lappend rows [list $port setup $setup] [list $port hold $hold]
  }
  foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
    set object [get_ports $port]
    set late {}
    set early {}
    foreach edge {rise fall} {
      set arrival [get_property $object arrival_max_$edge]
      if {[has_path $arrival]} {
        lappend late $arrival
      }
      set arrival [get_property $object arrival_min_$edge]
      if {[has_path $arrival]} {
        lappend early $arrival
      }
    }
    set late [expr {[llength $late] ? [format %.2f [tcl::mathfunc::max {*}$late]] : "none"}]
    set early [expr {[llength $early] ? [format %.2f [tcl::mathfunc::min {*}$early]] : "none"}]
    lappend rows [list $port late $late] [list $port early $early]
  }
  return $rows
}

# has_path VALUE: whether the timer gave a time, which it does not for a port without a path
proc has_path {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# FLAT SIDE
# The top's and every tile's final netlist with their extracted wires, under the constraints the
# Liberty was written from.
if {$side eq "flat"} {
  set tiles [open_hierarchy SS $::env(TOP_NETLIST) $::env(TILE_NETLIST)]
  read_hierarchy_parasitics $tiles $::env(TOP_SPEF) $::env(TILE_SPEFS)
  set ::clock_tree_built 1
  read_sdc $sdc
  set rows [measure_ports]
  set file [open $table w]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
  puts "flat side: [llength $rows] rows in $table"
  exit
}

# MODEL SIDE
# The Liberty's cell alone, in a wrapper with the top's ports, under the same constraints. Its
# check arcs hold the block's derates and its delay arcs do not, so the SDC's global derates
# apply to the delay arcs here as they would in the chip.
set liberty $::env(LIBERTY)
foreach file [list $liberty $table $::env(TOP_NETLIST)] {
  if {![file readable $file]} {
    check_fail "cannot read $file"
  }
}

set declarations {}
set netlist [open $::env(TOP_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
if {[llength $declarations] == 0} {
  check_fail "no port declarations in $::env(TOP_NETLIST)"
}
set wrapper $reports/liberty_wrapper.v
set file [open $wrapper w]
puts $file "module liberty_wrapper ([join [lmap item $declarations {lindex $item 2}] {, }]);"
foreach item $declarations {
  lassign $item direction range name
  puts $file "  $direction $range $name;"
}
puts $file "  hash_complex u_model ([join [lmap item $declarations {format .%s(%s) [lindex $item 2] [lindex $item 2]}] {, }]);"
puts $file "endmodule"
close $file

read_liberty $liberty
read_verilog $wrapper
link_design liberty_wrapper

set ::clock_tree_built 1
read_sdc $sdc
set model [dict create]
foreach row [measure_ports] {
  dict set model [lrange $row 0 1] [lindex $row 2]
}

# COMPARISON
set flat [dict create]
set file [open $table]
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    check_fail "cannot parse the table line '$line'"
  }
  dict set flat [lrange $fields 0 1] [lindex $fields 2]
}
close $file

set failures {}
set unchecked {}
set compared {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  lassign $key port kind
  if {![dict exists $model $key]} {
    lappend failures "$port $kind: not in the Liberty's wrapper"
    continue
  }
  if {![dict exists $flat $key]} {
    lappend failures "$port $kind: not in flat timing"
    continue
  }
  set model_value [dict get $model $key]
  set flat_value [dict get $flat $key]
  if {$model_value eq "none" && $flat_value eq "none"} {
    lappend unchecked "$port $kind"
  } elseif {$model_value eq "none"} {
    lappend failures "$port $kind: no arc in the Liberty, $flat_value ps in flat timing"
  } elseif {$flat_value eq "none"} {
    lappend failures "$port $kind: $model_value ps in the Liberty, no path in flat timing"
  } else {
    set difference [format %.2f [expr {$model_value - $flat_value}]]
    lappend compared [list $port $kind $model_value $flat_value $difference]
    if {abs($difference) > $bound} {
      lappend failures [format "%s %s: Liberty %.2f ps, flat %.2f ps, difference %+.2f ps" \
        $port $kind $model_value $flat_value $difference]
    }
  }
}

# RESULT
set file [open $reports/ports.tsv w]
puts $file "port\tkind\tliberty_ps\tflat_ps\tdifference_ps"
foreach item $compared {
  puts $file [join $item \t]
}
close $file

puts [format "%-28s %-6s %11s %9s %11s" port kind liberty_ps flat_ps difference]
foreach kind {setup hold late early} {
  set rows [lmap item [lsearch -all -inline -index 1 $compared $kind] {concat $item [expr {abs([lindex $item 4])}]}]
  foreach item [lrange [lsort -real -decreasing -index 5 $rows] 0 4] {
    lassign $item port kind model_value flat_value difference
    puts [format "%-28s %-6s %11.2f %9.2f %+11.2f" $port $kind $model_value $flat_value $difference]
  }
  if {[llength $rows] == 0} {
    puts [format "%-28s %-6s %11s %9s %11s" - $kind - - -]
  }
}
puts "liberty check: [llength $compared] arcs compared, bound $bound ps"
puts "liberty check: [llength $unchecked] without a path on either side: [join [lrange $unchecked 0 9] {, }]"
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  check_fail "failing arcs: [llength $failures]"
}
puts "PASS $check_name: every port within $bound ps of flat timing"
