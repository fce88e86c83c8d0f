# CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Every flop takes its scan input. The case value goes on the flops' scan-enable pins and not
# on scan_en, because the timer passes no clock edge through a clock gate whose test enable is
# held at 1. With the gates' test pins left free, every register is clocked by scan_clk and the
# gates' own enable checks stay timed.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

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
