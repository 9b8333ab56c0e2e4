# Instance count by kind

set placed [expr {[info exists ::env(TIMING_ODB)] ? $::env(TIMING_ODB) : "build/flow/results/asap7/gmundena_rra/base/6_final.odb"}]
if {![file exists $placed]} {
  error "no database at $placed"
}
read_db $placed

# A test case from tests/cases may spoil the loaded design
if {[info exists ::env(TIMING_CASE)] && $::env(TIMING_CASE) ne ""} {
  puts "instance_count: test case [file tail $::env(TIMING_CASE)]"
  source $::env(TIMING_CASE)
}

set kinds {macro 0 flop 0 latch 0 clock_gate 0 clock_tree 0 buffer 0 logic 0 tap 0 fill 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(FILLER|DECAP)} $master]} {
    set kind fill
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set kind flop
  } elseif {[string match DLL* $master]} {
    set kind latch
  } elseif {[string match ICG* $master]} {
    set kind clock_gate
  } elseif {[regexp {^(clkbuf_|clkload|clock_delay_|clk_core_divider)} $name]} {
    set kind clock_tree
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr kinds $kind
}
set instances [expr {[tcl::mathop::+ {*}[dict values $kinds]] - [dict get $kinds tap] - [dict get $kinds fill]}]
if {!$instances} {
  error "no instances in $placed"
}
puts "instance_count: $instances instances without taps and fill ([file tail $placed])"
dict for {kind count} $kinds {
  puts [format "  %-11s %7d" $kind $count]
}

# Planned size: about 86,000 instances on the final database, read as at
# most 10% over. Only the upper side is judged, since logic is never added
# to reach a size.
set planned 86000
set limit [expr {round(1.1 * $planned)}]
if {$instances > $limit} {
  puts "FAIL $instances instances, limit $limit (about $planned planned)"
  puts "instance_count: FAIL"
  exit 1
}
puts "instance_count: PASS, at most $limit (about $planned planned)"
