source [file normalize [file dirname [info script]]/../flow/lib/kit.tcl]

# Final layouts may hold SLVT cells, which the flow itself does not use.
set kit_vts {L R SL}
set sram_masters {fakeregfile_64x64 fakeregfile_128x64}
set supply_volts 0.70                      ;# V, nominal supply of the kit's typical Liberty

# check_fail MESSAGE: the check's FAIL line, then exit 1
proc check_fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

# open_level DATABASE EXTRA_LEFS EXTRA_LIBS: a level's .odb, or its .def with the kit's LEF, at the
# typical corner, with resistances on every supply layer from the source that RESISTANCE names
proc open_level {database extra_lefs extra_libs} {
  foreach file [concat [list $database] $extra_lefs $extra_libs] {
    if {![file readable $file]} {
      check_fail "cannot read $file"
    }
  }
  foreach file [concat [kit_liberty TT] $extra_libs] {
    read_liberty $file
  }
  if {[file extension $database] eq ".def"} {
    kit_read_lef $extra_lefs
    read_def $database
  } else {
    read_db $database
  }

  # RESISTANCE
  # The platform's values are per micron of a layer's minimum width, in the Liberty's units, so
  # the Liberty must be read first: without it the analysis took them as ohms and read microvolts.
  switch -- $::env(RESISTANCE) {
    platform {
      kit_set_rc
      # The platform gives M8 and M9 none, which stops the analysis (PSM-0021). They take M7's
      # 0.401 ohm per square, as the sign-off command does, at their 0.04 um minimum width.
      foreach layer {M8 M9} {
        set_layer_rc -layer $layer -resistance 0.010025
      }
    }
    database {
      # Only what the database holds: the technology LEF's RESISTANCE values in a DEF read with
      # the kit's LEF, and whatever the flow stored in an .odb.
      set tech [ord::get_db_tech]
      foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
        if {[[$tech findLayer $layer] getResistance] <= 0.0} {
          check_fail "the database holds no resistance for $layer"
        }
      }
    }
    default {
      check_fail "RESISTANCE is '$::env(RESISTANCE)', neither platform nor database"
    }
  }
}

# rail_voltage NET: the typical corner's supply for VDD, 0 for VSS
proc rail_voltage {net} {
  if {$net eq "VSS"} {
    return 0.0
  }
  return $::supply_volts
}

# read_power_table FILE: dict of instance name to watts. Names are kept without the escapes of
# brackets and dots, which the timer and the database write differently.
proc read_power_table {file} {
  if {![file readable $file]} {
    check_fail "cannot read $file"
  }
  set channel [open $file]
  if {[gets $channel] ne "instance\tpower_w"} {
    check_fail "$file has no power header"
  }
  set powers [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
      check_fail "cannot parse the power line '$line'"
    }
    dict set powers [lindex $fields 0] [lindex $fields 1]
  }
  close $channel
  if {[dict size $powers] == 0} {
    check_fail "$file holds no power"
  }
  return $powers
}

# physical_only MASTER: taps, fill and decap, which draw no power
proc physical_only {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# worst_by_instance FILE NET: dict of instance name to its worst drop in mV (a rise for VSS)
proc worst_by_instance {file net} {
  if {![file readable $file]} {
    check_fail "the analysis of $net wrote no $file"
  }
  set supply [rail_voltage $net]
  set channel [open $file]
  if {[gets $channel] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    check_fail "$file has no voltage header"
  }
  set worst [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields 5]
    if {[llength $fields] != 6 || ![string is double -strict $volts]} {
      check_fail "cannot parse the voltage line '$line'"
    }
    set drop [expr {1e3 * abs($volts - $supply)}]
    set name [lindex $fields 0]
    if {![dict exists $worst $name] || $drop > [dict get $worst $name]} {
      dict set worst $name $drop
    }
  }
  close $channel
  if {[dict size $worst] == 0} {
    check_fail "$file holds no voltages"
  }
  return $worst
}
