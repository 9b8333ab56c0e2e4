# SLVT share of the instances, at most 35%

set placed [expr {[info exists ::env(TIMING_ODB)] ? $::env(TIMING_ODB) : "build/flow/results/asap7/gmundena_rra/base/6_final.odb"}]
if {![file exists $placed]} {
  error "no database at $placed"
}
read_db $placed

# A test case from tests/cases may spoil the loaded design
if {[info exists ::env(TIMING_CASE)] && $::env(TIMING_CASE) ne ""} {
  puts "slvt_share: test case [file tail $::env(TIMING_CASE)]"
  source $::env(TIMING_CASE)
}

# Logic instances of the three Vts; fill, decap and taps are not counted
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {!$total} {
  error "no standard cells in $placed"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: LVT %d, RVT %d, SLVT %d, SLVT %.1f%% of %d (%s)" \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $total [file tail $placed]]
if {$share > 35.0} {
  puts [format "FAIL SLVT share %.1f%%, limit 35%%" $share]
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS, at most 35%"
