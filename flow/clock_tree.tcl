# After the tree: SRAM clock pins, the divider branch, the insertion targets,
# then the constraints against the built tree and timing repair at both corners

set ::tree_block [ord::get_db_block]
set ::tree_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::tree_count 0

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Leaf nets of a tree: nets below its root, through its buffers, that clock
# registers. Clock gates end the walk.
proc tree_leaves {net} {
  set leaves {}
  set clocks_registers 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[tree_leaves $output]
      }
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
      set clocks_registers 1
    }
  }
  if {$clocks_registers} {
    lappend leaves $net
  }
  return $leaves
}

# One buffer from net to the given loads, placed at the location given
proc insert_delay {net loads location} {
  set name "clock_delay_[incr ::tree_count]"
  set buffer [odb::dbInst_create $::tree_block $::tree_buffer $name]
  set output [odb::dbNet_create $::tree_block "${name}_out"]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $output
}

# The last buffer of a delay chain taken out again
proc remove_delay {output} {
  set buffer [[driver_of $output] getInst]
  set input [[$buffer findITerm A] getNet]
  foreach iterm [loads_of $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $input
}

proc sta_pins {iterms} {
  return [lmap iterm $iterms {sta::find_pin [$iterm getName]}]
}

# Mean clock arrival in ps at the slow corner, without derates
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc register_pins {clock skip} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getName] in $skip} continue
    lappend pins $pin
  }
  return $pins
}

proc refresh {} {
  estimate_parasitics -placement
}

set_propagated_clock [all_clocks]

# SRAM clock pins
# Each SRAM is clocked beside the leaf of its own clock's register tree whose
# buffer stands nearest its clock pin.
dict for {name net_name} $::sram_clocks {
  set inst [$::tree_block findInst $name]
  set pin [$inst findITerm clk]
  lassign [center [$pin getBBox]] x y
  set best NULL
  set best_distance 0
  foreach leaf [tree_leaves [$::tree_block findNet $net_name]] {
    lassign [center [[driver_of $leaf] getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no register leaf of $net_name for SRAM $name"
  }

  # A buffer of its own at the pin, fed like that leaf's buffer. On the leaf
  # itself the SRAM's pin and wire made the leaf and the SRAM 15 to 35 ps
  # later than the rest of clk_d2 (run r19).
  set leaf_buffer [[driver_of $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $::tree_block [$leaf_buffer getMaster] "clock_sram_[incr ::tree_count]"]
  set output [odb::dbNet_create $::tree_block "[$buffer getName]_out"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock_tree: SRAM %s on a buffer of its own beside %s, %.1f um from that leaf's buffer" \
    $name [$best getName] [expr {$best_distance / double([$::tree_block getDbUnitsPerMicron])}]]
}

# Divider branch
# The divider counter, its lockup latches and the two divider gates are
# clock-generation cells.
# They hang on their own buffer at the root, ahead of the clk_core tree, so
# that the divided clocks can reach their sinks later than clk_core's, and
# they are left out of clk_core's insertion and skew figures.
set divider_cells [lmap pin $::divider_pins {$pin getInst}]
set divider_names [lmap inst $divider_cells {$inst getName}]

set root_net [[$::tree_block findBTerm clk_core] getNet]
set early_net [odb::dbNet_create $::tree_block clk_core_divider]
$early_net setSigType CLOCK
set early_buffer [odb::dbInst_create $::tree_block \
  [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clk_core_divider_buffer]
[$early_buffer findITerm A] connect $root_net
[$early_buffer findITerm Y] connect $early_net
set x 0
set y 0
foreach inst $divider_cells {
  lassign [center [$inst getBBox]] inst_x inst_y
  incr x $inst_x
  incr y $inst_y
}
$early_buffer setLocation [expr {$x / [llength $divider_cells]}] [expr {$y / [llength $divider_cells]}]
$early_buffer setPlacementStatus PLACED
foreach pin $::divider_pins {
  $pin connect $early_net
}

# Insertion delays
# Targets at the slow corner: clk_core 350 ps at its registers, clk_d2 and
# clk_d4 420 ps from the clk_core pin. Each is reached by a chain of buffers
# at the head of its tree: between the pin and clk_core's first buffer, and
# between each divider gate and its clock's first buffer, where the delay
# counts at each corner on its own. The chain grows by about half the
# remaining gap a round, measured each time without derates, until the mean
# is within half a buffer of its target. Its buffers stand in a row, so that
# legalization moves them little.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set core_loads {}
foreach iterm [loads_of $root_net] {
  if {[$iterm getInst] ne $early_buffer} {
    lappend core_loads $iterm
  }
}
set clock_pin [lindex [[$::tree_block findBTerm clk_core] getBPins] 0]
lassign [center [lindex [$clock_pin getBoxes] 0]] pin_x pin_y

# The chains are tuned on placement estimates, which read this tree slower
# than the extraction of the routed database: by 17.2, 43.8 and 29.1 ps
# for clk_core, clk_d2 and clk_d4 on the final database of run r11, 23 ps of
# it on the divider branch. Neither global-route parasitics (348.6, 419.9
# and 409.3 ps on the same tree) nor one clock-wire RC for every tree
# agreed with the extraction (runs/r12_insertion_delay.rst), so each
# target is raised by its clock's measured difference (TREE_EXTRACTION_GAP).
set tree_gap $::env(TREE_EXTRACTION_GAP)
set chains {}
dict set chains clk_core [list $root_net $core_loads [list $pin_x [expr {$pin_y + 3 * [$::tree_block getDbUnitsPerMicron]}]] \
  [expr {350.0 + [dict get $tree_gap clk_core]}]]
foreach clock {clk_d2 clk_d4} gate {u_d2_gate u_d4_gate} {
  foreach inst $divider_cells {
    if {[string match "*${gate}*" [$inst getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      dict set chains $clock [list $net [loads_of $net] [center [$inst getBBox]] \
        [expr {420.0 + [dict get $tree_gap $clock]}]]
    }
  }
}

# clk_core stops after the divider gates, as in the constraints
set gate_loads {}
foreach clock {clk_d2 clk_d4} {
  lappend gate_loads {*}[sta_pins [lindex [dict get $chains $clock] 1]]
}
set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] $gate_loads

refresh

# Early registers of the divided clocks
# The tree builder gives a clock gate with a few dozen registers a shallower
# tree than the thousands of ungated registers of its clock. On clk_d2 the
# reorder tracker's gated entries came out at 423 to 455 ps and the ungated
# registers at 461 to 497 ps (run r19), 80 ps in all. The registers of each
# tree net whose latest one arrives more than 50 ps ahead of its clock's
# latest sink move behind one delay buffer, about 24 ps later. Buffers and
# gates on the same net stay where they are. clk_core is left alone, since
# its crossing registers sit late on purpose.
set lift_window 50.0
foreach clock {clk_d2 clk_d4} {
  set net_sinks {}
  set net_latest {}
  set latest 0.0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [get_property $pin arrival_max_rise]
    set name [[$iterm getNet] getName]
    set latest [expr {max($latest, $arrival)}]
    dict lappend net_sinks $name $iterm
    if {![dict exists $net_latest $name] || [dict get $net_latest $name] < $arrival} {
      dict set net_latest $name $arrival
    }
  }
  set lifted 0
  set moved 0
  dict for {name arrival} $net_latest {
    if {$arrival >= $latest - $lift_window} continue
    set net [$::tree_block findNet $name]
    insert_delay $net [dict get $net_sinks $name] [center [[driver_of $net] getBBox]]
    incr lifted
    incr moved [llength [dict get $net_sinks $name]]
  }
  puts [format "clock_tree: %s %d sinks on %d nets behind a delay buffer, latest sink %.1f ps" \
    $clock $moved $lifted $latest]
}
refresh

set sinks {}
foreach clock {clk_core clk_d2 clk_d4} {
  dict set sinks $clock [register_pins $clock $divider_names]
}

set pitch [expr {round(0.648 * [$::tree_block getDbUnitsPerMicron])}]
# Each round measures every clock again, since a chain on one clock moves
# the others: the first clk_core buffer takes the clk_core loads off the
# root net, and the divider gates on that net then switch about 24 ps
# earlier (run r13). A chain buffer adds about 24 ps, so each clock ends
# within half a buffer of its target. A clock that would add again after
# a removal stays where it is, so that no clock goes back and forth.
set buffer_delay 24.0
set state {}
dict for {clock chain} $chains {
  lassign $chain net loads location target
  dict set state $clock [list $net 0 0]
  puts [format "clock_tree: %s tree alone %.1f ps, target %.0f" $clock \
    [mean_arrival [dict get $sinks $clock]] $target]
}
for {set round 0} {$round < 12} {incr round} {
  set changed 0
  dict for {clock chain} $chains {
    lassign $chain net loads location target
    lassign [dict get $state $clock] output count last
    set gap [expr {$target - [mean_arrival [dict get $sinks $clock]]}]
    if {abs($gap) <= 0.5 * $buffer_delay} continue
    if {$gap < 0} {
      if {!$count} continue
      set output [remove_delay $output]
      incr count -1
      dict set state $clock [list $output $count -1]
      incr changed
      continue
    }
    if {$last < 0} continue
    set added [expr {max(1, int($gap / $buffer_delay / 2))}]
    for {set index 0} {$index < $added} {incr index} {
      lassign $location x y
      set place [list [expr {$x + $count * $pitch}] $y]
      if {$count} {
        set output [insert_delay $output [loads_of $output] $place]
      } else {
        set output [insert_delay $net $loads $place]
      }
      incr count
    }
    dict set state $clock [list $output $count 1]
    incr changed
  }
  if {!$changed} break
  refresh
}
refresh
dict for {clock chain} $state {
  lassign $chain output count
  puts [format "clock_tree: %s %d delay buffers, %.1f ps" $clock $count \
    [mean_arrival [dict get $sinks $clock]]]
}

# Crossing registers
# The clk_core registers that launch into or capture from clk_d2 and clk_d4
# get one more buffer on their leaf, which moves them towards the divided
# clocks' registers, so that the skew at every crossing stays inside 80 ps
# while clk_core keeps its own 80 ps.
set crossing {}
foreach {from to} {clk_core clk_d2 clk_core clk_d4 clk_d2 clk_core clk_d4 clk_core} {
  set paths [find_timing_paths -from [all_registers -clock $from -edge_triggered -clock_pins] \
    -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 20 -unique_paths_to_endpoint \
    -slack_max 1e9]
  puts "clock_tree: [llength $paths] paths $from>$to"
  foreach path $paths {
    set pin [expr {$from eq "clk_core" ? [get_property $path startpoint] : [get_property $path endpoint]}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set crossing [$inst getName] [$inst findITerm CLK]
  }
}
set crossing_pins [sta_pins [dict values $crossing]]
set crossing_target 385.0
set before [mean_arrival $crossing_pins]
set leaves {}
dict for {name iterm} $crossing {
  dict lappend leaves [[$iterm getNet] getName] $iterm
}
dict for {leaf iterms} $leaves {
  insert_delay [$::tree_block findNet $leaf] $iterms [center [[driver_of [$::tree_block findNet $leaf]] getBBox]]
}
refresh
puts [format "clock_tree: %d clk_core crossing registers on %d leaves, from %.1f to %.1f ps (aim %.0f)" \
  [dict size $crossing] [dict size $leaves] $before [mean_arrival $crossing_pins] $crossing_target]

# New buffers onto the rows and the supplies
detailed_placement
global_connect
refresh
dict for {clock chain} $chains {
  lassign $chain net loads location target
  puts [format "clock_tree: %s %d delay buffers, mean %.1f ps at its registers after legalization, target %.0f" \
    $clock [lindex [dict get $state $clock] 1] [mean_arrival [dict get $sinks $clock]] $target]
}

# Constraints against the built tree
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
refresh

# The tree before repair, for the latency report
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Hold misses before repair, by clocks and by the pin they end on
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  set key "[get_full_name [get_property $path startpoint_clock]]>[get_full_name [get_property $path endpoint_clock]] [lindex [split $end /] end]"
  dict incr misses $key
}
dict for {key count} $misses {
  puts "clock_tree: hold misses $key $count"
}

# Timing repair at both corners
# The kit's hold buffers (HB1xp67 to HB4xp67) fall under the platform's bar
# on weak cells, so hold repair only had full buffers and ran out at 3% of
# the instances with 4,200 endpoints still short (runs/r07). They are freed
# for hold repair alone, which gets at most 8% of the instances, and what it
# leaves goes to the repair after global routing.
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {[catch {repair_timing_helper -hold -max_buffer_percent 8} message]} {
  puts "clock_tree: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
refresh
report_clock_skew
source flow/timing_summary.tcl
