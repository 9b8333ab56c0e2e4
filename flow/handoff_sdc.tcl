# The constraints of one mode resolved on the final database, for the
# hand-off
#
# HANDOFF_MODE is func or scan_shift. The mode's SDC sets each port budget
# from its clock's mean arrival at the registers (at_mean_arrival), which
# names a reference register when the SDC is read, so the SDC is read once
# the parasitics are in, as sign-off reads it. write_sdc then writes every
# constraint with the reference pins and values that it resolved to, so
# that the copy needs none of the procedures of the sign-off command.

set mode $::env(HANDOFF_MODE)
if {![file exists constraints/$mode.sdc]} {
  error "handoff_sdc: no constraints/$mode.sdc"
}
set out build/handoff
file mkdir $out
set empty $out/empty.sdc
close [open $empty w]
set ::env(TIMING_ODB) build/flow/results/asap7/gmundena_rra/base/6_final.odb
set ::env(TIMING_CORNER) slow
set ::env(TIMING_SDC) $empty
set ::env(TIMING_SPEF) [file rootname $::env(TIMING_ODB)].spef

source scripts/timing_load.tcl

read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out/gmundena_rra_$mode.sdc
file delete $empty
puts "handoff_sdc: $out/gmundena_rra_$mode.sdc"
