# Hand-off views of the final database at one corner
#
# HANDOFF_CORNER is slow or fast. Each corner runs in a session of its own,
# because a session with several corners loaded gives every timing view the
# slow clock-to-output.

set out build/handoff
file mkdir $out
set ::env(TIMING_ODB) build/flow/results/asap7/gmundena_rra/base/6_final.odb
set ::env(TIMING_CORNER) $::env(HANDOFF_CORNER)

# The views are written from the constraints without the port drivers,
# since write_timing_model would count the driving cell into every arc
set sdc_text [read [open constraints/func.sdc]]
set view_sdc $out/func_views.sdc
set handle [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $handle $line
  }
}
close $handle
set ::env(TIMING_SDC) $view_sdc
set ::env(TIMING_SPEF) $out/gmundena_rra_$::env(HANDOFF_CORNER).spef

# Parasitics of this corner
read_db $::env(TIMING_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TIMING_SPEF)
ord::close_db

source scripts/timing_load.tcl

# Timing model, netlist and abstract
write_timing_model -library_name gmundena_rra_$::env(HANDOFF_CORNER) $out/gmundena_rra_$::env(HANDOFF_CORNER).lib
if {$::env(HANDOFF_CORNER) eq "slow"} {
  write_verilog $out/gmundena_rra.v
  write_abstract_lef -bloat_occupied_layers $out/gmundena_rra.lef
}
