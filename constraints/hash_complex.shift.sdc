# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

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

# TESTER PORTS
# The tester drives and samples every port with 3 ns outside the block.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set tester_inputs [get_ports {rst_n scan_en scan_in* s?_req_valid s?_req_kind* s?_req_last s?_req_key* s?_req_profile* s?_req_tag*}]
set_input_delay {*}$outside -max 3000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs

set tester_outputs [get_ports {scan_out* s?_req_ready s?_rsp_*}]
set_output_delay {*}$outside -max 3000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs
