# Gmundena-RRA scan shift mode, times in ps and loads in fF

# Clocks
# test_mode holds the divider gates open, so clk_core reaches every clk_core,
# clk_d2 and clk_d4 register and there are no divided clocks in this mode.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

foreach clock {clk_core ring_clk} {
  set_clock_uncertainty -setup 300 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# Mode
# Shift mode: the divider gates pass clk_core, every scan flop takes its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical-only, so their cells get a wider derate.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Port environment
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl

# Scan chains
# Chains 0 to 7 shift on clk_core and chain 8 on ring_clk, each with half the
# shift period outside the block.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 5000 $core_scan_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk_core] -max 5000 $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_scan_out
set_input_delay {*}[at_mean_arrival ring_clk] -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}[at_mean_arrival ring_clk] -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_out[8]}]

# Functional ports, held by the tester
set core_inputs [get_ports {in_tdata[*] in_tkeep[*] in_tlast in_tuser in_tvalid out_tready div_sync}]
set core_outputs [get_ports {in_tready out_tdata[*] out_tkeep[*] out_tlast out_tuser out_tvalid}]
set_input_delay {*}[at_mean_arrival clk_core] -max 5000 $core_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 5000 $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_outputs

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 5000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 5000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# Resets
# rst_n and ring_rst_n are asynchronous and enter only their two-stage
# synchronizers, so each gets a bound instead of a budget. The input delay
# only names the synchronizer's clock, so that the path counts as timed.
foreach {reset clock} {rst_n clk_core ring_rst_n ring_clk} {
  set_input_delay 0 {*}[at_mean_arrival $clock] [get_ports $reset]
  set_max_delay 2000 -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# Register ring crossing
# The ring node's clk_d2 partners run on clk_core here. Request and
# acknowledge stay asynchronous through their synchronizers, so the same
# bound as in functional mode replaces the timed path both ways.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
