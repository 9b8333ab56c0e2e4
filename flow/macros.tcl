# SRAM placement along the data flow, west to east
#
# fakeram pins are all on the left edge, on M4, so R0 faces the pins west
# and MY faces them east. Every macro faces its pins to the logic that
# drives it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_x0 [expr {[$core xMin] / double($dbu)}]
set ::core_y0 [expr {[$core yMin] / double($dbu)}]
set ::core_x1 [expr {[$core xMax] / double($dbu)}]
set ::core_y1 [expr {[$core yMax] / double($dbu)}]
set ::site_width 0.054
set ::row_height 0.270
set top [expr {$::core_y1 - $::row_height}]

# One macro instance by its unit and wrapper instance, whatever the separator
proc find_macro {unit wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${unit}\[./\]${wrapper}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $unit/$wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Lower-left corner snapped down to the site and row grid of the core.
# place_macro then moves it by up to a track to put the pins on the M4
# tracks, so macros on the north edge hang one row below it.
proc place_on_grid {inst x y orientation} {
  set x [expr {$::core_x0 + $::site_width * floor(($x - $::core_x0) / $::site_width + 1e-6)}]
  set y [expr {$::core_y0 + $::row_height * floor(($y - $::core_y0) / $::row_height + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set stations [find_macro u_parser u_stations]
set keys [find_macro u_cipher u_keys]
set links [find_macro u_buffer u_links]
set slots [find_macro u_reorder u_slots]
set sessions [find_macro u_reorder u_sessions]
set banks {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  lappend banks [find_macro u_buffer $bank]
}

# Frame buffer
# The banks stand on the south edge in two facing pairs, each around a
# channel for the buffer manager, with their backs together in the middle.
# The backs stand exactly two halos apart, so that no row is left between
# them: a row of a micron there gets no rail.
# The east end leaves room for the reassembler and the output registers,
# which must sit within about 25 um of the east edge.
set east_room 25.0
set bank_channel 20.0
set back_gap [expr {2 * [lindex $::env(MACRO_PLACE_HALO) 0]}]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set row_width [expr {4 * $bank_width + 2 * $bank_channel + $back_gap}]
set x [expr {$::core_x1 - $east_room - $row_width}]
set bank_x0 $x
foreach bank $banks orientation {MY R0 MY R0} gap [list $bank_channel $back_gap $bank_channel 0] {
  place_on_grid $bank $x $::core_y0 $orientation
  set x [expr {$x + $bank_width + $gap}]
}

# Chunk links, west of the banks, facing the buffer manager's link logic
set link_channel 10.0
lassign [macro_size $links] link_width link_height
place_on_grid $links [expr {$bank_x0 - $link_channel - $link_width}] $::core_y0 MY

# Session macros
# Slots and sessions hang from the north edge above the banks and face each
# other across the reorder tracker's update pipeline.
set tracker_channel 24.0
lassign [macro_size $slots] slots_width slots_height
lassign [macro_size $sessions] sessions_width sessions_height
set slots_x [expr {$bank_x0 + $bank_width}]
place_on_grid $slots $slots_x [expr {$top - $slots_height}] MY
place_on_grid $sessions [expr {$slots_x + $slots_width + $tracker_channel}] \
  [expr {$top - $sessions_height}] R0

# Input side
# The station table sits in the north-west corner beside the parser, and
# the key SRAM on the north edge at the west end of the cipher.
lassign [macro_size $stations] stations_width stations_height
place_on_grid $stations $::core_x0 [expr {$top - $stations_height}] MY
lassign [macro_size $keys] keys_width keys_height
set keys_x [expr {$::core_x0 + 0.18 * ($::core_x1 - $::core_x0)}]
place_on_grid $keys $keys_x [expr {$top - $keys_height}] MY

# Room for hold buffers
# A 5 um strip in front of every pin edge is kept at half density in global
# placement, so that the hold buffers at the SRAM inputs find room beside
# the pins. The detailed placer takes a partial blockage for a hard one and
# rejects the row-end taps inside it, so the strips are removed again after
# global placement (strips.tcl).
set strip 5.0
foreach inst [concat $banks [list $links $slots $sessions $stations $keys]] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set region [list [expr {max($::core_x0, $x0 - $strip)}] $y0 $x0 $y1]
  } else {
    set region [list $x1 $y0 [expr {min($::core_x1, $x1 + $strip)}] $y1]
  }
  create_blockage -region $region -max_density 50
}

source flow/macro_check.tcl
