[tasks]
link
ready_in_reset bad

[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
link: read_rtlil buffer_link.il
ready_in_reset: read_rtlil buffer_ready_in_reset.il
cutpoint -blackbox
memory_map
techmap
opt -fast
setundef -anyseq
setundef -zero -init

[files]
link: src/buffer_link.il
ready_in_reset: src/buffer_ready_in_reset.il
