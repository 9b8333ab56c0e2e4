# Worst and total setup slack by clock and worst hold slack, at one corner

source scripts/timing_load.tcl

set worst {}
set total {}
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
    set clock [get_property $path endpoint_clock]
    if {$clock eq ""} continue
    set key "[get_full_name $clock] $delay"
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
    if {$slack < 0} {
      dict set total $key [expr {[dict exists $total $key] ? [dict get $total $key] + $slack : $slack}]
    }
  }
}
puts [format "%-10s %12s %12s %12s %12s" clock "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach clock {clk_core clk_d2 clk_d4 ring_clk} {
  set row {}
  foreach delay {max min} {
    lappend row [expr {[dict exists $worst "$clock $delay"] ? [format %.1f [dict get $worst "$clock $delay"]] : "-"}]
    lappend row [expr {[dict exists $total "$clock $delay"] ? [format %.1f [dict get $total "$clock $delay"]] : "0.0"}]
  }
  puts [format "%-10s %12s %12s %12s %12s" $clock {*}$row]
}

# Setup is judged at the slow corner only, hold at both
set faults {}
foreach clock {clk_core clk_d2 clk_d4 ring_clk} {
  foreach delay {max min} check {setup hold} {
    if {![dict exists $worst "$clock $delay"]} {
      lappend faults "$clock has no timed $check path"
    } elseif {[dict get $worst "$clock $delay"] < 0 && ($delay eq "min" || $timing_corner eq "slow")} {
      lappend faults [format "%s %s WNS %.1f ps at the %s corner" $clock $check [dict get $worst "$clock $delay"] $timing_corner]
    }
  }
}
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "timing_corner: FAIL"
  exit 1
}
puts "timing_corner: PASS, $timing_corner corner"
