# Insertion delays tuned again on global-route parasitics
#
# The tree stage sets the head chains on placement estimates, which read the
# tree 17 to 44 ps slower than the extracted database does (runs r10 and
# r11). Here each clock's mean arrival at its registers is measured on the
# global routes, and the chain at the head of its tree gains or loses
# buffers until the mean is within half a buffer of its target.

# The flow sources this inside a procedure, so what the procedures below
# share is global.
set ::retune_block [ord::get_db_block]
set ::retune_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::retune_pitch [expr {round(0.648 * [$::retune_block getDbUnitsPerMicron])}]
set ::retune_count 0
set retune_targets {clk_core 350.0 clk_d2 420.0 clk_d4 420.0}

proc retune_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match clock_delay_* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return NULL
}

# Head net of each clock's chain: the clk_core pin, and each divider gate's
# output
proc retune_head {clock} {
  if {$clock eq "clk_core"} {
    return [[$::retune_block findBTerm clk_core] getNet]
  }
  set gate [dict get {clk_d2 u_d2_gate clk_d4 u_d4_gate} $clock]
  foreach inst [$::retune_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match "*${gate}*" [$inst getName]]} {
      return [[$inst findITerm GCLK] getNet]
    }
  }
  error "clock_retune: no divider gate $gate"
}

# Last net of the chain and its length
proc retune_tail {clock} {
  set net [retune_head $clock]
  set count 0
  while {[set next [retune_next $net]] ne "NULL"} {
    set net $next
    incr count
  }
  return [list $net $count]
}

proc retune_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc retune_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc retune_add {clock} {
  lassign [retune_tail $clock] net count
  set driver [retune_driver $net]
  if {$driver eq "NULL"} {
    set pin [lindex [[$::retune_block findBTerm clk_core] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMax] + 3 * [$::retune_block getDbUnitsPerMicron]}]
  } else {
    set box [$driver getBBox]
    set x [expr {[$box xMin] + $::retune_pitch}]
    set y [$box yMin]
  }
  set name "clock_delay_grt_[incr ::retune_count]"
  set buffer [odb::dbInst_create $::retune_block $::retune_master $name]
  set output [odb::dbNet_create $::retune_block "${name}_out"]
  $output setSigType CLOCK
  foreach iterm [retune_loads $net] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc retune_remove {clock} {
  lassign [retune_tail $clock] output count
  if {!$count} {
    error "clock_retune: $clock has no chain buffer left to remove"
  }
  set buffer [retune_driver $output]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [retune_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Mean arrival at the registers at the slow corner, without derates. The
# divider cells and the SRAMs are left out, as in scripts/clock_latency.tcl.
proc retune_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp {^u_clocks[./](u_d[24]_gate[./]|divider_count)} [$inst getName]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "clock_retune: no registers on $clock"
  }
  return [expr {$total / $count}]
}

set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set retune_state {}
dict for {clock target} $retune_targets {
  set mean [retune_mean $clock]
  dict set retune_state $clock [list [lindex [retune_tail $clock] 1] $mean 15.0 $mean]
}

for {set round 1} {$round <= 4} {incr round} {
  set changes {}
  dict for {clock target} $retune_targets {
    lassign [dict get $retune_state $clock] first_count first_mean delay mean
    set steps [expr {round(($target - $mean) / $delay)}]
    if {abs($target - $mean) < 0.5 * $delay || $steps == 0} continue
    dict set changes $clock $steps
  }
  if {![dict size $changes]} break

  global_route -start_incremental
  dict for {clock steps} $changes {
    for {set index 0} {$index < abs($steps)} {incr index} {
      if {$steps > 0} {
        retune_add $clock
      } else {
        retune_remove $clock
      }
    }
  }
  detailed_placement
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing

  dict for {clock steps} $changes {
    lassign [dict get $retune_state $clock] first_count first_mean delay mean
    set now [retune_mean $clock]
    set delay [expr {max(5.0, abs($now - $mean) / abs($steps))}]
    dict set retune_state $clock [list $first_count $first_mean $delay $now]
    puts [format "clock_retune: round %d %s %+d buffers, %.1f ps, %.1f ps a buffer" \
      $round $clock $steps $now $delay]
  }
}

dict for {clock target} $retune_targets {
  lassign [dict get $retune_state $clock] first_count first_mean delay mean
  puts [format "clock_retune: %s chain %d to %d buffers, mean %.1f to %.1f ps on global routes, target %.0f" \
    $clock $first_count [lindex [retune_tail $clock] 1] $first_mean $mean $target]
}

# Constraints again, with the port budgets from the tuned tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
