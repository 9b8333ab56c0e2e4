# Gmundena-RRA constraints for writing the block's timing views, times in ps
# and loads in fF
#
# A Liberty timing model can relate arcs only to the block's clock pins. The
# divided clocks clk_d2 and clk_d4 are made inside the block, so here they
# are not declared: clk_core passes the divider clock gates and reaches the
# divided registers with its real latency, and every arc of the stream ports
# is related to the clk_core pin. The integrator times those ports at the
# divided periods, on the clk_core edges at which the divided clocks rise
# (doc/integration.rst, Reset and div_sync sequence).

create_clock -name clk_core -period 1041.667 [get_ports clk_core]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Functional mode: the divider gates follow their enables, and every scan
# flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The port environment that the model's tables are centred on
set_load 4 [all_outputs]
