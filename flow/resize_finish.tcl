# After the repair of placement (POST_RESIZE_TCL): the test inputs are held
# at their functional values again, and the scan enable tree is reported.
source flow/test_inputs.tcl
test_inputs_hold
set scan_enable_loads [llength [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]]
puts "resize_finish: the scan_en port net drives $scan_enable_loads pins"
