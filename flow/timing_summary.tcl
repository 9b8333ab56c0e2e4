# Worst setup slack by capturing clock, against 5% of each period

set summary {}
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  set clock [get_property $path endpoint_clock]
  if {$clock eq ""} continue
  set period [get_property $clock period]
  lappend summary [format "%-9s period %9.3f ps  WNS %8.1f ps  limit %7.1f ps" \
    [get_full_name $clock] $period [get_property $path slack] [expr {-0.05 * $period}]]
}
report_tns
report_worst_slack -max
report_worst_slack -min
foreach line $summary {
  puts "timing_summary: $line"
}
report_design_area

# Vt mix, SLVT at most 35% of instances
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "timing_summary: LVT %d, RVT %d, SLVT %d, SLVT share %.1f%%" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
