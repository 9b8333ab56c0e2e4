# Last timing repair on the routed database, with extracted parasitics
#
# It always starts from the router's own result (5_3_fillcell.odb) and writes
# 5_route.odb, unchanged when nothing fails.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
extract

# Worst slack in ps. sta::worst_slack_cmd answers in seconds.
proc worst_slack {delay} {
  return [expr {1e12 * [sta::worst_slack_cmd $delay]}]
}

set setup [worst_slack max]
set hold [worst_slack min]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup >= 0 && $hold >= 0} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Cells before the repair, to find the nets it touches
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement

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
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

extract
puts [format "eco: repaired setup %.1f ps, hold %.1f ps" [worst_slack max] [worst_slack min]]
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
