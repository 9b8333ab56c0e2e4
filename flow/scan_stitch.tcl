# Scan chains, stitched by location after the first global placement
#
# Chains 0 to 7 take the clk_d4, clk_core and clk_d2 registers in that order,
# west to east as the units lie, cut into eight equal parts, so that a chain
# changes tree at most once, or three times where it passes the divider
# counter. A DLLx1 lockup latch on the launching register's clock sits at
# each change. Chain 8 takes the ring_clk registers.

set ::scan_block [ord::get_db_block]
set ::scan_dbu [$::scan_block getDbUnitsPerMicron]
set ::scan_band [expr {round(10.0 * $::scan_dbu)}]
set ::scan_lockups 0
set ::scan_trees {}

# The tree that clocks a register: the clock port, or the divider gate of a
# divided clock, found by walking back through buffers and clock gates
proc clock_tree {net} {
  if {[dict exists $::scan_trees $net]} {
    return [dict get $::scan_trees $net]
  }
  set tree ""
  foreach bterm [$net getBTerms] {
    set tree [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$tree ne "" || ![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[regexp {u_(d[24])_gate[./]} [$driver getName] -> divided]} {
      set tree clk_$divided
    } else {
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "clock of [$net getName] lost at [$driver getName]"
      }
      set tree [clock_tree [$input getNet]]
    }
  }
  dict set ::scan_trees $net $tree
  return $tree
}

# Scan flops of one tree in serpentine order over 10 um columns
proc scan_order {tree} {
  set keyed {}
  foreach inst [$::scan_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_tree [[$inst findITerm CLK] getNet]] ne $tree} continue
    lassign [$inst getLocation] x y
    set column [expr {$x / $::scan_band}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc first_stage {inst} {
  return [regexp {[./]stage1(\[[0-9]+\])?(\$_[A-Z0-9_]+_)?$} [$inst getName]]
}

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# A chain must not end on a synchronizer's first stage. The last register
# that is none moves to the end, since the tail may hold several first stages.
proc settle_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![first_stage $inst]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "chain holds only synchronizer first stages"
}

proc port_net {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $bterm connect $net
  }
  return $net
}

# Scan output port moved from its constant to the last register. The
# constant's buffer and tie cell go once nothing else uses them.
proc remove_constant {net} {
  set terms [$net getITerms]
  if {[llength [$net getBTerms]] || [llength $terms] > 1} {
    return
  }
  foreach iterm $terms {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      error "[$net getName] was driven by [$driver getName] ($master), not a constant"
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_constant $input
    }
  }
  odb::dbNet_destroy $net
}

proc drive_scan_out {index net} {
  set bterm [$::scan_block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm connect $net
  if {$old ne "NULL"} {
    remove_constant $old
  }
}

proc lockup_latch {chain_index launch} {
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  set name "scan_lockup_${chain_index}_[incr ::scan_lockups]"
  set latch [odb::dbInst_create $::scan_block $master $name]
  [$latch findITerm D] connect [net_of $launch QN]
  [$latch findITerm CLK] connect [net_of $launch CLK]
  set output [odb::dbNet_create $::scan_block "${name}_q"]
  [$latch findITerm Q] connect $output
  lassign [$launch getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

proc stitch {chain_index chain domains} {
  set previous_net [port_net "scan_in\[$chain_index\]"]
  set previous {}
  foreach inst $chain {
    if {$previous ne "" && [dict get $domains $previous] ne [dict get $domains $inst]} {
      set previous_net [lockup_latch $chain_index $previous]
    }
    [$inst findITerm SI] connect $previous_net
    set previous $inst
    set previous_net [net_of $inst QN]
  }
  drive_scan_out $chain_index $previous_net
}

# Core chains
# The divider counter is clocked from its own early branch at the root of
# clk_core, about 250 ps ahead of the clk_core registers, so it counts as a
# tree of its own and gets a lockup latch on either side.
set domains {}
set core_registers {}
foreach clock {clk_d4 clk_core clk_d2} {
  foreach inst [scan_order $clock] {
    if {[regexp {^u_clocks[./]divider_count} [$inst getName]]} {
      dict set domains $inst clk_core_divider
    } else {
      dict set domains $inst $clock
    }
    lappend core_registers $inst
  }
}
set total [llength $core_registers]
set start 0
set report {}
for {set chain_index 0} {$chain_index < 8} {incr chain_index} {
  set end [expr {($chain_index + 1) * $total / 8}]
  set chain [settle_end [lrange $core_registers $start [expr {$end - 1}]]]
  stitch $chain_index $chain $domains
  lappend report [list $chain_index [llength $chain] [lsort -unique [lmap inst $chain {dict get $domains $inst}]]]
  set start $end
}

# Ring chain
set ring_registers [settle_end [scan_order ring_clk]]
foreach inst $ring_registers {
  dict set domains $inst ring_clk
}
stitch 8 $ring_registers $domains
lappend report [list 8 [llength $ring_registers] ring_clk]

# Every scan flop in exactly one chain
set scan_flops 0
foreach inst [$::scan_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained [expr {$total + [llength $ring_registers]}]
if {!$scan_flops || [dict size $domains] != $chained || $chained != $scan_flops} {
  error "$chained chained registers ([dict size $domains] distinct) for $scan_flops scan flops"
}

global_connect
foreach line $report {
  lassign $line chain_index length clocks
  puts "scan_stitch: chain $chain_index, $length registers, [join $clocks {, }]"
}
