r03: divided clocks and the zero-delay race
===========================================

The first bench build of the complete RTL failed every run at the first
output beat, with a status word of all zeros::

   BENCH FAIL run basic: output beat 0: expected user 1 last 0 keep ff
   data 0000507c8004003c ... seen user 1 last 1 keep ff data 0000000000000000

The waveform showed the buffer capturing the cipher's START block a clk_d2
cycle early and its frame record never. clk_d2 and clk_d4 were taken from
divider flops on clk_core. In zero-delay simulation a divided clock then
rises a scheduling step after clk_core, once the clk_core registers have
already taken their new values, so every clk_d2 register sampled what the
cipher launched on that same edge. The cipher launches its blocks exactly on
clk_d2 edges, which made the race certain. Gate-level simulation has the
same race, and hardware does not, so the RTL had to change and not the
bench.

The divided clocks are now clk_core passed by an ICG in one cycle of two or
four (``rra_clocks``), with test_mode on the gates' test enable as the scan
bypass. All three clocks then rise in the same step, and the crossings
behave in simulation as in hardware. The generated clocks become pulses one
clk_core high phase wide, which no register of the block minds, since every
register uses the rising edge.

=============  ======================  =====================
run            divider flops           gated divider
=============  ======================  =====================
basic          fail at beat 0          pass
workload       fail at beat 0          pass, 19.98 and 27.92
security       fail at beat 0          pass
ap_downlink    fail at beat 0          pass
resets         fail                    pass
div_sync       fail at beat 0          pass
=============  ======================  =====================

The other six runs then failed on their own faults, which later records
cover.
