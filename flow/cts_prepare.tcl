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
puts "cts_prepare: divider gates and counter taken off clk_core"
