[tasks]
reset_1
reset_0 bad

[options]
mode prove

[engines]
abc pdr

[script]
reset_1: read_slang -D MUTANT_TERM=1 rra_pkg.sv rra_reorder_fragments.sv fragments_miter.sv --top fragments_miter
reset_0: read_slang -D MUTANT_TERM=0 rra_pkg.sv rra_reorder_fragments.sv fragments_miter.sv --top fragments_miter
prep -flatten -top fragments_miter
memory_map
opt_clean
setundef -zero -init

[files]
src/rra_pkg.sv
src/rra_reorder_fragments.sv
src/fragments_miter.sv
