# Sink latency per clock and at the crossing registers, against the
# specification's insertion targets and its 80 ps skew limits

set skew_limit 80.0
set insertion {clk_core 350.0 clk_d2 420.0 clk_d4 420.0}
set insertion_margin 0.05
set faults {}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc figures {values} {
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Sink arrivals
# Registers and SRAM clock pins are the sinks of their clock. An SRAM is
# clocked from a leaf of its own clock's register tree, so it counts in the
# skew of its domain; the mean insertion is taken over the registers alone.
# CLOCK_LATENCY_FIGURES names a table of arrivals (clock, kind, name, ps)
# in place of a database, to judge typed-in figures of an earlier run. Its
# register lines may be a clock's extremes alone, with its mean given apart.
set registers {}
set means {}
set srams {}
set divider {}
set figures_file [expr {[info exists ::env(CLOCK_LATENCY_FIGURES)] ? $::env(CLOCK_LATENCY_FIGURES) : ""}]
if {$figures_file ne ""} {
  set channel [open $figures_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(register|sram|mean)\s+(\S+)\s+([0-9.]+)\s*$} $line - clock kind name latency]} {
      error "unreadable line in $figures_file: $line"
    }
    if {$kind eq "mean"} {
      dict set means $clock $latency
    } elseif {$kind eq "sram"} {
      lappend srams [list $name $clock $latency]
    } else {
      dict lappend registers $clock $latency
    }
  }
  close $channel
  puts "timing: sink arrivals from [file tail $figures_file], no database"
  set clocks [dict keys $registers]
} else {
  source scripts/timing_load.tcl

  # Nominal latency at the corner: no derate
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set block [ord::get_db_block]
  set clocks {clk_core clk_d2 clk_d4 ring_clk}

  # The divider branch: clock-generation cells, reported apart
  foreach inst [$block getInsts] {
    if {[regexp {^u_clocks[./](u_d[24]_gate[./]|divider_count)} [$inst getName]]} {
      dict set divider [$inst getName] [arrival [sta::find_pin "[$inst getName]/CLK"]]
    }
  }

  foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
      error "clock $clock is not defined in [file tail $timing_sdc]"
    }
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $divider [$inst getName]]} continue
      if {[[$inst getMaster] isBlock]} {
        lappend srams [list [$inst getName] $clock [arrival $pin]]
      } else {
        dict lappend registers $clock [arrival $pin]
      }
    }
  }
}

puts [format "%-10s %6s %8s %8s %8s %8s %8s" clock sinks min mean max skew target]
foreach clock $clocks {
  set sinks [dict get $registers $clock]
  foreach sram $srams {
    if {[lindex $sram 1] eq $clock} {
      lappend sinks [lindex $sram 2]
    }
  }
  lassign [figures [dict get $registers $clock]] - - mean -
  if {[dict exists $means $clock]} {
    set mean [dict get $means $clock]
  }
  lassign [figures $sinks] count low - high
  set skew [expr {$high - $low}]
  set target [expr {[dict exists $insertion $clock] ? [dict get $insertion $clock] : "-"}]
  puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %8s" $clock $count $low $mean $high $skew $target]
  if {$skew > $skew_limit} {
    lappend faults [format "%s skew %.1f ps over %.0f" $clock $skew $skew_limit]
  }
  if {$target ne "-" && abs($mean - $target) > $insertion_margin * $target} {
    lappend faults [format "%s insertion %.1f ps, target %.0f +-%.0f%%" $clock $mean $target [expr {100 * $insertion_margin}]]
  }
}
dict for {name latency} $divider {
  puts [format "divider branch %-40s %8.1f" $name $latency]
}
foreach sram $srams {
  puts [format "SRAM %-30s %-9s %8.1f" {*}$sram]
}

if {$figures_file ne ""} {
  lappend faults "crossing registers not measured without a database"
  foreach fault $faults {
    puts "FAIL $fault"
  }
  puts "clock_latency: FAIL"
  exit 1
}

# Crossing registers: both ends of every timed path between registers of
# clk_core and a divided clock, and the clock skew between the two ends of
# each such path. Clock gate enables and SRAM pins are left out.
puts [format "%-18s %6s %17s %17s %8s" crossing paths "launch min/max" "capture min/max" skew]
foreach {from to} {clk_core clk_d2 clk_d2 clk_core clk_core clk_d4 clk_d4 clk_core clk_d2 clk_d4 clk_d4 clk_d2} {
  set launch {}
  set capture {}
  set worst 0.0
  set pairs {}
  foreach path [find_timing_paths -from [all_registers -clock $from -edge_triggered -clock_pins] \
      -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max 1e9] {
    lappend pairs [list [get_property $path startpoint] [get_property $path endpoint]]
  }
  foreach pair $pairs {
    lassign [lmap pin $pair {sta::sta_to_db_pin $pin}] start end
    if {$start eq "NULL" || $end eq "NULL"} continue
    set start [$start getInst]
    set end [$end getInst]
    if {![string match SDFH* [[$start getMaster] getName]] || ![string match SDFH* [[$end getMaster] getName]]} continue
    set launch_time [arrival [sta::find_pin "[$start getName]/CLK"]]
    set capture_time [arrival [sta::find_pin "[$end getName]/CLK"]]
    lappend launch $launch_time
    lappend capture $capture_time
    set worst [expr {max($worst, abs($capture_time - $launch_time))}]
  }
  set name "$from>$to"
  if {![llength $launch]} {
    puts [format "%-18s %6d" $name 0]
    if {$name in {clk_core>clk_d2 clk_d4>clk_core}} {
      lappend faults "$name has no register pair to measure"
    }
    continue
  }
  lassign [figures $launch] count launch_low - launch_high
  lassign [figures $capture] - capture_low - capture_high
  puts [format "%-18s %6d %8.1f/%-8.1f %8.1f/%-8.1f %8.1f" $name $count \
    $launch_low $launch_high $capture_low $capture_high $worst]
  if {"clk_core" in [list $from $to] && $worst > $skew_limit} {
    lappend faults [format "%s crossing skew %.1f ps over %.0f" $name $worst $skew_limit]
  }
}
foreach needed {clk_core>clk_d2 clk_d4>clk_core} {
  lassign [split $needed >] from to
  if {![llength [find_timing_paths -from [all_registers -clock $from -edge_triggered -clock_pins] -to [get_clocks $to] -slack_max 1e9]]} {
    lappend faults "no timed path $needed"
  }
}

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "clock_latency: FAIL"
  exit 1
}
puts "clock_latency: PASS, every skew and insertion target met"
