# Before the tree: clock gates free to move, SRAM clock pins taken off

set block [ord::get_db_block]

# The floorplan marks every clock gate do-not-touch, which stops the tree
# builder from moving their clock pins onto its buffers.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}

# SRAM clock pins
# The tree builder puts every SRAM on a macro tree of its own, clocked well
# ahead of the registers that talk to it. The pins are taken off here and
# hung on the register tree of their clock after it is built.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "SRAM [$inst getName] has no clock pin on a net"
  }
  dict set ::sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts_prepare: [dict size $::sram_clocks] SRAM clock pins taken off the clock nets"

# Divider branch
# The divider counter and the two divider gates are taken off clk_core too.
# On its net they would count as sinks with the whole divided trees behind
# them, and the tree builder would delay every clk_core register to match.
# flow/clock_tree.tcl hangs them on a branch of their own at the root.
set ::divider_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {([string match ICG* $master] && [regexp {^u_clocks[./]u_d[24]_gate[./]} $name]) ||
      ([string match SDFH* $master] && [regexp {^u_clocks[./]divider_count} $name])} {
    set pin [$inst findITerm CLK]
    lappend ::divider_pins $pin
    $pin disconnect
  }
}
if {[llength $::divider_pins] != 4} {
  error "expected the divider's two gates and two counter flops, found [llength $::divider_pins]"
}

# The lockup latch behind a counter flop must open on the counter's own
# clock, so it moves to the divider branch too.
set counter_outputs [lmap pin $::divider_pins {
  expr {[string match SDFH* [[[$pin getInst] getMaster] getName]] ? [[[$pin getInst] findITerm QN] getNet] : "NULL"}
}]
set lockups 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup* [$inst getName]]} continue
  if {[[[$inst findITerm D] getNet] getName] ni [lmap net $counter_outputs {expr {$net eq "NULL" ? "" : [$net getName]}}]} continue
  set pin [$inst findITerm CLK]
  lappend ::divider_pins $pin
  $pin disconnect
  incr lockups
}
if {$lockups < 1 || $lockups > 2} {
  error "expected one or two lockup latches behind the divider counter, found $lockups"
}

# Divider beside the clock pin
# The divided trees start at the divider gates, so every micron between the
# clk_core pin and the gates is latency that clk_d2 and clk_d4 carry on top
# of their own trees. The counter, its enable logic and the gates move next
# to the pin, and detailed placement makes room.
set divider_cells {}
foreach pin $::divider_pins {
  dict set divider_cells [[$pin getInst] getName] [$pin getInst]
}
foreach pin $::divider_pins {
  set inst [$pin getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set frontier [list [[$inst findITerm ENA] getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master] || [string match ICG* $master] || [[$driver getMaster] isBlock]} continue
        dict set divider_cells [$driver getName] $driver
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
}
set clock_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set dbu [$block getDbUnitsPerMicron]
set x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set y [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]
set step [expr {round(1.5 * $dbu)}]
set index 0
dict for {name inst} $divider_cells {
  $inst setLocation [expr {$x + ($index % 4 - 2) * $step}] [expr {$y + ($index / 4) * round(0.27 * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}
detailed_placement
puts "cts_prepare: [dict size $divider_cells] divider cells moved beside the clk_core pin"

puts "cts_prepare: divider gates and counter taken off clk_core"
