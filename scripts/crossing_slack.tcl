# Worst setup and hold slack of each clock crossing, at the slow and the fast
# corner, each corner in a session of its own

set directions {
  clk_d4 clk_core
  clk_core clk_d4
  clk_core clk_d2
  clk_d2 clk_core
  clk_d2 clk_d4
  clk_d4 clk_d2
  ring_clk clk_d2
  clk_d2 ring_clk
}
set required {clk_d4>clk_core clk_core>clk_d2 ring_clk>clk_d2 clk_d2>ring_clk}

# One corner: a line of slacks for each direction
# The corner session is marked by its own variable, because a TIMING_CORNER
# left in the caller's environment would otherwise print rows with no verdict.
if {[info exists ::env(CROSSING_CORNER)]} {
  set ::env(TIMING_CORNER) $::env(CROSSING_CORNER)
  source scripts/timing_load.tcl
  foreach {from to} $directions {
    if {![llength [get_clocks -quiet $from]] || ![llength [get_clocks -quiet $to]]} {
      puts "crossing $from>$to $timing_corner - -"
      continue
    }
    set row {}
    foreach delay {max min} {
      set paths [find_timing_paths -from [all_registers -clock $from -edge_triggered -clock_pins] \
        -to [get_clocks $to] -path_delay $delay -group_path_count 1 -slack_max 1e9]
      lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
    }
    puts "crossing $from>$to $timing_corner [join $row { }]"
  }
  exit
}

# Both corners
set rows {}
set faults {}
foreach corner {slow fast} {
  set ::env(CROSSING_CORNER) $corner
  if {[catch {exec openroad -exit -no_splash -threads [thread_count] [info script] 2>@1} output]} {
    lappend faults "the $corner session failed: [lindex [split [string trim $output] \n] end]"
  }
  foreach line [split $output "\n"] {
    if {[regexp {^crossing (\S+) (\S+) (\S+) (\S+)$} $line -> name - setup hold]} {
      dict set rows $name $corner [list $setup $hold]
    }
  }
}

puts [format "%-20s %10s %10s %10s %10s" crossing "SS setup" "SS hold" "FF setup" "FF hold"]
foreach {from to} $directions {
  set name "$from>$to"
  if {![dict exists $rows $name slow] || ![dict exists $rows $name fast]} {
    lappend faults "$name not measured at both corners"
    continue
  }
  lassign [dict get $rows $name slow] slow_setup slow_hold
  lassign [dict get $rows $name fast] fast_setup fast_hold
  if {"$slow_setup$slow_hold$fast_setup$fast_hold" eq "----"} {
    if {$name in $required} {
      lappend faults "$name has no timed path"
    }
    continue
  }
  puts [format "%-20s %10s %10s %10s %10s" $name $slow_setup $slow_hold $fast_setup $fast_hold]
  foreach slack [list $slow_setup $slow_hold $fast_setup $fast_hold] check {{SS setup} {SS hold} {FF setup} {FF hold}} {
    if {$slack ne "-" && $slack < 0} {
      lappend faults "$name $check slack $slack ps"
    }
  }
}
puts "slacks in ps; - is a check that the constraints leave out (hold across the ring synchronizers)"
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "crossing_slack: FAIL"
  exit 1
}
puts "crossing_slack: PASS, every crossing met at both corners"
