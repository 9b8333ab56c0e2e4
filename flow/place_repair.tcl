# Setup repair after detailed placement, then the placed design's own checks

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source flow/constrained_check.tcl

# Supplies, now that every cell sits on a rail
global_connect
source flow/supply_pins.tcl
check_power_grid -net VDD
check_power_grid -net VSS
source flow/timing_summary.tcl
