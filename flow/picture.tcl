# Instance boxes of the placed or routed design, by unit, for the picture

set placed build/flow/results/asap7/gmundena_rra/base/3_place.odb
if {[info exists ::env(PICTURE_ODB)]} {
  set placed $::env(PICTURE_ODB)
}
read_db $placed
set boxes build/flow/placed_boxes.txt
if {[info exists ::env(PICTURE_BOXES)]} {
  set boxes $::env(PICTURE_BOXES)
}
set block [ord::get_db_block]
set out [open $boxes w]

set die [$block getDieArea]
puts $out "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  # Fill, decap and tap cells would cover the picture of a routed database
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {![regexp {^(u_[a-z]+)[./]} [$inst getName] -> kind]} {
    set kind other
  }
  puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
