[tasks]
idle_0
idle_1 bad

[options]
mode prove

[engines]
abc pdr

[script]
read_slang rra_pkg.sv rra_reassembly_funnel.sv rra_reassembly.sv rra_reassembly_mutant.sv reassembly_miter.sv --top reassembly_miter
prep -flatten -top reassembly_miter
setundef -zero -init

[files]
src/rra_pkg.sv
src/rra_reassembly_funnel.sv
src/rra_reassembly.sv
src/reassembly_miter.sv
idle_0: rra_reassembly_mutant.sv src/reassembly_idle_0.sv
idle_1: rra_reassembly_mutant.sv src/reassembly_idle_1.sv
