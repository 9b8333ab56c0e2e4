# Clock-pin slew at the typical corner, for the ECO stage
#
# Sign-off holds each register and macro clock pin to a slew of 60 ps at
# TT on this kit, while every repair of the flow times SS and FF alone.
# Run r22's final database read up to 63.7 ps at TT on the 19 registers of
# one leaf net: the tree builder had left its buffer at its level's branch
# point, 47 um from the registers, and the wire between did the rest.
#
# flow/eco_judge.tcl runs this in sessions of their own, with the typical
# Liberty alone (CORNERS=typical), the mode func and the tree taken as
# built. ECO_CLOCK_STEP says what to do:
#  check   times the router's database (5_3_fillcell.odb) on its own
#          extraction. Where a clock pin reads over the target (55 ps, 5 ps
#          under sign-off's limit) and the buffer that drives its net stands
#          more than 10 um from the centre of that net's sinks, it plans a
#          move of the buffer to that centre (5_4_eco_clock_plan.txt).
#  move    makes the planned moves on the router's database, each buffer
#          legalised with every other cell held; the nets on it lose their
#          wires and are routed globally again (incremental), and the
#          result is written as 5_4_eco_clock_moved.odb, with its DEF and
#          the list of nets to route (5_4_eco_clock_nets.txt).
#  finish  after flow/eco_route.py has routed those nets into
#          5_4_eco_clock_routed.odb: puts the fill back, writes
#          ECO_FINISH_OUT (5_4_eco_clock.odb, which the judges and
#          flow/eco.tcl then start from), and times it at TT on its own
#          extraction. flow/eco.tcl's routed repair ends the same way.
#  report  times ECO_ODB on the parasitics in ECO_CLOCK_SPEF.
# Extraction reorders the database's wires and drops their patches (run
# r23), so no session here writes a database after it has extracted.
# The verdicts go to reports/5_4_eco_<ECO_TAG>_clock_typical.txt, a line
# each, starting with pass or fail, and each move on a line that starts
# with move. A fail on the router's database makes
# the ECO stage run flow/eco.tcl, which writes 5_route.odb from the moved
# database.
#
# The clock pins are those of every register, latch, clock gate and macro
# (all_registers -clock_pins), less the divider's two clock gates under
# u_clocks, which are clock-generation cells (doc/specification.rst,
# Insertion delays and the crossing registers) and which sign-off's count
# leaves out as well.

source $::env(SCRIPTS_DIR)/load.tcl
source flow/mode_sdc.tcl
if {$::env(CORNERS) ne "typical"} {
  error "eco_clock: the session times the typical corner alone, CORNERS is '$::env(CORNERS)'"
}
set step $::env(ECO_CLOCK_STEP)
set tag $::env(ECO_TAG)
set odb $::env(ECO_ODB)
set target 55.0
set limit 60.0
set far_um 10.0
set report $::env(REPORTS_DIR)/5_4_eco_${tag}_clock_typical.txt
set verdicts {}

proc eco_clock_time {spef} {
  if {$spef eq ""} {
    set spef $::env(RESULTS_DIR)/5_4_eco_clock_typical.spef
    if {![info exists ::clock_process_corner]} {
      define_process_corner -ext_model_index 0 X
      set ::clock_process_corner 1
    }
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  read_spef $spef
  if {![info exists ::clock_sdc_read]} {
    mode_sdc_read func
    set ::clock_sdc_read 1
  }
  report_parasitic_annotation
}

# Clock pins over the target, worst first: {slew pin net db-net}
proc eco_clock_over {target} {
  set over {}
  set ::eco_clock_worst {0 "" ""}
  set ::eco_clock_count 0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_clocks.u_d*_gate.* $name]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "eco_clock: no slew at $name"
    }
    incr ::eco_clock_count
    set net [get_nets -of_objects $pin]
    if {$slew > [lindex $::eco_clock_worst 0]} {
      set ::eco_clock_worst [list $slew $name [get_full_name $net]]
    }
    if {$slew > $target} {
      lappend over [list $slew $name [get_full_name $net] [sta::sta_to_db_net $net]]
    }
  }
  if {$::eco_clock_count == 0} {
    error "eco_clock: no clock pins found"
  }
  return [lsort -real -decreasing -index 0 $over]
}

proc eco_clock_verdict {over odb} {
  global target limit
  lassign $::eco_clock_worst slew pin net
  set verdict [expr {[llength $over] == 0 ? "pass" : "fail"}]
  set line [format "%s func typical clock slew %.1f ps at %s, %d of %d clock pins over the %.0f ps target (limit %.0f ps) (%s)" \
    $verdict $slew $pin [llength $over] $::eco_clock_count $target $limit $odb]
  puts "eco_clock: $line"
  foreach item [lrange $over 0 19] {
    puts [format "eco_clock:   %.1f ps %s on %s" {*}[lrange $item 0 2]]
  }
  return $line
}

mode_sdc_load $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan $::env(RESULTS_DIR)/5_4_eco_clock_plan.txt

# Extraction reorders each wire and drops its patches, so a session that
# writes a database writes it before it extracts, and the move session,
# which times nothing, runs from a plan that the check session wrote.
if {$step eq "move"} {
  set moves {}
  set file [open $plan r]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] name x y distance net
    set driver [$block findInst $name]
    if {$driver eq "NULL"} {
      error "eco_clock: no instance $name"
    }
    lappend moves [list $driver $x $y $distance $net]
  }
  close $file
  # Every other cell is held in legalisation
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set moved {}
  foreach move $moves {
    lassign $move driver x y distance name
    set from [$driver getLocation]
    $driver setPlacementStatus PLACED
    $driver setLocation $x $y
    lappend moved $driver
    lappend verdicts [format "move %s from (%.2f, %.2f) by %.1f um to its %s sinks' centre" \
      [$driver getName] [expr {[lindex $from 0] / double($dbu)}] [expr {[lindex $from 1] / double($dbu)}] \
      $distance $name]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  foreach driver $moved {
    set loc [$driver getLocation]
    lappend verdicts [format "  legalised at (%.2f, %.2f)" [expr {[lindex $loc 0] / double($dbu)}] \
      [expr {[lindex $loc 1] / double($dbu)}]]
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach line $verdicts {
    puts "eco_clock: $line"
  }
  puts "eco_clock: [dict size $touched] nets to route again: [dict keys $touched]"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_clock_congestion.rpt
  # flow/eco_route.py routes them with every other net held
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_clock_moved.odb
  write_def $::env(RESULTS_DIR)/5_4_eco_clock_moved.def
  set file [open $::env(RESULTS_DIR)/5_4_eco_clock_nets.txt w]
  puts $file [join [dict keys $touched] "\n"]
  close $file
} else {
  if {$step eq "finish"} {
    # The routed result of flow/eco_route.py: fill and supplies, written as
    # 5_4_eco_clock.odb, then timed
    filler_placement $::env(FILL_CELLS)
    # global_connect skips do-not-touch cells, among them flow/eco.tcl's
    # delay cells, so the mark is lifted while the supplies are tied
    set protected {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst isDoNotTouch]} {
        lappend protected $inst
        $inst setDoNotTouch 0
      }
    }
    global_connect
    foreach inst $protected {
      $inst setDoNotTouch 1
    }
    if {![design_is_routed]} {
      error "eco_clock: the design has unrouted nets"
    }
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_FINISH_OUT)
  }
  set spef [expr {$step eq "report" ? $::env(ECO_CLOCK_SPEF) : ""}]
  eco_clock_time $spef
  set over [eco_clock_over $target]
  lappend verdicts [eco_clock_verdict $over $odb]
}

if {$step eq "check" && [llength $over] > 0} {
  # The leaf buffers to move, with the centre of their sinks
  set moves {}
  foreach item $over {
    set net [lindex $item 3]
    if {[dict exists $moves [$net getName]]} continue
    set driver ""
    set xs 0
    set ys 0
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } else {
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $sinks == 0} {
      lappend verdicts "fail no mend for [$net getName]: its driver is not a buffer"
      continue
    }
    set box [$driver getBBox]
    set dx [expr {$xs / $sinks - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$ys / $sinks - ([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {(abs($dx) + abs($dy)) / $dbu}]
    if {$distance <= $far_um} {
      lappend verdicts [format "fail no mend for %s: its buffer %s stands %.1f um from its sinks" \
        [$net getName] [$driver getName] $distance]
      continue
    }
    dict set moves [$net getName] [join [list [$driver getName] [expr {round([$box xMin] + $dx)}] \
      [expr {round([$box yMin] + $dy)}] [format %.1f $distance] [$net getName]] "\t"]
  }
  if {[dict size $moves] > 0} {
    set file [open $plan w]
    puts $file [join [dict values $moves] "\n"]
    close $file
  }
}

# The move and finish steps add their lines to those of the check
set file [open $report [expr {$step in {move finish} ? "a" : "w"}]]
foreach line $verdicts {
  puts $file $line
}
close $file
