set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/kit.tcl

# setting NAME ?DEFAULT?: a value from the environment; the first four have no default
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$name in {SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_OUT}} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]                 ;# top module
set out [setting SYNTH_OUT]                 ;# netlist; reports go to reports/ beside it
set reports [file dirname $out]/reports
file mkdir $reports
set_thread_count [setting SYNTH_THREADS 4]

# LIBRARIES
# The SS corner comes first and sets the time unit (ps). Macros and hardened blocks come last.
foreach file [kit_liberty SS] {
  read_liberty $file
}
foreach file [setting SYNTH_LIBS] {         ;# Liberty of macros and blocks at SS
  read_liberty $file
}
read_lef {*}[kit_lef] {*}[setting SYNTH_LEFS]

# Flops map to DFFHQNx1 alone, since every flop is later swapped to its scan twin SDFHx1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASR* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SOURCES
set boxes {}
foreach module [setting SYNTH_BLACKBOXES] { ;# modules kept as instances
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}[setting SYNTH_FILES]

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the sign-off rtl check and
# the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# BUILD
set stages [setting SYNTH_STAGES]            ;# folder of inner stages for the equivalence check
if {$stages ne ""} {
  synthesize -stages $stages
} else {
  synthesize
}

# RESULTS
report_results > $reports/1_synth_results.rpt
report_cell_usage > $reports/1_synth_cells.rpt
report_estimate > $reports/1_synth_estimate.rpt
report_checks -path_count 20 > $reports/1_synth_paths.rpt
write_netlist $out
