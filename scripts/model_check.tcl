# Liberty timing model against the flat database's own timing, at one corner

set ports {
  in_tdata[0]      input  clk_core
  in_tdata[31]     input  clk_core
  in_tready        output clk_core
  out_tdata[0]     output clk_core
  out_tdata[63]    output clk_core
  out_tready       input  clk_core
  div_sync         input  clk_core
  ring_in_data[0]  input  ring_clk
  ring_out_data[0] output ring_clk
}

# Port delays, max and min, on the clock that the model relates each port to.
# They only bring the slacks near zero and cancel in the comparison.
set port_delays {clk_core {300 0} ring_clk {4000 0}}

# The model's arcs were written with ideal slew at every input, no derate and
# no uncertainty, and both sides are timed that way.
proc port_environment {} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set_clock_uncertainty 0 [all_clocks]
  set_propagated_clock [all_clocks]
  set_input_transition 0 [all_inputs]
  foreach {port direction clock} $::ports {
    lassign [dict get $::port_delays $clock] late early
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max $late [get_ports $port]
      set_input_delay -clock $clock -min $early [get_ports $port]
    } else {
      set_output_delay -clock $clock -max $late [get_ports $port]
      set_output_delay -clock $clock -min $early [get_ports $port]
    }
  }
}

# Worst slack through one port, or - when no path is timed. An output can
# be taken at one edge (rise or fall).
proc port_slack {port direction delay {edge ""}} {
  set option -to
  if {$direction eq "input"} {
    set option -from
  } elseif {$edge ne ""} {
    set option -${edge}_to
  }
  set paths [find_timing_paths $option [get_ports $port] -path_delay $delay \
    -group_path_count 1 -slack_max 1e9]
  if {![llength $paths]} {
    return -
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc measure {side} {
  foreach {port direction clock} $::ports {
    if {![llength [get_ports -quiet $port]]} {
      error "no port $port on the $side side"
    }
    puts "model_check $side $port setup [port_slack $port $direction max]"
    puts "model_check $side $port hold [port_slack $port $direction min]"
  }
}

set corner [expr {[info exists ::env(TIMING_CORNER)] && $::env(TIMING_CORNER) ne "" ? $::env(TIMING_CORNER) : "slow"}]
set side [expr {[info exists ::env(MODEL_CHECK_SIDE)] ? $::env(MODEL_CHECK_SIDE) : ""}]

# Flat side: the database at the corner, under the constraints that the
# model was written from
if {$side eq "flat"} {
  set ::env(TIMING_SDC) flow/handoff_views.sdc
  source scripts/timing_load.tcl
  port_environment
  measure flat

  # Output arrivals for the hold comparison and the wire that the model lumps
  foreach {port direction clock} $ports {
    if {$direction ne "output"} continue
    set period [get_property [get_clocks $clock] period]
    lassign [dict get $port_delays $clock] late early
    set latest {}
    foreach edge {rise fall} {
      set slack [port_slack $port output max $edge]
      if {$slack ne "-"} {
        lappend latest [expr {$period - $late - $slack}]
      }
    }
    set hold [port_slack $port output min]
    if {[llength $latest] && $hold ne "-"} {
      puts "model_check flat $port offset [expr {[tcl::mathfunc::min {*}$latest] - ($hold - $early)}]"
    }
    set net [sta::find_net [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
    puts "model_check flat $port wire [sta::capacitance_sta_ui [$net wire_capacitance [sta::cmd_scene] max]]"
  }
  exit
}

# Model side: the model as one instance in a top of the same ports, with the
# abstract for the link
if {$side eq "model"} {
  set model_lib [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "build/handoff/gmundena_rra_$corner.lib"}]
  set model_lef [expr {[info exists ::env(MODEL_LEF)] ? $::env(MODEL_LEF) : "build/handoff/gmundena_rra.lef"}]
  foreach file [list $model_lib $model_lef] {
    if {![file exists $file]} {
      error "no model view at $file"
    }
  }
  puts "model: [file tail $model_lib], [file tail $model_lef]"
  read_lef [lindex [glob $::env(FLOW_HOME)/platforms/asap7/lef/*_tech_*.lef] 0]
  read_lef $model_lef
  read_liberty $model_lib

  # Top with every signal pin of the model cell, buses by their bit range
  set cells [get_lib_cells -quiet */gmundena_rra]
  if {[llength $cells] != 1} {
    error "no cell gmundena_rra in $model_lib"
  }
  set buses {}
  set directions {}
  foreach pin [get_lib_pins [get_full_name $cells]/*] {
    set name [get_property $pin name]
    if {$name in {VDD VSS}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
    } elseif {![dict exists $directions $name]} {
      dict set buses $name {}
    }
    dict set directions [regsub {\[.*} $name {}] [get_property $pin direction]
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  set channel [file tempfile top model_check_top.v]
  puts $channel "module model_check_top([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  gmundena_rra u_model([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $top
  file delete $top
  link_design model_check_top

  read_sdc flow/handoff_views.sdc
  port_environment
  measure model

  # The model's own figures, back from its slacks, as the clock reaches the
  # model pin at time zero
  foreach {port direction clock} $ports {
    set period [get_property [get_clocks $clock] period]
    lassign [dict get $port_delays $clock] late early
    set setup [port_slack $port $direction max]
    set hold [port_slack $port $direction min]
    if {$setup eq "-" || $hold eq "-"} continue
    if {$direction eq "input"} {
      puts "model_check model $port setup_figure [expr {$period - $late - $setup}]"
      puts "model_check model $port hold_figure [expr {$early - $hold}]"
    } else {
      puts "model_check model $port late_figure [expr {$period - $late - $setup}]"
      puts "model_check model $port early_figure [expr {$hold - $early}]"
    }
  }

  # Load slope of each output's clock-to-output arc, per fF
  foreach {port direction clock} $ports {
    if {$direction ne "output"} continue
    set base [port_slack $port output max]
    set_load 5 [get_ports $port]
    set loaded [port_slack $port output max]
    set_load 4 [get_ports $port]
    if {$base ne "-" && $loaded ne "-"} {
      puts "model_check model $port slope [expr {$base - $loaded}]"
    }
  }
  exit
}

# Both sides, each in a session of its own
set results {}
set faults {}
set loaded {}
foreach side {flat model} {
  set ::env(MODEL_CHECK_SIDE) $side
  set ::env(TIMING_CORNER) $corner
  if {[catch {exec openroad -exit -no_splash -threads [thread_count] [info script] 2>@1} output]} {
    lappend faults "the $side session failed: [lindex [split [string trim $output] \n] end]"
  }
  foreach line [split $output "\n"] {
    if {[regexp {^model_check (flat|model) (\S+) (\S+) (\S+)$} $line -> from port key value]} {
      dict set results $from $port $key $value
    } elseif {[regexp {^(timing|model): } $line]} {
      lappend loaded $line
    }
  }
}
unset ::env(MODEL_CHECK_SIDE)
foreach line $loaded {
  puts $line
}

# Comparison
# Setup and hold at an input are single values that the model takes from the
# flat paths at ideal slew, so they agree to rounding. A clock-to-output
# table follows the driver's own load axis at its own input slew, but it
# lumps the port net's wire with the load where flat timing sees the RC wire,
# so each output also gets its table's load slope times that wire. The model
# has no minimum clock-to-output and times hold at an output with the latest
# arrival, so its hold slack there exceeds flat timing by the port's spread
# between its latest and earliest arrival.
set rounding 0.5
puts [format "%-17s %-5s %10s %10s %10s %10s %10s  %s" port check flat model difference expected tolerance verdict]
foreach {port direction clock} $ports {
  foreach check {setup hold} {
    set values {}
    foreach from {flat model} {
      if {[dict exists $results $from $port $check]} {
        lappend values [dict get $results $from $port $check]
      } else {
        lappend values -
      }
    }
    lassign $values flat model
    if {$flat eq "-" || $model eq "-"} {
      puts [format "%-17s %-5s %10s %10s" $port $check $flat $model]
      lappend faults "$port $check not timed on both sides (flat $flat, model $model)"
      continue
    }
    set expected 0.0
    set tolerance $rounding
    if {$direction eq "output"} {
      if {![dict exists $results flat $port wire] || ![dict exists $results model $port slope]} {
        lappend faults "$port has no wire or load slope to set its tolerance"
        continue
      }
      set tolerance [expr {$rounding + abs([dict get $results model $port slope]) * [dict get $results flat $port wire]}]
      if {$check eq "hold"} {
        if {![dict exists $results flat $port offset]} {
          lappend faults "$port has no arrival spread"
          continue
        }
        set expected [dict get $results flat $port offset]
      }
    }
    set difference [expr {$model - $flat}]
    set verdict ok
    if {abs($difference - $expected) > $tolerance} {
      set verdict FAIL
      lappend faults [format "%s %s model slack %.1f, flat %.1f, difference %.1f ps outside %.1f +-%.1f" \
        $port $check $model $flat $difference $expected $tolerance]
    }
    puts [format "%-17s %-5s %10.1f %10.1f %10.1f %10.1f %10.1f  %s" $port $check $flat $model $difference $expected $tolerance $verdict]
  }
}
puts "slacks in ps at the $corner corner, port delays [dict get $port_delays clk_core] ps on clk_core and [dict get $port_delays ring_clk] ps on ring_clk (max, min), ideal input slew, 4 fF load"

# The model's own figures. It has one clock-to-output table per output edge
# and times both setup and hold with it, so the earliest output is the
# faster of its two edges.
puts [format "%-17s %8s %8s %14s %14s" port setup hold "clock-out late" "clock-out early"]
foreach {port direction clock} $ports {
  set row {}
  foreach key {setup_figure hold_figure late_figure early_figure} {
    lappend row [expr {[dict exists $results model $port $key] ? [format %.1f [dict get $results model $port $key]] : "-"}]
  }
  puts [format "%-17s %8s %8s %14s %14s" $port {*}$row]
}

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "model_check: FAIL"
  exit 1
}
puts "model_check: PASS, the $corner model agrees with flat timing at every port"
