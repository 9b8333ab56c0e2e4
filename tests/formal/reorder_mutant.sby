[tasks]
reset_1
reset_0 bad
match_shared bad

[options]
mode prove
depth 1

[engines]
smtbmc yices

[script]
reset_1: read_rtlil reorder_reset_1.shared.il
reset_0: read_rtlil reorder_reset_0.shared.il
match_shared: read_rtlil reorder_match_shared.il
techmap
opt -fast
setundef -anyseq
setundef -zero -init

[files]
reset_1: src/reorder_reset_1.shared.il
reset_0: src/reorder_reset_0.shared.il
match_shared: src/reorder_match_shared.il
