# Last timing repair on the routed database, with extracted parasitics
#
# One session at the slow corner (CORNERS=slow), from the router's own
# result (5_3_fillcell.odb), written as 5_route.odb:
#  1. the hold plan that flow/eco_judge.tcl sized in each mode at each
#     corner (results/5_4_eco_hold_plan.tcl): delay cells in front of the
#     endpoints under the hold margin, kept from later moves by dont_touch;
#     then repair_design for slew, capacitance and fanout;
#  2. setup repair on the SPEF of the judge, by threshold-voltage
#     swap, sizing, pin swap and buffering, without buffer removal, so that
#     the delay cells stay;
#  3. legalisation of the new and changed cells only, new wires for every
#     net on them, incremental global routing and detailed routing, fill.
# Hold and setup are each judged again on the result, one corner a
# session, by flow/eco_judge.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(CORNERS) ne "slow"} {
  error "eco: the repair session runs at the slow corner alone, CORNERS is '$::env(CORNERS)'"
}
source flow/mode_sdc.tcl
mode_sdc_load 5_3_fillcell.odb
read_spef $::env(RESULTS_DIR)/5_4_eco_judge.spef
mode_sdc_read func

proc worst_slack {delay} {
  return [expr {1e12 * [sta::worst_slack_cmd $delay]}]
}
puts [format "eco: routed setup %.1f ps at the slow corner" [worst_slack max]]

# Cells before the repair, to find the nets it touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# 1. Hold plan
source flow/eco_hold.tcl
set plan $::env(RESULTS_DIR)/5_4_eco_hold_plan.tcl
if {![file exists $plan]} {
  error "eco: no hold plan at $plan"
}
eco_hold_replay $plan
if {[llength $::eco_hold_cells] > 0} {
  set_dont_touch $::eco_hold_cells
}

# Slew, capacitance and fanout on the routed nets, the test inputs' trees
# included (flow/test_inputs.tcl)
# (ECO_SKIP_DESIGN=1 leaves it out, for trials on a database without
# those trees.)
if {![info exists ::env(ECO_SKIP_DESIGN)]} {
  source flow/test_inputs.tcl
  test_inputs_free
  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  test_inputs_hold
}

# 2. Setup repair at the slow corner
set setup [worst_slack max]
if {$setup < 0} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal -verbose
}
puts [format "eco: setup %.1f ps after repair (changed nets not extracted)" [worst_slack max]]

# 3. Only new and changed cells move in legalisation
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $name
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
if {[info exists ::env(ECO_DRY)]} {
  puts "eco: ECO_DRY is set, stopping before routing; no database written"
  exit
}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
