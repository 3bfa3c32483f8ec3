.. ===========================================================================
.. 09_clock_plan.rst  Clock skew at its cause
.. ===========================================================================

=====================================
Run 9: SRAM clock drivers and balance
=====================================

Run 8 missed the 30 ps of clock skew in the timing budget by 35 ps at SS.
The line-buffer SRAM clock pins came 32 to 43 ps after the register mean,
and the branches behind clock gates, which the tree builder balances only by
their number of levels, spread the register arrivals over 51 ps. This run
worked on the tree stage alone, on the placement of the 447-row outline
(commit ``0e9c4b0`` and after), with arrivals at SS from placement
parasitics. Each attempt was judged by the spread of arrivals at every
register and SRAM clock pin of ``clk``.

9.1 Cause
=========

Run 8's routed database gives 765 leaf nets of ``clk``. Within a leaf the
arrivals spread by 0.9 ps on average, so the skew lies between leaves. The
earliest leaves were those behind the lane stage gate (274 ps), the latest
the register-file entry gates 0 and 10 (318 to 325 ps) and the SRAMs (318 to
340 ps).

::

    clk sinks 6986     min 274.0  mean 296.7  max 339.6
    gated n=4987       min 274.0  mean 296.4  max 326.3
    free  n=1983       min 287.7  mean 297.3  max 318.3
    intra-leaf spread: mean 0.9 max 32.1
    leaf mean percentiles 5/25/50/75/95 283.6 291.6 296.8 301.3 307.6

An SRAM clock pin loads 25 fF (its Liberty), as much as 50 flip-flops, so
hung on a register leaf it both arrived late itself and slowed the leaf.

9.2 Attempts
============

The attempts are given in the following table, each as the spread at the
end of the clock plan and, where the stage ran on, after its setup and
hold repair.

=== =================================================== ================ ================
no. change                                              at plan, ps      after repair, ps
=== =================================================== ================ ================
0   tree as in run 8, before the SRAMs are joined       296.7 to 352.3   n/a
1   BUFx4 beside each SRAM, delay cells of guessed      SRAMs 385 to 405 stopped, setup
    delay ahead of early subtrees                                        -75.8 ps
2   BUFx12 beside each SRAM fed by trial, delays        308.6 to 361.1   308.2 to 366.1
    measured, sink drivers sized by one trial for all
3   sizing from each driver's own input-to-sink delay,  317.1 to 358.1   310.6 to 360.7
    settled over passes
4   delay cells and sizing repeated in two rounds       313.1 to 358.9   n/a
5   target at the 99.5% arrival, delay cells from       327.2 to 359.1   322.7 to 360.1
    15 ps of lead, 8 ps past it taken back by sizing
=== =================================================== ================ ================

Attempt 1 took the BUFx4 of the other sinks, whose 25 fF load made the SRAM
pins 45 to 65 ps late, and its guessed delay of 14 ps for a BUFx2 was 25 ps
in fact, so the first round overshot. Attempt 2 measured each inserted
cell's delay and chose each SRAM's feed from eight nearby ungated nets by
trial, which put the SRAM pins within 17 ps of the target; but its one
trial a size changed every parent's load at once, so the chosen sizes did
not hold. Attempt 3 took each driver's delay from its own input, which held,
but left the leaves whose smallest size was still early. Attempt 4 found
none of the builder's delay buffers late enough to remove. Attempt 5, the
one kept, aims at the latest arrivals instead of the 95% point, so that
nearly every leaf is early and can be delayed, and lets a delay cell pass
the lead by a few ps, which a larger size of the leaf driver takes back.

At the end of attempt 5, after the stage's repair, the arrivals spread over
37 ps at SS with placement parasitics, 5% to 95% of the leaves within
22 ps, against 56 ps for the unbalanced tree. The latest leaves are the
window stage gate's and the line-buffer word gate's (357 to 360 ps), which
lie above the target and which neither a delay cell nor a size can make
earlier. The plan added 91 delay cells and resized 601 sink drivers.

9.3 Routed result
=================

Run 11 built attempt 5 from a clean clone and measured it after routing
and the repair round with the extracted parasitics of each corner (own
clock report, register and SRAM clock pins of ``clk``, ps).

====== ============== ============== =============== ===============
corner run 8 skew     run 11 skew    run 8 insertion run 11 insertion
====== ============== ============== =============== ===============
SS     65.5           43.9           339.6           338.2
TT     54.6           31.3           257.3           248.9
FF     49.3           25.6           211.3           198.6
====== ============== ============== =============== ===============

The skew fell by a third and meets 30 ps at FF, but misses it by 13.9 ps at
SS and 1.3 ps at TT. The earliest pins are the line-buffer read registers
(294.4 ps at SS) and the latest the window stage gate's registers
(338.2 ps). Both lie where the plan could not act on placement parasitics,
above the target or under a driver already at its smallest size, and
routing moved the rest by a few ps. The tree stage inserted 3,372 hold
buffers against 3,224 in run 8, so the smaller skew did not reduce hold
repair, which the scan paths between neighbouring flip-flops dominate. The
misses stand in the pending list. The next step would trim the sink drivers
once more on the routed parasitics inside the repair round.
