source [file dirname [info script]]/setup.tcl

open_stage $build/2_floorplan.odb $func_sdc $setup_corners

# FIRST PLACEMENT
# Only the flops' places are taken from this run, to order the scan chains.
global_placement -density $place_density

# SCAN CHAINS
puts "scan chain lengths: [scan_stitch $scan_chains]"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# PORT BUFFERS AND DESIGN REPAIR
# The functional constraints hold scan_en low, which leaves its net to every scan flop
# unbuffered. Free it while ports are buffered and its tree is built, then hold it again.
unset_case_analysis [get_ports $scan_enable]
buffer_ports
repair_design
set_case_analysis 0 [get_ports $scan_enable]
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
save_stage $build 3_place
report_stage $reports 3_place
