# Core size and protected clock cells, before the floorplan is made

# Scan netlist
# The scan replacement runs on the synthesized database before the floorplan
# (mk/flow.mk), so a database rebuilt without it must stop here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] is no scan flop: run flow/scan_replace.tcl on 1_synth.odb first"
  }
}

# Core size
# The outline is fixed since RTL freeze: the core of 4,675 sites by 584 rows
# (252.45 x 157.68 um, die 256.77 x 162.00 um) is what 54% utilization of
# the frozen scan netlist gave, and the specification's die area limit is
# that outline's. The utilization that the netlist now reaches in it is
# printed, and scripts/utilization.tcl judges it at placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site_width 0.054
set row_height 0.270
set core_width [expr {$site_width * $::env(FLOW_CORE_SITES)}]
set core_height [expr {$row_height * $::env(FLOW_CORE_ROWS)}]
set margin $::env(FLOW_CORE_MARGIN)

set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, %.1f%% of the core before placement" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area * $::env(FLOW_PLACE_GROWTH) + $macro_area) / ($core_width * $core_height)}]]

# Clock cells
# The divider gates carry the generated clocks, so no repair may remove or
# resize them or any other clock gate.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
