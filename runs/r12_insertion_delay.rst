r12: insertion delay on estimates, global routes and extraction
================================================================

On the final database of run r11 the extracted insertion delays were 323.3,
385.0 and 388.9 ps for clk_core, clk_d2 and clk_d4, against targets of 350
and 420 ps, while the tree stage had read 340.5, 428.8 and 418.0 ps for the
same tree on placement estimates. The specification now holds each mean
within 5% on the extracted database, which r11 missed for all three clocks.
This record covers the two attempts to make the figure that the tree stage
tunes on agree with the extraction.

Global-route parasitics
-----------------------

``make signoff`` at commit 8b2b258 (fixed outline, otherwise r11's flow)
rebuilt r11's tree exactly (``r12/cts_chains.txt``) and then measured each
clock's mean register arrival on the global routes, at SS without derates,
to tune the head chains there (``r12/grt_retune.txt``)::

   clock_retune: clk_core chain 3 to 3 buffers, mean 348.6 to 348.6 ps on global routes, target 350
   clock_retune: clk_d2 chain 0 to 0 buffers, mean 419.9 to 419.9 ps on global routes, target 420
   clock_retune: clk_d4 chain 4 to 4 buffers, mean 409.3 to 409.3 ps on global routes, target 420

The global routes read the tree like the placement estimate, not like the
extraction, so tuning there changes nothing. The stage then stopped in the
flow's repair with ``[ERROR EST-0104] inconsistent parasitics state``,
because the constraints had been read again between the estimate and the
incremental repair. The retune was taken out, and the run went no further.

One clock-wire RC
-----------------

On the same tree (4_cts.odb of that run), the clock-wire resistance and
capacitance of the placement estimate were varied to find one pair that
gives the extracted figures. The table gives the means at the registers
and the arrivals at the two divider gates, in ps, against r11's extraction.

============  =========  ========  ======  ======  ========  =======  =======  ====
R (ohm/um)    C (fF/um)  clk_core  clk_d2  clk_d4  ring_clk  d2 gate  d4 gate  rms
============  =========  ========  ======  ======  ========  =======  =======  ====
extracted                323.3     385.0   388.9   116.7     86.3     96.2
19.3 (M5)     0.172      340.6     428.8   418.0   144.3     109.6    120.3    28.7
19.3          0.110      310.3     396.0   406.4   121.1     102.8    113.5    14.1
14.5          0.110      306.7     391.5   405.4   117.3     102.2    112.9    13.7
10.0          0.110      303.2     387.4   404.4   113.6     101.7    112.4    13.9
7.0           0.140      314.6     399.4   409.3   120.8     104.5    115.2    15.3
============  =========  ========  ======  ======  ========  =======  =======  ====

No pair fits. The divider gates sit 23 ps earlier extracted than estimated,
and the wire settings move them by at most 11 ps, while a capacitance low
enough to bring the trees of clk_d2 and ring_clk down takes clk_core's 16
ps below its extracted figure. The gap is therefore not one wire constant.
Its cause in the extraction (layer assignment of the long divider-branch
and root nets, or the non-default rule of the tree's root nets) is not
found, since the routed database of r11 is gone and a new one takes a
whole run.

Fix
---

The tree stage now tunes each chain to its target plus its own clock's
measured gap on r11 (``TREE_EXTRACTION_GAP`` in ``flow/config.mk``: 17.2,
43.8 and 29.1 ps). The gap was measured on a tree that the flow rebuilds
exactly up to the chains, and the chains are rows of BUFx4 cells on short
wires, whose delay the estimate and the extraction read alike (clk_d4, with
four of them, moved 5 ps in its tree part against 21 ps for clk_d2 with
none). The result on the extracted database is judged by
``scripts/clock_latency.tcl`` at 5%, in run r13.

Not checked: whether the gap holds for a tree with a different floorplan or
netlist. A change there needs the gap measured again.
