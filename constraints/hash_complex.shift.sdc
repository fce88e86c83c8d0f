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
# scan_en stays free, so that its tree is timed to the SE pin of every scan flop and the test pin
# of every clock gate. Held at 1, it would stop the clock at every gate in the timer, and a case
# value on the SE pins would leave them untimed.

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
