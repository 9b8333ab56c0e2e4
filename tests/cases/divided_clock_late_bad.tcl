# Divided clocks 320 ps later than clk_core at every sink

# The placed database has no tree, so every clock is made ideal and only
# the divided clocks get a latency. Each crossing between clk_core and a
# divided clock then sees the whole gap.
unset_propagated_clock [all_clocks]
set_clock_latency 320 [get_clocks {clk_d2 clk_d4}]
