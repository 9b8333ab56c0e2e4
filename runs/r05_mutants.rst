r05: mutants, from a netlist mismatch to 29 of 30
=================================================

The first mutant run (``signoff run --only lock,design,bench,mutants``)
stopped before drawing a mutant, because with no mutant on the reorder runs
failed on the RTL as Yosys reads it::

   error run: with no mutant on, run test=reorder of rra_tb does not pass on
   the RTL as Yosys reads it: BENCH FAIL run reorder: output beat 38: ...
   seen ... (status 8 ...)

A cycle-by-cycle comparison of the reorder tracker in the RTL and in the
Yosys netlist found the first difference in the slot write-back word. The
RTL wrote the new slot entry through a variable-base part-select in an
``always_comb``. Yosys writes that as a part-select whose base can be
negative, and Verilator reads such a select of the netlist as zero, so every
held frame got record 0 and a stale PN gave the false REPLAY. Yosys's own
evaluator and Icarus read the netlist correctly. The write is now a loop over
the 32 slots with constant slices, and the unmutated netlist passes every run.

The second run caught 25 of 30 mutants over all modules, one short of the
bar. The bench then gained checks from the specification for each survivor
that the ports can show: the clk_core edge at which ``in_tready`` opens after
reset, ring accesses with address bit 15 set, the buffer at 76 free chunks,
frames held at window offsets 18 to 21, all 32 sessions in use and a 33rd
released as unordered.

===========================  ==========  ==========
set                          before      after
===========================  ==========  ==========
all modules (bar 26 of 30)   25 of 30    29 of 30
control logic (bar 14 of 20) passed      18 of 20
===========================  ==========  ==========

Three survivors remain, none visible at the ports as the specification
stands: a discarded frame's chunks read with their data (freed a few clk_d2
cycles later), the fragment joiner's reset term when a fragment waits in the
first cycle of a reset, and the reassembler's idle read condition, which only
delays reads.
