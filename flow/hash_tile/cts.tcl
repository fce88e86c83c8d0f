source [file dirname [info script]]/setup.tcl

open_stage $build/3_place.odb $func_sdc $timing_corners

# CLOCK TREE
# Clock wires are estimated with M5's resistance and capacitance, since the platform's value
# for clocks is more than twice M5's resistance. No layer is set for the clock, so the router
# may route it on any layer. Bounds on skew and slew are options of the router's own
# tree builder, so they come from the make include as CTS_ARGS.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] {*}$::env(CTS_ARGS)

# PORT BUDGETS, REPAIR, INSERTION AND SKEW
repair_tree
