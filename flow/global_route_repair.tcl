# Repair on global routing parasitics, then the verdict for detailed routing
#
# The flow's own repair here is switched off (SKIP_INCREMENTAL_REPAIR), since
# its hold repair has no bound. This one does the same steps with the hold
# repair held to 3% of the instances as buffers, with the kit's hold buffers
# freed as after the tree.

global_route -start_incremental

# The lockup latch into the divider counter
# flow/scan_stitch.tcl puts a lockup latch, on the launching register's clock,
# at every change of tree in a chain, so one sits in front of the divider
# counter, whose early branch at the root of clk_core (flow/clock_tree.tcl)
# clocks it about 400 ps before the clk_core registers. There the latch guards
# no hold: the capture edge comes first, and a late launch only adds hold
# margin. But it opens on the late falling edge, half a period after its
# launch, so in mode func the counter's SI pin had 123 ps between that edge
# and its own rising edge, less than the latch's delay, setup time and
# uncertainty, and read -28.7 ps after repair (run r18, global routing).
# The counter's SI therefore takes the launching register's output directly,
# and the latch goes. The latches behind the counter, whose launch is early,
# stay.
proc lockup_into_counter {inst} {
  set q [[$inst findITerm Q] getNet]
  if {$q eq "NULL"} {
    return 0
  }
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match {u_clocks?divider_count*} [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}
set block [ord::get_db_block]
set lockups {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup* [$inst getName]] && [lockup_into_counter $inst]} {
    lappend lockups $inst
  }
}
if {[llength $lockups] < 1 || [llength $lockups] > 2} {
  error "global_route_repair: expected one or two lockup latches into the divider counter, found [llength $lockups]"
}
foreach inst $lockups {
  set name [$inst getName]
  set d [[$inst findITerm D] getNet]
  set q [[$inst findITerm Q] getNet]
  set sinks {}
  foreach iterm [$q getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $d
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $q
  puts "global_route_repair: lockup latch $name removed, its [llength $sinks] loads now on [$d getName]"
}
# The edit leaves its nets marked as changed for the parasitics estimator,
# and only a placement estimate clears those marks, so the design repair
# below stopped on EST-0104 (inconsistent parasitics state) after a global
# routing estimate alone. The placement estimate comes first, then the global
# routing one that the repairs use.
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental
source flow/test_inputs.tcl
test_inputs_free
repair_design_helper
test_inputs_hold
# Routing and extraction took 26 ps from the worst setup path in run r09
# (clk_core +0.2 ps here, -25.7 ps on the routed database), so setup is
# repaired here to a margin of 20 ps.
set ::env(SETUP_SLACK_MARGIN) 20
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {[catch {repair_timing_helper -hold -max_buffer_percent 3} message]} {
  puts "global_route_repair: hold repair stopped: $message"
}
# Setup repair clones gates onto their inputs' nets, and hold repair adds
# buffers, after repair_design has sized those nets. In run r16 one placement
# repair buffer (BUFx10) ended with 96 loads, two of them clones, at 381 ps
# of routed slew against the 0.32 ns limit, which no threshold-voltage swap
# could mend. So slew, capacitance and fanout are repaired once more, on the
# same global-routing parasitics, after the timing repairs.
proc global_route_slew_pins {} {
  return [sta::max_slew_violation_count]
}
puts "global_route_repair: [global_route_slew_pins] slew violations before the last design repair"
test_inputs_free
repair_design_helper
test_inputs_hold
puts "global_route_repair: [global_route_slew_pins] slew violations after it"
detailed_placement
# The incremental router ended congested (GRT-0116) after the repairs of run
# r25, where a full route of the same placement before them had no overflow.
# So the increment may end congested, for the record, and the design is then
# routed again in full, which must end clean.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt -verbose
estimate_parasitics -global_routing

source flow/global_route_check.tcl
