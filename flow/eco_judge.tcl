# Verdict on the routed database at one corner, for the ECO stage
#
# With both corners in one session the divided clocks take the slow
# corner's latency up to the divider at the fast corner too, which shows
# hold misses that sign-off, one corner at a time, does not see. Each corner
# is therefore judged in a session of its own (CORNERS=slow or fast).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "eco_judge: one corner expected, CORNERS is '$corner'"
}

# extract_parasitics alone leaves the timer on the wire estimates: the
# extracted network reaches it only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_judge_$corner.spef
write_spef $spef
read_spef $spef
report_parasitic_annotation
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set verdict pass
if {$setup < 0 || $hold < 0} {
  set verdict fail
}
set line [format "%s %s setup %.1f ps hold %.1f ps" $verdict $corner $setup $hold]
puts "eco_judge: $line"
set file [open $::env(REPORTS_DIR)/5_4_eco_judge_$corner.txt w]
puts $file $line
close $file
