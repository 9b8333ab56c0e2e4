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
