# Gmundena-RRA functional mode, times in ps and loads in fF

# Clocks
create_clock -name clk_core -period 1041.667 [get_ports clk_core]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Divider clock gate, u_clocks/u_d2_gate or u_d4_gate in the RTL
proc divider_gate_output {name} {
  set cells [get_cells -hierarchical -filter "ref_name =~ ICG*" *${name}?u_icg]
  if {[llength $cells] != 1} {
    error "expected one divider clock gate $name, found [llength $cells]"
  }
  return [get_pins -of_objects $cells -filter "direction == output"]
}

# Each divided clock is clk_core passed by a clock gate in one cycle of two
# or four, so it is a pulse that rises with clk_core at phase 0 and stays high
# for one clk_core high phase.
create_generated_clock -name clk_d2 -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 5} [divider_gate_output u_d2_gate]
create_generated_clock -name clk_d4 -source [get_ports clk_core] -master_clock clk_core \
  -edges {1 2 9} [divider_gate_output u_d4_gate]

# clk_core itself also passes the gates and would reach every divided
# register as a second clock, timed at clk_core's period. It is stopped at
# the loads of each gate's output, after the gate, so that the generated
# clocks keep their source path from the clk_core pin. Before the tree is
# built the gates drive registers directly, and those keep both clocks until
# the tree puts its buffers in between.
foreach gate {u_d2_gate u_d4_gate} {
  set gate_loads [get_pins -of_objects [get_nets -of_objects [divider_gate_output $gate]] -filter "direction == input"]
  set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] $gate_loads
}

foreach {clock period} {clk_core 1041.667 clk_d2 2083.334 clk_d4 4166.667 ring_clk 10000} {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# Mode
# Functional mode: the divider gates follow their enables, and every scan
# flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Input stream, clk_d4
set in_inputs [get_ports {in_tdata[*] in_tkeep[*] in_tlast in_tuser in_tvalid}]
set_input_delay {*}[at_mean_arrival clk_d4] -max 1880 $in_inputs
set_input_delay {*}[at_mean_arrival clk_d4] -min 200 $in_inputs
set_output_delay {*}[at_mean_arrival clk_d4] -max 1880 [get_ports in_tready]
set_output_delay {*}[at_mean_arrival clk_d4] -min 100 [get_ports in_tready]

# Output stream, clk_d2
set out_outputs [get_ports {out_tdata[*] out_tkeep[*] out_tlast out_tuser out_tvalid}]
set_output_delay {*}[at_mean_arrival clk_d2] -max 1350 $out_outputs
set_output_delay {*}[at_mean_arrival clk_d2] -min 150 $out_outputs
set_input_delay {*}[at_mean_arrival clk_d2] -max 1350 [get_ports out_tready]
set_input_delay {*}[at_mean_arrival clk_d2] -min 150 [get_ports out_tready]

# Divider alignment, clk_core
set_input_delay {*}[at_mean_arrival clk_core] -max 520 [get_ports div_sync]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports div_sync]

# Register ring, ring_clk
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}[at_mean_arrival ring_clk] -max 4000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 4000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# Scan data, idle in this mode
# Chains 0 to 7 shift on clk_core and chain 8 on ring_clk, so their ends get
# half of the period of their own clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 521 $core_scan_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk_core] -max 521 $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0 $core_scan_out
set_input_delay {*}[at_mean_arrival ring_clk] -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}[at_mean_arrival ring_clk] -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {scan_out[8]}]

# Resets
# rst_n and ring_rst_n are asynchronous and enter only their two-stage
# synchronizers, so each gets a bound instead of a budget. The input delay
# only names the synchronizer's clock, so that the path counts as timed.
foreach {reset clock} {rst_n clk_core ring_rst_n ring_clk} {
  set_input_delay 0 {*}[at_mean_arrival $clock] [get_ports $reset]
  set_max_delay 2000 -ignore_clock_latency -from [get_ports $reset]
  set_false_path -hold -from [get_ports $reset]
}

# Crossings between the synchronous clocks
# The registers of one unit on one clock, found by name prefix and clock, so
# that the exceptions stay scoped to the unit boundary while the unit's
# internals change.
proc unit_registers {unit clock} {
  set found {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {[string match "${unit}\[./\]*" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no $clock registers in $unit"
  }
  return $found
}

# Parser words into the cipher, clk_d4 to clk_core. The cipher loads every
# register fed from the parser only in phase 3, whose end is the next clk_d4
# edge, so each word has four clk_core cycles. Hold stays at the launch edge.
set parser_launch [unit_registers u_parser clk_d4]
set cipher_capture [unit_registers u_cipher clk_core]
set_multicycle_path 4 -setup -end -from $parser_launch -to $cipher_capture
set_multicycle_path 3 -hold -end -from $parser_launch -to $cipher_capture

# Cipher blocks into the buffer, clk_core to clk_d2. The cipher loads
# block_valid and block only at the end of phase 1 or 3, which is a clk_d2
# edge, so each block has two clk_core cycles. Hold stays at the launch edge.
set cipher_launch [unit_registers u_cipher clk_core]
set buffer_capture [unit_registers u_buffer clk_d2]
set_multicycle_path 2 -setup -start -from $cipher_launch -to $buffer_capture
set_multicycle_path 1 -hold -start -from $cipher_launch -to $buffer_capture

# Register ring, ring_clk to clk_d2 and back
# Asynchronous request and acknowledge through two-stage synchronizers with
# the data held, so a bound replaces the timed path both ways.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_d2]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_d2] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_d2]
set_false_path -hold -from [get_clocks clk_d2] -to [get_clocks ring_clk]
