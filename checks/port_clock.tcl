source [file normalize [file dirname [info script]]]/hierarchy.tcl

# SETTINGS
set corner $::env(CORNER)
set check_name "port clock $corner"
set sdc $::env(SDC)
set reports $::env(REPORTS)
file mkdir $reports

# NETLISTS, PARASITICS AND CONSTRAINTS
set tiles [open_flat $corner $sdc]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock gates and SRAMs are no sinks of the tree, as in the flat timing check.
set flop_clocks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
    dict set flop_clocks [get_full_name $cell] $pin
  }
}

# clock_pins CELLS: the clock pins of the flops among CELLS
proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $::flop_clocks $name]} {
      lappend pins [dict get $::flop_clocks $name]
    }
  }
  return $pins
}

# first_flops PORTS: clock pins of the flops whose data a path from PORTS reaches first
proc first_flops {ports} {
  set cells [get_cells -quiet -of_objects [get_fanout -from $ports -endpoints_only -flat]]
  return [clock_pins [lsort -unique $cells]]
}

# last_flops PORTS: clock pins of the flops that launch the paths into PORTS
proc last_flops {ports} {
  set cells [get_cells -quiet -of_objects [get_fanin -to $ports -startpoints_only -flat]]
  return [clock_pins [lsort -unique $cells]]
}

# ARRIVAL AT THE PORT REGISTERS
# A flop's insertion is the midpoint of its early and late arrival, as in the flat timing check.
# Early and late with the 5% derates are given as well.
set table [open $reports/port_clock_$corner.rpt w]
puts $table [format "%-6s %-6s %6s %9s %9s %9s %9s" stage side flops min_ps max_ps early_ps late_ps]
set all_middle [dict create]
for {set stage 0} {$stage < 4} {incr stage} {
  set inputs [get_ports "s${stage}_req_*" -filter "direction == input"]
  set outputs [get_ports "s${stage}_req_ready s${stage}_rsp_*"]
  foreach side {input output} ports [list $inputs $outputs] {
    if {[llength $ports] == 0} {
      check_fail "no $side ports of stage $stage"
    }
    set pins [expr {$side eq "input" ? [first_flops $ports] : [last_flops $ports]}]
    if {[llength $pins] == 0} {
      check_fail "no flops behind the $side ports of stage $stage"
    }
    set middle {}
    set earliest {}
    set latest {}
    foreach pin $pins {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        check_fail "no clock arrival at [get_full_name $pin]"
      }
      lappend middle [expr {($early + $late) / 2.0}]
      dict set all_middle [get_full_name $pin] [lindex $middle end]
      lappend earliest $early
      lappend latest $late
    }
    puts $table [format "%-6s %-6s %6d %9.1f %9.1f %9.1f %9.1f" s$stage $side [llength $pins] \
      [tcl::mathfunc::min {*}$middle] [tcl::mathfunc::max {*}$middle] \
      [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
  }
}
set arrivals [dict values $all_middle]
puts $table [format "%-13s %6d %9.1f %9.1f" all [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# The port delays of the SDC count from the mean arrival at every flop of the block.
puts $table [format "mean arrival at every flop %.1f ps" [mean_clock_arrival core_clk]]
close $table

# RESULT
set channel [open $reports/port_clock_$corner.rpt]
puts [read -nonewline $channel]
close $channel
puts [format "PASS port clock %s: %d port flops, %.1f to %.1f ps" $corner [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
