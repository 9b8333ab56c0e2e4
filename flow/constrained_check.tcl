# No endpoint may be left unconstrained, no register unclocked

set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set file [open $report]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  puts $findings
  error "placed design has unconstrained endpoints, unclocked registers or loops"
}
puts "constrained_check: every endpoint constrained"
