# The ECO hold plan, shared by flow/eco_judge.tcl and flow/eco.tcl
#
# results/5_4_eco_hold_plan.tcl holds 'eco_swap_cell INSTANCE MASTER'
# lines, threshold-voltage swaps, and 'eco_hold_cell ENDPOINT CELL' lines,
# a delay cell CELL in front of ENDPOINT, a register or macro pin or an
# output port. Each judge of the hold plan first replays the lines that the
# judges before it wrote, so that the plan holds each fix once.

set ::eco_hold_cells {}

# The pin in front of which a delay cell goes in: for an output port, the
# port's own pin.
proc eco_hold_endpoint {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    return [sta::get_port_pin $port]
  }
  return [get_pins $name]
}

proc eco_hold_cell {endpoint cell} {
  set inst [insert_buffer -buffer_cell [get_lib_cells */$cell] \
    -load_pins [eco_hold_endpoint $endpoint] -buffer_name eco_hold -net_name eco_hold_net]
  lappend ::eco_hold_cells $inst
  return $inst
}

# 'what' is all, swaps (eco_swap_cell lines alone) or cells (eco_hold_cell
# lines alone)
proc eco_hold_replay {plan {what all}} {
  if {[file exists $plan]} {
    set file [open $plan r]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^eco_swap_cell } $line] && $what in {all swaps}
          || [regexp {^eco_hold_cell } $line] && $what in {all cells}} {
        eval $line
      }
    }
    close $file
  }
  puts "eco_hold: $::eco_swaps swaps and [llength $::eco_hold_cells] delay cells replayed from $plan ($what)"
}

# Threshold-voltage swaps of the ECO plan: 'eco_swap_cell INSTANCE MASTER'
# lines. The kit's LVT, RVT and SLVT flavours of a cell share one layout
# footprint, so a swap needs no new placement or routing.
set ::eco_swaps 0

# The SLVT flavour of a cell, the fastest, or "" if it is SLVT already or
# has none
proc eco_fast_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem vt]} {
    return ""
  }
  set fast ${stem}SL
  if {[llength [get_lib_cells -quiet */$fast]] == 0} {
    return ""
  }
  return $fast
}

set ::eco_swapped {}
proc eco_swap_cell {name master} {
  lappend ::eco_swapped $name
  replace_cell [get_cells $name] [get_lib_cells */$master]
  incr ::eco_swaps
}

# The RVT flavour of a cell, the slowest, or "" if it is RVT already or
# has none
proc eco_slow_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} {
    return ""
  }
  set slow ${stem}R
  if {[llength [get_lib_cells -quiet */$slow]] == 0} {
    return ""
  }
  return $slow
}

# Instances that drive the data path of the worst hold (or, with delay max,
# setup) path to a pin, from
# the endpoint back to the launching register, which is the last one; the
# walk stops at an input port or the clock network, and macros and clock
# gates are left out. A path's pins come from its endpoint back.
proc eco_hold_path_cells {pin {delay min}} {
  set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set cells {}
  foreach path_pin [[[lindex $ends 0] path] pins] {
    if {[$path_pin is_top_level_port]} break
    if {[get_property $path_pin direction] ne "output"} continue
    if {[sta::is_clock $path_pin]} break
    set inst [$path_pin instance]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} break
    if {$name ni $cells} {
      lappend cells $name
    }
    if {[regexp {^(SDF|DFF|DLL)} $master]} break
  }
  return $cells
}

# Pins over a slew limit, from report_check_types, at the session's corner
proc eco_slew_pins {} {
  set file [file join $::env(RESULTS_DIR) eco_slew.rpt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set in [open $file r]
  set pins {}
  foreach line [split [read $in] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> name]} {
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  close $in
  return $pins
}

# The instance that drives a pin's net, or "" for a port
proc eco_driver {name} {
  set pin [get_pins $name]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    return [get_full_name [$driver instance]]
  }
  return ""
}

# The routed database that the ECO starts from: the router's own, or its
# copy with clock buffers moved for the slew at the typical corner
# (flow/eco_clock.tcl), where the stage's first judge wrote one
proc eco_routed_odb {} {
  if {[file exists $::env(RESULTS_DIR)/5_4_eco_clock.odb]} {
    return 5_4_eco_clock.odb
  }
  return 5_3_fillcell.odb
}

# flow/eco_clock.tcl and flow/eco_route.py are not among the ECO stage's
# key files in mk/flow.mk (STAGE_FILES_eco), so their SHA-256 sums stand
# here, in a key file, and the clock step stops if either file differs:
# a change to either must come with its new sum here, which reruns the
# stage.
set ::eco_clock_sums {
  flow/eco_clock.tcl ef7b830d997af877545b41f8018d5993d097136e3d7e9b7e9b6e1a339f9cd502
  flow/eco_route.py fa6cb67e840c172a31643d9aee38f7a18aebb659751109d8aa81383313cebd23
}
proc eco_clock_sums_check {} {
  foreach {name sum} $::eco_clock_sums {
    set now [lindex [exec sha256sum $name] 0]
    if {$now ne $sum} {
      error "eco: $name has SHA-256 $now, not $sum as flow/eco_hold.tcl says"
    }
  }
}

# The clock-slew step at the typical corner: flow/eco_clock.tcl in a
# session of its own, with the typical Liberty alone, and for a move,
# flow/eco_route.py and flow/eco_clock.tcl's finish after it. Logs go to
# logs/5_4_eco_<tag>_clock_*.log.
proc eco_clock_run {name command vars} {
  set saved {}
  dict for {var value} $vars {
    if {[info exists ::env($var)]} {
      dict set saved $var $::env($var)
    }
    set ::env($var) $value
  }
  set log $::env(LOG_DIR)/$name.log
  puts "eco: $name, log $log"
  set status [catch {exec {*}$command > $log 2>@1} message]
  dict for {var value} $vars {
    if {[dict exists $saved $var]} {
      set ::env($var) [dict get $saved $var]
    } else {
      unset ::env($var)
    }
  }
  if {$status != 0} {
    error "eco: $name failed ($message), see $log"
  }
}

# flow/eco_route.py on results/<stem>.odb and its DEF
proc eco_route_run {name stem nets routed} {
  set results $::env(RESULTS_DIR)
  eco_clock_run $name [concat $::env(OPENROAD_CMD) -no_splash -python flow/eco_route.py] \
    [dict create ECO_ROUTE_IN $results/$stem.odb ECO_ROUTE_DEF $results/$stem.def \
      ECO_ROUTE_NETS $results/$nets ECO_ROUTE_OUT $results/$routed \
      ECO_ROUTE_DRC $::env(REPORTS_DIR)/${name}_drc.rpt]
}

# The routed ECO of flow/eco.tcl, from its session: the database so far and
# its DEF are written, the nets without wires routed by flow/eco_route.py,
# and the fill put back by flow/eco_clock.tcl's finish step, which writes
# results/<out> and times it at TT (report 5_4_eco_<tag>_clock_typical.txt)
proc eco_route_session {tag nets out} {
  eco_clock_sums_check
  set results $::env(RESULTS_DIR)
  set stem 5_4_eco_${tag}_moved
  # The router runs on the access points stored in the database
  # (flow/eco_route.py), so new and resized cells get theirs here
  pin_access
  orfs_write_db $results/$stem.odb
  write_def $results/$stem.def
  set file [open $results/5_4_eco_${tag}_nets.txt w]
  puts $file [join $nets "\n"]
  close $file
  set routed [file rootname $out]_routed.odb
  eco_route_run 5_4_eco_${tag}_route $stem 5_4_eco_${tag}_nets.txt $routed
  set report $::env(REPORTS_DIR)/5_4_eco_${tag}_clock_typical.txt
  file delete $report
  eco_clock_run 5_4_eco_${tag}_finish [concat $::env(OPENROAD_CMD) -no_splash flow/eco_clock.tcl] \
    [dict create CORNERS typical \
      TYPICAL_LIB_FILES [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
      ECO_TAG $tag ECO_CLOCK_SPEF "" ECO_CLOCK_STEP finish ECO_ODB $routed ECO_FINISH_OUT $out]
  if {![file exists $results/$out]} {
    error "eco: no $out after the routed ECO"
  }
}

proc eco_clock_session {step tag odb {spef ""}} {
  eco_clock_sums_check
  set results $::env(RESULTS_DIR)
  set typical [dict create CORNERS typical \
    TYPICAL_LIB_FILES [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    ECO_TAG $tag ECO_CLOCK_SPEF $spef]
  set tcl [concat $::env(OPENROAD_CMD) -no_splash flow/eco_clock.tcl]
  eco_clock_run 5_4_eco_${tag}_clock_$step $tcl \
    [dict merge $typical [dict create ECO_CLOCK_STEP $step ECO_ODB $odb]]
  if {$step eq "check" && [file exists $results/5_4_eco_clock_plan.txt]} {
    eco_clock_run 5_4_eco_${tag}_clock_move $tcl \
      [dict merge $typical [dict create ECO_CLOCK_STEP move ECO_ODB $odb]]
    eco_route_run 5_4_eco_${tag}_clock_route 5_4_eco_clock_moved 5_4_eco_clock_nets.txt \
      5_4_eco_clock_routed.odb
    eco_clock_run 5_4_eco_${tag}_clock_finish $tcl \
      [dict merge $typical [dict create ECO_CLOCK_STEP finish ECO_ODB 5_4_eco_clock_routed.odb \
        ECO_FINISH_OUT 5_4_eco_clock.odb]]
  }
  set report $::env(REPORTS_DIR)/5_4_eco_${tag}_clock_typical.txt
  if {![file exists $report]} {
    error "eco: the typical-corner clock step wrote no report"
  }
  set file [open $report r]
  puts -nonewline [read $file]
  close $file
}
