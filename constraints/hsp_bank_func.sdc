create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram views are typical only, so their own arcs get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

set crossbar_inputs [get_ports -filter "direction == input" {look_* snp_* arrive_* fill_* rel_* fetch_credit rsp_credit rst_n}]
set crossbar_outputs [get_ports -filter "direction == output" {fetch_* retry_* rsp_* ready_* look_credit snp_credit}]
# the read data goes through the crossbar's read multiplexer, which gathers all four banks
set read_outputs [get_ports -filter "direction == output" {rd_*}]

# spine drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 11 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# crossbar and reset
set_input_delay {*}$outside -max 195 $crossbar_inputs
set_input_delay {*}$outside -min 15 $crossbar_inputs
set_output_delay {*}$outside -max 125 $crossbar_outputs
set_output_delay {*}$outside -min -25 $crossbar_outputs
# Read data: the crossbar multiplexes it from all four banks before its register, which took
# 474 to 489 ps after the bank pin at SS in run T24 (Port budgets in the Flow chapter)
set_output_delay {*}$outside -max 540 $read_outputs
set_output_delay {*}$outside -min -25 $read_outputs

# scan ports carry the crossbar budget here, so that the flow, which leaves scan_en free, times them;
# the scan inputs' hold takes the shift mode's minimum input delay (0), the tighter of the two, so
# that the flow's hold repair covers their shift paths (run B43 missed one at FF by 2.9 ps with 15
# here); scan_en is held by case analysis in both sign-off modes
set_input_delay {*}$outside -max 195 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 15 [get_ports {scan_en}]
set_output_delay {*}$outside -max 125 [get_ports {scan_out*}]
set_output_delay {*}$outside -min -25 [get_ports {scan_out*}]
