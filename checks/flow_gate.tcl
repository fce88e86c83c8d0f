source [file normalize [file dirname [info script]]/../flow/lib/kit.tcl]

# SETTINGS
# Final netlists may hold SLVT cells, which the flow itself does not use.
set kit_vts {L R SL}
set sram_masters {fakeregfile_64x64 fakeregfile_128x64}
set level $::env(LEVEL)
set gate_name [expr {[info exists ::env(GATE_NAME)] ? $::env(GATE_NAME) : $level}]  ;# ECO of a level: its own rows
set modes {func shift}
set gate_dir $::env(GATE_DIR)
file mkdir $gate_dir

# LAYOUT SESSION
proc layout_session {} {
  global level

  kit_read_lef
  if {$level eq "hash_complex"} {
    foreach master $::sram_masters {
      read_lef $::kit_platform/lef/$master.lef
    }
    read_lef $::env(TILE_VIEWS)/hash_tile.lef
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # PLACEMENT
  set report $::env(GATE_DIR)/placement.rpt
  file delete $report
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    puts "result placement fail [string trim $message] (see $report)"
  } else {
    puts "result placement pass legal"
  }

  # MACROS
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      set box [$inst getBBox]
      if {![$inst isPlaced]} {
        lappend faults "[$inst getName] not placed"
      } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "[$inst getName] outside the die"
      }
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      set b [$second getBBox]
      if {[string compare [$first getName] [$second getName]] < 0 && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  set covered 0
  if {[llength $macros] > 0} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set a [$inst getBBox]
      foreach macro $macros {
        set b [$macro getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
          incr covered
          break
        }
      }
    }
  }
  if {$covered > 0} {
    lappend faults "$covered cells over a macro"
  }
  if {[llength $faults] > 0} {
    puts "result macros fail [llength $faults] faults, first: [lindex $faults 0]"
  } else {
    puts "result macros pass [llength $macros] macros inside the die, none overlapped"
  }

  # SUPPLY PINS
  set open 0
  set first_open ""
  foreach inst [$block getInsts] {
    set kinds {}
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      lappend kinds $kind
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr open
        if {$first_open eq ""} {
          set first_open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {"POWER" ni $kinds || "GROUND" ni $kinds} {
      incr open
      if {$first_open eq ""} {
        set first_open "[$inst getName] ([[$inst getMaster] getName] has no supply pin pair)"
      }
    }
  }
  if {$open > 0} {
    puts "result supply fail $open supply pins off a supply net, first $first_open"
  } else {
    puts "result supply pass [llength [$block getInsts]] instances on VDD and VSS"
  }

  # SIGNAL ROUTING
  set routed 0
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  if {[llength $unrouted] > 0} {
    puts "result unrouted fail [llength $unrouted] unrouted, first [lindex $unrouted 0]"
  } else {
    puts "result unrouted pass $routed nets routed"
  }
}

# TIMING SESSION OF ONE MODE
proc timing_session {mode} {
  global level

  define_corners SS FF
  foreach corner {SS FF} {
    set files [kit_liberty $corner]
    if {$level eq "hash_complex"} {
      lappend files $::env(TILE_VIEWS)/hash_tile_$corner.lib
      foreach master $::sram_masters {
        lappend files $::kit_lib_dir/$master.lib
      }
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
  kit_read_lef
  if {$level eq "hash_complex"} {
    foreach master $::sram_masters {
      read_lef $::kit_platform/lef/$master.lef
    }
    read_lef $::env(TILE_VIEWS)/hash_tile.lef
  }
  read_def $::env(DEF)
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF_$corner)
  }

  # Every object query of the SDC is wrapped, so a query that finds nothing is printed. Queries
  # with a list of patterns where only some match leave the timer's "not found" warning, which
  # the gate reads from this session's log.
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::gate_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [::gate_COMMAND {*}$args]
      if {[llength $found] == 0} {
        puts "gate: nothing matches COMMAND $args"
      }
      return $found
    }]
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  puts "gate: sdc begin"
  read_sdc $::env([string toupper $mode]_SDC)
  puts "gate: sdc end"
  set_propagated_clock [all_clocks]

  # UNCONSTRAINED ENDPOINTS
  set unconstrained 0
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    incr unconstrained [expr {[llength $error] - 1}]
    foreach pin [lrange $error 1 end] {
      puts "gate: unconstrained $pin"
    }
  }
  if {$unconstrained > 0} {
    puts "result unconstrained-$mode fail $unconstrained unconstrained endpoints"
  } else {
    puts "result unconstrained-$mode pass none"
  }

  # SLACK
  set checks [list setup-$mode SS max hold-$mode-SS SS min hold-$mode-FF FF min]
  foreach {item corner side} $checks {
    set slack [worst_slack -$side -corner $corner]
    report_checks -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 -digits 1 \
      > $::env(GATE_DIR)/$item.rpt
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      puts "result $item fail no path timed"
    } elseif {$slack < 0} {
      set total [total_negative_slack -$side -corner $corner]
      puts [format "result %s fail WNS %.1f ps, TNS %.1f ps at %s" $item $slack $total $corner]
    } else {
      puts [format "result %s pass WNS %.1f ps at %s" $item $slack $corner]
    }
  }
}

if {[info exists ::env(GATE_PART)]} {
  if {$::env(GATE_PART) eq "layout"} {
    layout_session
  } else {
    timing_session $::env(GATE_PART)
  }
  exit 0
}

# GATE
# Each part runs in a session of its own: the modes cannot share one timer, and a crash then
# costs only its own items.
set results {}

proc record {item state text} {
  global results
  dict set results $item [list $state $text]
}

set inputs [dict create layout [list $::env(DEF)]]
set timing_inputs [list $::env(DEF) $::env(SPEF_SS) $::env(SPEF_FF)]
if {$level eq "hash_complex"} {
  foreach corner {SS FF} {
    lappend timing_inputs $::env(TILE_VIEWS)/hash_tile_$corner.lib
  }
  dict lappend inputs layout $::env(TILE_VIEWS)/hash_tile.lef
  lappend timing_inputs $::env(TILE_VIEWS)/hash_tile.lef
}
foreach mode $modes {
  dict set inputs $mode [concat $timing_inputs [list $::env([string toupper $mode]_SDC)]]
}
set part_items [dict create layout {placement macros supply unrouted}]
foreach mode $modes {
  dict set part_items $mode [list unconstrained-$mode unmatched-$mode setup-$mode hold-$mode-SS hold-$mode-FF]
}

dict for {part files} $inputs {
  set missing {}
  foreach file $files {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing] > 0} {
    foreach item [dict get $part_items $part] {
      record $item fail "missing [lindex $missing 0]"
    }
    continue
  }

  set log $gate_dir/$part.log
  set status 0
  if {[catch {exec env GATE_PART=$part $::env(OPENROAD) -no_init -no_splash -threads $::env(THREADS) -exit [info script] \
      >& $log} message options]} {
    set code [lindex [dict get $options -errorcode] 0]
    set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
  }
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel

  set in_sdc 0
  set sdc_read 0
  set empty {}
  set not_found {}
  foreach line $lines {
    if {[regexp {^result (\S+) (pass|fail) (.*)$} $line -> item state text]} {
      record $item $state $text
    } elseif {$line eq "gate: sdc begin"} {
      set in_sdc 1
    } elseif {$line eq "gate: sdc end"} {
      set in_sdc 0
      set sdc_read 1
    } elseif {$in_sdc && [regexp {^gate: nothing matches (.*)$} $line -> query]} {
      lappend empty $query
    } elseif {$in_sdc && [regexp {^\[WARNING STA-[0-9]+\] (.* not found\.)$} $line -> query]} {
      lappend not_found $query
    }
  }
  if {$part in $modes && $sdc_read} {
    if {[llength $empty] + [llength $not_found] > 0} {
      record unmatched-$part fail "[llength $empty] queries find nothing, [llength $not_found] names not found,\
        first: [lindex [concat $empty $not_found] 0]"
    } else {
      record unmatched-$part pass "every query of [file tail $::env([string toupper $part]_SDC)] matches"
    }
  }
  foreach item [dict get $part_items $part] {
    if {![dict exists $results $item]} {
      record $item fail "no result, session ended with status $status (see $log)"
    } elseif {$status != 0} {
      record $item fail "session ended with status $status (see $log)"
    }
  }
}

# ROUTER DRC
# The ECO writes its own report only when it routes again. A report older than the route's is
# left from an earlier run and does not count.
set route_report $::env(REPORTS)/5_route_drc.rpt
set eco_report $::env(REPORTS)/5_eco_drc.rpt
if {$::env(DRC_REPORT) ne ""} {
  set drc_report $::env(DRC_REPORT)
} elseif {[file exists $eco_report] && [file exists $route_report] && [file mtime $eco_report] >= [file mtime $route_report]} {
  set drc_report $eco_report
} else {
  set drc_report $route_report
}
dict set part_items drc drc
if {![file readable $drc_report]} {
  record drc fail "missing $drc_report"
} else {
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    record drc fail "cannot read [file tail $drc_report]: no violation entries in a report that is not empty"
  } elseif {$violations > 0} {
    record drc fail "$violations violations in [file tail $drc_report]"
  } else {
    record drc pass "0 violations in [file tail $drc_report]"
  }
}

# OPEN ITEMS
# Rows of signoff/pending with a colon in the key belong to the sign-off command, and rows of
# other levels or scripts are left alone.
set pending {}
if {[file readable $::env(PENDING)]} {
  set channel [open $::env(PENDING)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(flow-gate-\S+)\s*(.*)$} $line -> key reason] && [string first : $key] < 0
        && [string match "flow-gate-$gate_name-*" $key]} {
      dict set pending $key $reason
    }
  }
  close $channel
}

# VERDICT
set passed 0
set listed 0
set failed 0
set used {}
dict for {part names} $part_items {
  foreach item $names {
    set key flow-gate-$gate_name-$item
    lassign [dict get $results $item] state text
    set row ""
    dict for {pattern reason} $pending {
      if {[string match $pattern $key]} {
        set row $pattern
        break
      }
    }
    if {$state eq "pass"} {
      puts [format "PASS     %-42s %s" $key $text]
      incr passed
    } elseif {$row ne ""} {
      puts [format "PENDING  %-42s %s (pending: %s)" $key $text [dict get $pending $row]]
      dict set used $row 1
      incr listed
    } else {
      puts [format "FAIL     %-42s %s" $key $text]
      incr failed
    }
  }
}
foreach row [dict keys $pending] {
  if {![dict exists $used $row]} {
    puts "note: nothing fails under the pending row $row, so the row can be removed"
  }
}
puts "flow gate $gate_name: $passed passed, $listed pending, $failed failed"
exit [expr {$failed > 0}]
