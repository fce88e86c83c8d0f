# CLOCKS
create_clock -name core_clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# MODE
# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# STAGE PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set stage_inputs [get_ports {s?_req_valid s?_req_kind* s?_req_last s?_req_key* s?_req_profile* s?_req_tag*}]
set_input_delay {*}$outside -max 430 $stage_inputs
set_input_delay {*}$outside -min 0 $stage_inputs

set stage_outputs [get_ports {s?_req_ready s?_rsp_*}]
set_output_delay {*}$outside -max 480 $stage_outputs
set_output_delay {*}$outside -min 0 $stage_outputs

# RESET AND SCAN PORTS
set_input_delay {*}$outside -max 430 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 480 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
