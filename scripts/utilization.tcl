# Utilization and aspect ratio of the core

set placed [expr {[info exists ::env(TIMING_ODB)] ? $::env(TIMING_ODB) : "build/flow/results/asap7/gmundena_rra/base/6_final.odb"}]
if {![file exists $placed]} {
  error "no database at $placed"
}
read_db $placed

# A test case from tests/cases may spoil the loaded design
if {[info exists ::env(TIMING_CASE)] && $::env(TIMING_CASE) ne ""} {
  puts "utilization: test case [file tail $::env(TIMING_CASE)]"
  source $::env(TIMING_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

# Cells, taps and macros over the core; fill and decap are not counted
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $used / ($width * $height)}]
set aspect [expr {$width / $height}]
puts [format "utilization: core %.2f x %.2f um, aspect %.3f:1, utilization %.1f%% (%s)" \
  $width $height $aspect $utilization [file tail $placed]]

# The 54% target holds at placement, the tree and the repairs come on top.
# The aspect holds throughout. A database without clock tree buffers is
# taken as placed, whatever its file is called.
set placement_stage 1
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set placement_stage 0
    break
  }
}
set faults {}
if {abs($aspect / 1.6 - 1.0) > 0.02} {
  lappend faults [format "aspect %.3f:1, target 1.6:1 +-2%%" $aspect]
}
if {$placement_stage && abs($utilization - 54.0) > 2.0} {
  lappend faults [format "placed utilization %.1f%%, target 54%% +-2" $utilization]
}
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "utilization: FAIL"
  exit 1
}
if {$placement_stage} {
  puts "utilization: PASS, aspect and placed utilization on target"
} else {
  puts "utilization: PASS, aspect on target, utilization after the clock tree is not judged"
}
