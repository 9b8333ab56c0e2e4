# Placed design against the floorplan and scan targets of the specification

set placed build/flow/results/asap7/gmundena_rra/base/3_place.odb
if {[info exists ::env(FLOORPLAN_PLACED)]} {
  set placed $::env(FLOORPLAN_PLACED)
}
if {![file exists $placed]} {
  error "no placed design at $placed"
}
read_db $placed

# A test case may spoil the design before it is checked
if {[info exists ::env(FLOORPLAN_CASE)]} {
  source $::env(FLOORPLAN_CASE)
}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc pass {text} {
  puts "pass $text"
}

# Flow settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name value} {FLOW_UTILIZATION 54 FLOW_CORE_SITES 4675 FLOW_CORE_ROWS 584 MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![dict exists $settings $name] || [dict get $settings $name] ne $value} {
    fault "flow setting $name is [expr {[dict exists $settings $name] ? [dict get $settings $name] : {unset}}], not $value"
  } else {
    pass "flow setting $name = $value"
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# Utilization, 54% +-2 over the core: cells, taps and macros
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
if {abs($utilization - 54.0) > 2.0} {
  fault [format "utilization %.1f%%, target 54%% +-2" $utilization]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# Core 1.6:1 +-2%, long east-west
set aspect [expr {$core_width / $core_height}]
if {abs($aspect / 1.6 - 1.0) > 0.02} {
  fault [format "core %.2f x %.2f um is %.3f:1, target 1.6:1 +-2%%" $core_width $core_height $aspect]
} else {
  pass [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
}

# Macros: legal, R0 or MY, clear of cells by the halo, room at the pins
set ::env(MACRO_PLACE_HALO) [dict get $settings MACRO_PLACE_HALO]
if {[catch {source flow/macro_check.tcl} message]} {
  fault $message
} else {
  pass "[llength $macros] macros legal, R0 or MY"
}
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set near 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
      incr near
    }
  }
  if {$near} {
    fault "$near cells inside the halo of [$macro getName]"
  }
  set strip [expr {round(5.0 * $dbu)}]
  if {[$macro getOrient] eq "R0"} {
    set x0 [expr {max([$core xMin], [$box xMin] - $strip)}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {min([$core xMax], [$box xMax] + $strip)}]
  }
  set filled 0.0
  foreach inst $cells {
    set cell [$inst getBBox]
    set dx [expr {min($x1, [$cell xMax]) - max($x0, [$cell xMin])}]
    set dy [expr {min([$box yMax], [$cell yMax]) - max([$box yMin], [$cell yMin])}]
    if {$dx > 0 && $dy > 0} {
      set filled [expr {$filled + double($dx) * $dy}]
    }
  }
  set density [expr {$filled / (double($x1 - $x0) * ([$box yMax] - [$box yMin]))}]
  if {$density > 0.60} {
    fault [format "pin strip of [$macro getName] %.0f%% full, limit 60%%" [expr {100 * $density}]]
  }
}
pass "macro keep-outs checked on [llength $macros] macros"

# Pin sides and layers
set die [$block getDieArea]
set sides {
  west {in_*}
  east {out_*}
  north {ring_in_* ring_out_*}
  south {clk_core ring_clk div_sync rst_n ring_rst_n test_mode scan_en scan_in* scan_out*}
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault "pin $name is not placed"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set side ""
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {[$box yMax] >= [$die yMax]} { set side north }
    set layer [[$box getTechLayer] getName]
    if {$side ne $expected} {
      fault "pin $name on the [expr {$side eq {} ? {inside} : $side}] side, not $expected"
    }
    if {[lsearch $layer_order $layer] > [lsearch $layer_order M7]} {
      fault "pin $name on $layer, above M7"
    }
  }
}
pass "pin sides and layers checked on [llength [$block getBTerms]] ports"

# Scan chains: 9, each from scan_in to scan_out, 0 to 7 within 10%
# Scan elements and ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set elements {}
  set ports [lmap term [$net getBTerms] {$term getName}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) ||
        ($pin eq "D" && [string match DLL* $master] && [string match scan_lockup* [$inst getName]])} {
      lappend elements $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [scan_loads $output] more more_ports
        lappend elements {*}$more
        lappend ports {*}$more_ports
      }
    }
  }
  return [list $elements $ports]
}

set chained {}
set lengths {}
for {set index 0} {$index < 9} {incr index} {
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    fault "chain $index has no scan_in or scan_out port"
    continue
  }
  set net [$input getNet]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    lassign [scan_loads $net] next ports
    if {"scan_out\[$index\]" in $ports} break
    if {[llength $next] != 1} {
      fault "chain $index branches or stops after $length registers (at net [$net getName])"
      set net NULL
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $chained [$inst getName]]} {
      fault "chain $index loops or meets another chain at [$inst getName]"
      set net NULL
      break
    }
    dict set chained [$inst getName] $index
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {$net eq "NULL"} {
    fault "chain $index does not reach scan_out\[$index\]"
  }
  if {$last ne "" && [regexp {[./]stage1(\[[0-9]+\])?(\$_[A-Z0-9_]+_)?$} [$last getName]]} {
    fault "chain $index ends on the synchronizer first stage [$last getName]"
  }
  lappend lengths $length
  puts "chain $index: $length registers"
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      fault "scan flop [$inst getName] is in no chain"
    }
  } elseif {[string match DFF* [[$inst getMaster] getName]]} {
    fault "flop [$inst getName] is no scan flop"
  }
}
set core_lengths [lrange $lengths 0 7]
if {[llength $core_lengths] == 8 && [tcl::mathfunc::min {*}$core_lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$core_lengths]) / [tcl::mathfunc::min {*}$core_lengths] - 1.0}]
  if {$spread > 0.10} {
    fault [format "chains 0 to 7 differ by %.1f%% in length, limit 10%%" [expr {100 * $spread}]]
  } else {
    pass [format "9 chains, %d scan flops, chains 0 to 7 within %.1f%%" $scan_flops [expr {100 * $spread}]]
  }
} else {
  fault "chains 0 to 7 are not all stitched"
}

if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: all targets met"
