# After detailed routing: the flow's closing antenna check
#
# detail_route.tcl ends with check_antennas. ASAP7's technology LEF has no
# antenna rules, and in run r09 each check_antennas on the routed design
# took about 50 minutes and found 0 violations. This hook, sourced just
# before that call, replaces it with a note in drt_antennas.log; sign-off's
# antenna check judges the layout.

rename ::check_antennas ::route_finish_check_antennas
proc ::check_antennas {args} {
  set line "check_antennas skipped: the technology LEF has no antenna rules (flow/route_finish.tcl)"
  puts "route_finish: $line"
  set index [lsearch -exact $args -report_file]
  if {$index >= 0} {
    set file [open [lindex $args [expr {$index + 1}]] w]
    puts $file $line
    close $file
  }
  return 0
}
