# The miter of reassembly_reset.sby written as AIGER (bmc to depth 1 only builds the model)
[tasks]
ready
ready_free

[options]
mode bmc
depth 1

[engines]
abc bmc3

[script]
ready: read_slang rra_pkg.sv rra_reassembly_funnel.sv rra_reassembly.sv reassembly_reset_miter.sv --top reassembly_reset_miter
ready_free: read_slang -D READY_FREE rra_pkg.sv rra_reassembly_funnel.sv rra_reassembly.sv reassembly_reset_miter.sv --top reassembly_reset_miter
prep -flatten -top reassembly_reset_miter
setundef -zero -init

[files]
src/rra_pkg.sv
src/rra_reassembly_funnel.sv
src/rra_reassembly.sv
src/reassembly_reset_miter.sv
