create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is high for the whole shift, so every register takes its scan input
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# fakeregfile_128x64 has a typical view only, so its delays take 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
# the bank views rest on its typical-only fakeram models, and sign-off gives them the same 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */hsp_bank]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */hsp_bank]

# Bits 1 and 3 of a snoop response opcode are 0 in all three codes (4'h1, 4'h4, 4'h5), so the
# bank ties them and its views have no arc for them.
set_case_analysis 0 [get_pins {u_bank*/rsp_opcode[1] u_bank*/rsp_opcode[3]}]

# port groups
set inputs [all_inputs -no_clocks]
set east_outputs [get_ports {sched_ready line_valid line_data* line_slot* line_poison}]
set other_outputs [get_ports {d2h_req_valid d2h_req_data* h2d_data_credit h2d_snp_credit d2h_rsp_valid d2h_rsp_data* scan_out*}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $east_outputs
set_load 4 $other_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# a quarter of the shift period on each side for the chip's test logic, on every port
set_input_delay {*}$outside -max 1000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
