# Before the repair of placement (PRE_RESIZE_TCL): the test inputs are freed
# for repair_design, flow/resize_finish.tcl holds them again.
source flow/test_inputs.tcl
test_inputs_free

# A fanout limit for this repair alone (the stage writes no constraints, so
# the later stages do not see it). In runs r16 and r17 a BUFx10 of this
# repair drove 96 and 74 loads, with pin capacitance above the wire's, and
# read 381 and 328.6 ps of routed slew against the 0.32 ns limit while the
# estimates of every earlier stage had it inside the 15% margin. Forty loads
# halve such a net's pin load.
set_max_fanout 40 [current_design]
