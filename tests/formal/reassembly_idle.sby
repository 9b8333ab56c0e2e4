[tasks]
idle
bad

[options]
mode prove

[engines]
abc pdr

[script]
read_slang rra_pkg.sv rra_reassembly_funnel.sv rra_reassembly_probed.sv --top rra_reassembly
prep -flatten -top rra_reassembly

[files]
src/rra_pkg.sv
src/rra_reassembly_funnel.sv
idle: rra_reassembly_probed.sv src/reassembly_probed_idle.sv
bad: rra_reassembly_probed.sv src/reassembly_probed_bad.sv
