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

# The specification estimates about 50,000 instances. We read "about" as
# within 10% and judge only the upper side, because logic is never added to
# reach a size.
set limit 55000
if {$instances > $limit} {
  puts "FAIL $instances instances, limit $limit (about 50,000)"
  puts "instance_count: FAIL"
  exit 1
}
puts "instance_count: PASS, at most $limit"
