# Hand-off views of the final database at one corner
#
# HANDOFF_CORNER is slow or fast. Each corner runs in a session of its own,
# because a session with several corners loaded gives every timing view the
# slow clock-to-output.

set out build/handoff
file mkdir $out
set ::env(TIMING_ODB) build/flow/results/asap7/gmundena_rra/base/6_final.odb
set ::env(TIMING_CORNER) $::env(HANDOFF_CORNER)

# The views are written from constraints of their own, with no divided
# clock and no port driver (flow/handoff_views.sdc)
set ::env(TIMING_SDC) flow/handoff_views.sdc
# The parasitics are those that the final report extracted with the
# platform's rules (6_final.spef, the database's own), which the report
# scripts read too; ASAP7 has one set of rules for every corner.
set ::env(TIMING_SPEF) [file rootname $::env(TIMING_ODB)].spef

source scripts/timing_load.tcl

# Timing model, netlist and abstract
write_timing_model -library_name gmundena_rra_$::env(HANDOFF_CORNER) $out/gmundena_rra_$::env(HANDOFF_CORNER).lib
if {$::env(HANDOFF_CORNER) eq "slow"} {
  write_verilog $out/gmundena_rra.v
  write_abstract_lef -bloat_occupied_layers $out/gmundena_rra.lef
}
