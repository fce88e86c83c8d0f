source [file normalize [file dirname [info script]]]/ir.tcl

# SETTINGS
set check_name "IR drop, top"
set database $::env(DATABASE)
set bumps $::env(BUMPS)
set power_table $::env(POWER_TABLE)
set tile_views $::env(TILE_VIEWS)
set out $::env(OUT)
file mkdir $out

set bump_pad 16.0                          ;# um, side of a bump's pad on M9

# DESIGN
set extra_lefs [list $tile_views/hash_tile.lef]
foreach master $sram_masters {
  lappend extra_lefs $kit_platform/lef/$master.lef
}
set extra_libs [list $tile_views/hash_tile_TT.lib]
foreach master $sram_masters {
  lappend extra_libs $kit_lib_dir/$master.lib
}
open_level $database $extra_lefs $extra_libs

# SOURCES
# FEED pads (the default): each bump feeds its own net through the M9 straps under its whole
# pad. FEED points: each net is fed at the points that the power-grid step writes for sign-off
# (FEED_POINTS, its bump_sources.toml), each a square of one mesh strap's width.
set feed [expr {[info exists ::env(FEED)] ? $::env(FEED) : "pads"}]
set point_size 2.0                         ;# um, width of an M9 mesh strap
set sources [dict create VDD {} VSS {}]
switch -- $feed {
  pads {
    if {![file readable $bumps]} {
      check_fail "cannot read $bumps"
    }
    set channel [open $bumps]
    if {[gets $channel] ne "bump,net,x_um,y_um"} {
      check_fail "$bumps has no bump header"
    }
    while {[gets $channel line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 4 || [lindex $fields 1] ni {VDD VSS}
          || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
        check_fail "cannot parse the bump line '$line'"
      }
      dict lappend sources [lindex $fields 1] [concat [lrange $fields 2 3] $bump_pad]
    }
    close $channel
  }
  points {
    set points_file $::env(FEED_POINTS)
    if {![file readable $points_file]} {
      check_fail "cannot read $points_file"
    }
    set channel [open $points_file]
    while {[gets $channel line] >= 0} {
      if {$line eq "\[power\]" || [string trim $line] eq ""} {
        continue
      }
      if {![regexp {^sources\.(VDD|VSS) = \[(.*)\]$} $line -> net list]} {
        check_fail "cannot parse the feed line '$line'"
      }
      foreach point [regexp -all -inline {\["M9", [^]]*\]} $list] {
        if {![regexp {^\["M9", (-?[0-9.]+), (-?[0-9.]+)\]$} $point -> x y]} {
          check_fail "cannot parse the feed point '$point'"
        }
        dict lappend sources $net [list $x $y $point_size]
      }
    }
    close $channel
  }
  default {
    check_fail "FEED is '$feed', neither pads nor points"
  }
}
foreach net {VDD VSS} {
  if {[llength [dict get $sources $net]] == 0} {
    check_fail "no $net source ($feed)"
  }
  set file [open $out/$net.vsrc w]
  foreach place [dict get $sources $net] {
    puts $file [format "%.3f, %.3f, %.1f, %.3f" {*}$place [rail_voltage $net]]
  }
  close $file
}
puts "IR drop, top: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS sources ($feed)"

# POWER
# The top's own cells, each tile copy and each SRAM take their power from the workload's table.
set powers [read_power_table $power_table]
set tile_power [dict create]
dict for {name power} $powers {
  if {[regexp {^(u_tile_[0-7])/} $name -> tile]} {
    dict set tile_power $tile [expr {[dict exists $tile_power $tile] ? [dict get $tile_power $tile] + $power : $power}]
  }
}
set missing {}
set total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[$master getName] eq "hash_tile"} {
    if {![dict exists $tile_power $name]} {
      check_fail "no power for the cells of $name in $power_table"
    }
    set power [dict get $tile_power $name]
  } elseif {[dict exists $powers $name]} {
    set power [dict get $powers $name]
  } elseif {[physical_only $master]} {
    continue
  } else {
    lappend missing $name
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set total [expr {$total + $power}]
}
if {[llength $missing] > 0} {
  check_fail "[llength $missing] cells without power in $power_table, first [lindex $missing 0]"
}
puts [format "IR drop, top: %.1f mW from the workload's table, %s resistance" [expr {1e3 * $total}] $::env(RESISTANCE)]

# ANALYSIS
# The drop of a tile copy is the worst at its own supply pins, that of the top's logic the worst
# at any other cell.
set drops [open $out/drops.tsv w]
puts $drops "level\tinstance\tnet\tdrop_mv"
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [rail_voltage $net]
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
  set worst [worst_by_instance $out/$net.voltage.csv $net]
  set own 0.0
  dict for {name drop} $worst {
    if {[regexp {^u_tile_[0-7]$} $name]} {
      puts $drops "top\t$name\t$net\t[format %.3f $drop]"
    } elseif {$drop > $own} {
      set own $drop
    }
  }
  puts $drops "top\ttop\t$net\t[format %.3f $own]"
}
close $drops

set die [[ord::get_db_block] getDieArea]
set file [open $out/die.txt w]
puts $file [format "%.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
close $file

# OUTLINE OF EACH TILE COPY
set file [open $out/tiles.tsv w]
puts $file "instance\tx0_um\ty0_um\tx1_um\ty1_um"
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "hash_tile"} {
    set box [$inst getBBox]
    puts $file [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
close $file
puts "IR drop, top: drops in $out/drops.tsv"
