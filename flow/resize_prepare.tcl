# Before the repair of placement (PRE_RESIZE_TCL): the test inputs are freed
# for repair_design, flow/resize_finish.tcl holds them again.
source flow/test_inputs.tcl
test_inputs_free
