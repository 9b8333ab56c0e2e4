# Hold repair in scan shift mode, between global and detailed routing
#
# The flow's repair times the functional mode. In shift mode the divider
# gates pass clk_core to every register, so the clk_d2 and clk_d4
# registers, later on their trees than clk_core's mean arrival, capture data
# from ports whose minimum input delay in that mode is 0 at clk_core's mean
# arrival. In run r09 sign-off found 77 to 108 such hold misses, up to
# 46 ps, at each corner. Shift mode has no divided clock, so both corners
# are timed in this one session. It reads the functional repair's result
# (5_1_grt_func.odb, a copy that mk/flow.mk keeps) and writes 5_1_grt.odb
# with the delay cells placed and globally routed.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/mode_sdc.tcl
mode_sdc_load 5_1_grt_func.odb
estimate_parasitics -global_routing
mode_sdc_read scan_shift
estimate_parasitics -global_routing

proc worst_hold {} {
  return [expr {1e12 * [sta::worst_slack_cmd min]}]
}
puts [format "shift_hold: scan shift hold %.1f ps before repair" [worst_hold]]

global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {[catch {repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -max_buffer_percent 2 -verbose} message]} {
  puts "shift_hold: hold repair stopped: $message"
}
detailed_placement
# Ended and routed again in full, as in flow/global_route_repair.tcl
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_hold.rpt
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_shift_rerouted.rpt -verbose
estimate_parasitics -global_routing
puts [format "shift_hold: scan shift hold %.1f ps after repair" [worst_hold]]

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
