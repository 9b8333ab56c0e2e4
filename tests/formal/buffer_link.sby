[tasks]
link
link_read_alike bad

[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
link: read_rtlil buffer_link.il
link_read_alike: read_rtlil buffer_link_read_alike.il
cutpoint -blackbox
memory_map
techmap
opt -fast
setundef -anyseq
setundef -zero -init

[files]
link: src/buffer_link.il
link_read_alike: src/buffer_link_read_alike.il
