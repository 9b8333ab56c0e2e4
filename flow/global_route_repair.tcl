# Repair on global routing parasitics, then the verdict for detailed routing
#
# The flow's own repair here is switched off (SKIP_INCREMENTAL_REPAIR), since
# its hold repair has no bound. This one does the same steps with the hold
# repair held to 1% of the instances as buffers.

estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent 1} message]} {
  puts "global_route_repair: hold repair stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

source flow/global_route_check.tcl
