[tasks]
reset_1
reset_0 bad

[options]
mode prove

[engines]
abc pdr

[script]
reset_1: read_rtlil reorder_reset_1.il
reset_0: read_rtlil reorder_reset_0.il
cutpoint -blackbox
memory_map
techmap
opt -fast
setundef -anyseq
setundef -zero -init

[files]
reset_1: src/reorder_reset_1.il
reset_0: src/reorder_reset_0.il
