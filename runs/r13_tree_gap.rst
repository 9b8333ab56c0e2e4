r13: insertion targets raised by the measured gap, through global routing
=========================================================================

``make signoff`` from a clean checkout of commit 5e26311, with an empty
build folder and every tool pinned to 8 threads. The tree stage tunes each
head chain to its target plus its clock's gap between the placement
estimate and the extraction of run r11 (:doc:`r12_insertion_delay`). The
run was stopped during detailed routing, in the router's second iteration
(``r13/stages.txt``), so it has no extracted figure, no sign-off verdict
and no hand-off views.

Insertion delay
---------------

The tree rebuilt r11's tree up to the chains (the same tree-alone figures)
and then added chain buffers. clk_d2 overshot its raised target by 18 ps:
the first buffer on its gate output, which drives the whole tree, added
little delay, so the script took a buffer to be worth the 5 ps floor and
added two more at once.

===============  ==================  ==================  ====================  =================
clock            r11 tree (est.)     r11 global route    r11 final extracted   target, 5%
===============  ==================  ==================  ====================  =================
clk_core         340.5               348.6               323.3                 332.5 to 367.5
clk_d2           428.8               419.9               385.0                 399 to 441
clk_d4           418.0               409.3               388.9                 399 to 441
===============  ==================  ==================  ====================  =================

===============  ==================  ==================  ============================
clock            r13 tree (est.)     r13 global route    r13 final, by r11's gap
===============  ==================  ==================  ============================
clk_core         365.3               373.6               348.1 (not measured)
clk_d2           481.8               472.5               438.0 (not measured)
clk_d4           442.7               434.0               413.6 (not measured)
===============  ==================  ==================  ============================

The r11 global-route figures are from r12, which built the same tree. The
global route moved each clock by the same amount in both runs (+8 ps for
clk_core, -9 ps for clk_d2 and clk_d4), which supports the assumption that
the gap to the extraction stays too. On r11's gaps the extracted means
would lie inside the 5% band, clk_d2 3 ps from its upper edge. The
crossing skew on estimates rose from 69.5 to 97.6 ps (clk_core to clk_d2),
because clk_d2 moved 53 ps and the crossing registers 25 ps. r11's
extraction took 25 ps off that skew, which would leave about 73 ps against
the 80 ps limit. Both figures rest on the gap and are checked only by an
extracted run.

Global routing and shift hold
-----------------------------

Global routing had no overflow. Setup was -5.0 ps on clk_core and hold
-44.0 ps with both corners in one session (r11: +8.7 and -37.5 ps), so the
verdict failed on hold and the run went on, as ``make signoff`` does. The
shift-mode hold repair took scan-shift hold from -37.7 to +4.2 ps.

Mutants of other draws
----------------------

On the same RTL and bench, ``signoff run --only mutants`` with seeds 11, 23
and 37 failed the bar of 85% over all modules: 25, 24 and 24 of 30 caught
(``r13/seed_*_mutants.txt``), where the default draw catches 29. The
survivors are listed in doc/verification.rst and need better tests.
DRC with other seeds needs a GDS and was not run.

Not run
-------

Detailed routing to the end, the ECO (with the delay-cell path or
without), the final report, GDS, hand-off views, the sign-off command and
the own checks.
