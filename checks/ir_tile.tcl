source [file normalize [file dirname [info script]]]/ir.tcl

# SETTINGS
set check_name "IR drop, tile"
set database $::env(DATABASE)
set power_table $::env(POWER_TABLE)
set out $::env(OUT)
file mkdir $out

open_level $database {} {}

# POWER OF EACH COPY
# Every copy runs its own share of the workload, so each is analysed with its own cells' power.
set powers [read_power_table $power_table]
set copies [dict create]
dict for {name power} $powers {
  if {[regexp {^(u_tile_[0-7])/(.+)$} $name -> tile cell]} {
    dict set copies $tile $cell $power
  }
}
if {[dict size $copies] != 8} {
  check_fail "$power_table holds [dict size $copies] tile copies, not 8"
}

# ANALYSIS
# The tile is fed at its M6 pins, which are the whole of its top straps.
set drops [open $out/drops.tsv w]
puts $drops "level\tinstance\tnet\tdrop_mv"
dict for {tile cells} $copies {
  set missing {}
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $cells $name]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $cells $name]
      set total [expr {$total + [dict get $cells $name]}]
    } elseif {![physical_only [$inst getMaster]]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    check_fail "[llength $missing] cells of $tile without power in $power_table, first [lindex $missing 0]"
  }
  puts [format "IR drop, tile: %s at %.2f mW, %s resistance" $tile [expr {1e3 * $total}] $::env(RESISTANCE)]

  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [rail_voltage $net]
    analyze_power_grid -net $net -source_type FULL -voltage_file $out/$tile.$net.voltage.csv
    set worst [tcl::mathfunc::max {*}[dict values [worst_by_instance $out/$tile.$net.voltage.csv $net]]]
    puts $drops "tile\t$tile\t$net\t[format %.3f $worst]"
  }
}
close $drops

set die [[ord::get_db_block] getDieArea]
set file [open $out/die.txt w]
puts $file [format "%.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
close $file
puts "IR drop, tile: drops in $out/drops.tsv"
