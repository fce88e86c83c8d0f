# CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# scan_en stays free, so that its tree is timed to the SE pin of every scan flop and the test pin
# of every clock gate. Held at 1, it would stop the clock at every gate in the timer, and a case
# value on the SE pins would leave them untimed.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The tester drives and samples every port 3 ns from the edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set tile_inputs [get_ports {rst_n scan_en scan_in* req_* cfg_*}]
set_input_delay {*}$outside -max 3000 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs

set tile_outputs [get_ports {rsp_* scan_out*}]
set_output_delay {*}$outside -max 3000 $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs
