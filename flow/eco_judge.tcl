# Verdict on a routed database in one mode at one corner, for the ECO stage
#
# With both corners in one session the divided clocks take the slow
# corner's latency up to the divider at the fast corner too, which shows
# hold misses that sign-off, one corner at a time, does not see. Each corner
# is therefore judged in a session of its own (CORNERS=slow or fast), and
# each mode too (ECO_MODE=func or scan_shift), its SDC read from
# constraints/ after the parasitics, as sign-off reads it
# (flow/mode_sdc.tcl).
#
# ECO_ODB names the database (default 5_3_fillcell.odb, the router's own)
# and ECO_TAG the report, reports/5_4_eco_<tag>_<mode>_<corner>.txt. The
# first judge of a database extracts it into results/5_4_eco_<tag>.spef,
# which the others read: one set of extraction rules serves both corners.
#
# With ECO_HOLD_PLAN set, the judge replays the hold plan so far
# (results/5_4_eco_hold_plan.tcl), then sizes a delay-cell fix for each
# endpoint still under the hold margin (HOLD_SLACK_MARGIN, ps) and adds it
# to the plan, which flow/eco.tcl replays. The judge writes no database.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/eco_hold.tcl
set eco_odb [expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "5_3_fillcell.odb"}]
set eco_tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "judge"}]
set mode $::env(ECO_MODE)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "eco_judge: one corner expected, CORNERS is '$corner'"
}
if {$mode ni {func scan_shift}} {
  error "eco_judge: ECO_MODE is '$mode', not func or scan_shift"
}
source flow/mode_sdc.tcl
mode_sdc_load $eco_odb

# extract_parasitics alone leaves the timer on the wire estimates: the
# extracted network reaches it only through a SPEF.
set spef $::env(RESULTS_DIR)/5_4_eco_$eco_tag.spef
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef
mode_sdc_read $mode
report_parasitic_annotation

set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set verdict pass
if {$setup < 0 || $hold < 0} {
  set verdict fail
}
set line [format "%s %s %s setup %.1f ps hold %.1f ps (%s)" $verdict $mode $corner $setup $hold $eco_odb]
puts "eco_judge: $line"
set file [open $::env(REPORTS_DIR)/5_4_eco_${eco_tag}_${mode}_$corner.txt w]
puts $file $line
close $file

if {![info exists ::env(ECO_HOLD_PLAN)]} {
  exit
}

# Hold plan: the plan so far, then for each endpoint still under the
# margin a delay cell in front of it, from HB1 up to HB4, and further ones
# where HB4 is not enough (four at most). The new nets have no parasitics
# here, so the result is judged again after routing.
set plan $::env(RESULTS_DIR)/5_4_eco_hold_plan.tcl
eco_hold_replay $plan
set margin $::env(HOLD_SLACK_MARGIN)
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $margin -sort_by_slack]
set endpoints {}
foreach path_end $ends {
  lappend endpoints [get_full_name [$path_end pin]]
}
set added {}
foreach endpoint $endpoints {
  set pin [eco_hold_endpoint $endpoint]
  set before [get_property $pin slack_min]
  set slack $before
  for {set stage 0} {$stage < 4 && $slack < $margin} {incr stage} {
    set inst [eco_hold_cell $endpoint [lindex $delay_cells 0]]
    foreach cell $delay_cells {
      replace_cell $inst [get_lib_cells */$cell]
      set slack [get_property $pin slack_min]
      if {$slack >= $margin} {
        break
      }
    }
    lappend added [list $endpoint $cell]
  }
  puts [format "eco_judge: hold plan %s %s %s %.1f ps -> %.1f ps" $mode $corner $endpoint $before $slack]
}
set file [open $plan a]
puts $file "# $mode $corner: [llength $endpoints] endpoints under $margin ps (flow/eco_judge.tcl)"
foreach item $added {
  puts $file "eco_hold_cell $item"
}
close $file
puts "eco_judge: hold plan $mode $corner: [llength $added] delay cells added"
