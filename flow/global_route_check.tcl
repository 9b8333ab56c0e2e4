# Verdict on the globally routed design, read by make before detailed routing
#
# Global routing has already failed if any edge overflowed. Detailed routing
# then needs setup within 5% of each clock's period and hold within 10 ps,
# since the router gains back only a few tens of ps.

source flow/timing_summary.tcl

# Worst slack in ps. sta::worst_slack_cmd answers in seconds.
proc worst_slack {delay} {
  return [expr {1e12 * [sta::worst_slack_cmd $delay]}]
}


set verdict pass
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  set clock [get_property $path endpoint_clock]
  if {$clock eq ""} continue
  set slack [get_property $path slack]
  if {$slack < -0.05 * [get_property $clock period]} {
    set verdict [format "fail: %s setup %.1f ps" [get_full_name $clock] $slack]
  }
}
set hold [worst_slack min]
if {$hold < -10} {
  set verdict [format "fail: hold %.1f ps" $hold]
}

set file [open $::env(REPORTS_DIR)/5_1_grt_verdict.txt w]
puts $file $verdict
close $file
puts "global_route_check: $verdict"
