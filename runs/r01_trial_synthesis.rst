r01: trial synthesis and the SESSIONS choice
============================================

The first synthesis of the whole RTL ran while the reorder tracker was still
a stand-in of a few flops. It gave about 76,600 cells, and the reorder
tracker's own synthesis gave 21,180 more in place of the stand-in, so the
complete block came to about 82,000 cells against the estimate of 50,000.

The cells go to storage that the plan calls for, not to logic added for
size. The cipher has 31,164 cells (6,268 flops: the 36-word payload FIFO,
two key registers and round keys, per-slot chaining, counter, tag and MIC
registers). The reorder tracker keeps 32 held-frame records of 81 bits, the
session table and a four-entry fragment joiner in flops.

The plan lets the architects choose 32 to 128 sessions after trial
synthesis. At 64 the block is 64% above the estimate, and 32 sessions comes
nearest 50,000, so ``SESSIONS`` is set to 32. The two session macros keep
their sizes, since the kit has no smaller views.

============================  ===========  ============
unit                          plan         synthesis
============================  ===========  ============
cipher                        26,500       31,164
reorder tracker (64 sessions) 10,000       21,180
buffer, reassembly, output    8,500        10,014
input, parser, ring, regs     8,000        6,746
============================  ===========  ============

Not checked here: the cell count at 32 sessions, which the next full
synthesis gives.
