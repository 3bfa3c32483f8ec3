.. ===========================================================================
.. 17_grid_scan_enable.rst  Rail under the line buffers, scan enable tree
.. ===========================================================================

=============================================================
Run 17: the rail under the line buffers and the scan enable
=============================================================

Run 16 raised the block's static drop on ``VDD`` to 2.93% at 1.0 GHz power
and 2.54% at 850 MHz, past attempt E's 2.28% and 1.97% and the block's share
of 1.67%, and its cell area to 7,876.13 um2, past attempt E's 7,871.07 and
the goal of 7,822.87. This run found a grid fault behind the drop and a
buffer chain behind much of the area, mended both in the flow and built the
layout again at both grades.

17.1 The worst VDD node
=======================

The sign-off's drop analysis of run 16 at 1.0 GHz reported

::

    Worstcase voltage: 6.79e-01 V
    Worstcase IR drop: 2.05e-02 V
    Percentage drop  : 2.93 %

and its voltage table put the worst node at
``clkbuf_4_10__f_u_linebuf.element_clk`` (98.47, 99.63 um). The drop was
flat along the whole row from x 95.5 to 106 um, 19.7 to 20.5 mV, which is
the mark of a rail fed from far away rather than of one cell's current. The
row at y 99.36 to 99.63 um is the last one under ``u_lb3`` and ``u_lb4``,
whose south edge lies at y 100.176 um, and its ``VDD`` rail at y 99.63 um
had no via up to M5 from x 87 to 120 um. The core grid's halo round the
SRAMs was the row cut, 0.54 um, so its M5 straps were cut at y 99.636 um,
3 nm short of the full via at the rail, and pdngen trimmed them back to
the M6 strap below (y 99.32 um). The ``VSS`` rail of that row lies at its
foot and was fed normally. The same held under every line-buffer SRAM: the
rail was fed only from the channels between them, up to 22 um away.

Whatever the placer put in that row drew its current along 22 um of M1 and
M2 rail. In run 16 that was the line-buffer element clock buffers, which
switch on every edge. Attempt E's worst node, on the tree builder's delay
chain (``delaybuf_10_clk``, 57.7, 99.6 um), lay on the same rail under
``u_lb2``. Release 1.2 dropped 1.23%, and its cells on that rail were not
examined.

17.2 The grid alone on run 16's database
========================================

``scripts/regrid_routed.tcl`` rips the grid off a routed database and
builds it again with the flow's ``pdn.tcl``. At c000263, with the new halo,
it was run on run 16's ``7_eco.odb``, and ``signoff run
signoff/blois_mre_1ghz.toml --only power,ir`` was run in its own folder on
a checkout whose database was that result. The grid is drawn without regard
to the signal wiring, so that database is an analysis case, not a layout.
Everything else, the cells and the power of 50.20 mW among them, is run
16's.

====== ================== ===================
rail   run 16 grid        grid of this run
====== ================== ===================
VDD    2.930% (20.5 mV)   1.338% (9.4 mV)
VSS    1.222%             1.222%
====== ================== ===================

The worst ``VDD`` node then lay at the supply pin of ``u_lb2`` and the
worst cell at ``clkbuf_2_3_0_u_linebuf.element_clk`` in the channel west of
``u_lb3`` (8.3 mV), so the unfed rail was the whole of the miss.

17.3 Grid and floorplan check
=============================

``pdn.tcl`` now gives the SRAM grid a halo of ``pdn_macro_halo_y`` (0.27
um) at the north and south edges, so the core straps reach the rail of the
last row with a full via stack, while the rows keep the cut of 0.54 um.
The pin-side halo is unchanged. A probe of every M2 rail of the new
floorplan gave a via up to M5 every 5.4 um along each rail, and rail ends
within 5.37 um of one in the channel between the map SRAMs, 3.0 to 4.3 um
elsewhere.

``check_floorplan`` gains ``rail_vias``: every point of each M2 rail must
lie within an M5 pitch plus the pin-side halo (6.48 um) of a via up from
M2. It fails run 16's floorplan and passes the new one. Its broken copy
takes the vias off the ``VDD`` rail under ``u_lb3``, and ``make
check_selftest`` must see it fail.

::

    FAIL rail_vias 1010 rails, farthest point 22.09 um from a via to M5, limit 6.48 VDD at y 99.630 (22.09 um)   (run 16)
    PASS rail_vias 1010 rails, farthest point 5.37 um from a via to M5, limit 6.48                            (this run)
    FAIL rail_vias 1010 rails, farthest point 18.90 um from a via to M5, limit 6.48 VDD at y 99.630 (18.90 um)   (broken copy)

17.4 The scan enable
====================

Run 16's cells by kind showed 190 BUFx24 and 71 BUFx16f named
``load_slew``, 106 um2. Walking the fan-out of ``scan_en`` found 290
buffers and 118.5 um2 on that net alone, strung 34 levels deep, each
BUFx24 driving about 27 scan enable pins and the next buffer. The
timing-driven global placement repairs the net's slew with that chain and
keeps its result. ``scan_en`` is static in each mode (integration notes,
section 6), and the flow and both sign-off modes leave its edges untimed.

The place stage now removes those buffers once the chains are stitched and
builds a tree by place (``scan_enable_tree`` in ``flow/blois_mre/scan.tcl``):
the loads are cut across the longer side of their spread into groups of at
most 24, each driven by a BUFx4 at its centre, and the BUFx4 inputs into
groups of at most 12, each driven by a BUFx6f, until the port drives
three. Its nets are ``dont_touch``, so repair leaves them, and the input
buffer of ``scan_en`` is left out for the same reason.

::

    Scan: enable tree of 359 buffers in 3 levels on 7866 loads, 291 repair buffers removed

The tree has 38.1 um2, 80.4 um2 less than the chain, and its worst slew is
130 ps at SS on placement parasitics, with no slew or load violation.

=============================== ============== ==============
placement figure                run 16         this run
=============================== ============== ==============
setup WNS at SS, ps             +4.2           +4.1
cell area, um2                  7,761.1        7,680.7
cells                           53,265         53,332
=============================== ============== ==============

The first build of this change (a fresh clone of e110200) named each buffer
as its net, and the written Verilog then declared one identifier twice.
CI's ``scan_check`` failed on it (Icarus: "'scan_enable_0_0' has already
been declared in this scope"), so that build was stopped in the route stage
and the buffers now take their net's name with ``_buffer`` (fddf7f4).

17.5 The build of fddf7f4
=========================

``make signoff`` ran on a fresh clone of fddf7f4 at 8 threads. Synthesis
gave the same bytes as run 16, and the place stage the figures above. The
stages took 92, 74, 393, 431, 2,964, 138 and 3,954 s from synthesis to the
repair round, and both sign-off runs 1,426 and 1,405 s. The figures are
given in the following table, against run 16. The skew and insertion come
from the own clock report, the port-register arrivals from the sign-off.

====================================== ===================== =====================
figure                                 run 16                run 17
====================================== ===================== =====================
static drop VDD/VSS at 1.0 GHz, %      2.93/1.22             1.34/1.22
static drop VDD/VSS at 850 MHz, %      2.54/1.13             1.24/1.13
cell area (sign-off), um2              7,876.13              7,813.2
setup func SS/TT/FF at 1.0 GHz, ps     +18.8/+167.3/+233.2   +24.8/+166.1/+230.9
setup shift SS/TT/FF at 1.0 GHz, ps    +270.5/+490.2/+613.6  +280.3/+497.9/+619.2
setup func SS/TT/FF at 850 MHz, ps     +194.8/+343.3/+409.2  +200.8/+342.1/+406.9
hold func SS/TT/FF, ps                 +19.7/+13.1/+1.8      +11.1/+6.6/+4.2
hold shift FF, ps                      +9.5                  +4.2
placed cells without taps and SRAMs    54,943                55,170
hold cells (HB4xp67)                   1,006                 1,107
routed wire, um                        278,598               277,575
power at TT, 1.0 GHz / 850 MHz, mW     50.20 / 45.09         50.31 / 45.18
clk skew SS/TT/FF, ps                  29.9/26.4/28.4        **36.0**/26.3/27.3
clk insertion SS/TT/FF (latest), ps    352.1/259.4/209.1     363.5/267.8/217.6
pclk skew SS/TT/FF, ps                 5.9/5.5/5.4           7.0/6.5/6.4
clock pin slew at TT, ps               69.1 (29 pins)        **75.5** (34 pins)
clk port-register arrival SS/TT/FF, ps 315.8/230.3/182.2     **324.3/237.8/188.9**
pclk port-register arrival SS/TT/FF    74.0/54.7/44.0        75.1/55.7/44.9
SLVT cells (own count)                 0.00%                 0.00%
====================================== ===================== =====================

Both sign-offs end open on ``clocks`` (the clock pin slew at TT), ``rebuilt``
and ``record`` alone, each on its pending row, with 26 checks passed, the
goals of power and cell area among them. The equivalence check, the
gate-level runs, crossings, LVS, DRC and the locked bench pass in both.
``scan_check`` (16 chains, 7,822 flops), ``x_check``, ``x_check_netlist``,
``bench_netlist``, ``prove``, the layout figures, the view compares and
every broken copy pass, and ``ir_share`` passes at both grades.
``scripts/signoff.sh`` ended with 20 passed, 1 open (``models_compare``)
and 3 failed: the own clock report at SS, which had no pending row then,
and the two sign-offs, which end open.

The drop and the area are mended, but the tree is worse than run 16's in
skew at SS, in pin slew and in port-register arrival, and hold at SS and
TT is lower. The tree stage builds on the placement after repair, and that
placement no longer holds the chain's 290 large buffers, so every branch
and its balance moved. The tree stage's own plan shows it:

::

    clock plan: 7686 register pins, 309.9 to 372.6 ps, target 365.8 ps      (run 16)
    clock plan: 7686 register pins, 308.9 to 379.1 ps, target 377.9 ps      (run 17)

A further build of this flow with ``scan_enable_tree`` called in the tree
stage after the chains are ordered again, instead of in the place stage,
gave run 16's plan line exactly at its tree stage, with 7,864.0 um2 of
cells there against run 16's 7,944.4. Its figures at the final stage, before
the repair round, are given in the following table against both builds, the
clock figures from the own clock report at SS on ``6_final``. Its repair
round and sign-off had not run when this record was written.

====================================== ============= ============= =============
final stage (before the repair round)  run 16        run 17        tree later
====================================== ============= ============= =============
clk arrival, earliest to latest, ps    302.9-356.1   326.1-367.3   303.0-358.6
clk mean arrival, ps                   336.6         347.6         336.4
clk skew, ps                           53.2          41.2          55.6
pclk skew, ps                          5.6           7.3           6.0
setup WNS at SS (flow report), ps      +20.7         +19.4         +9.0
hold WNS at FF (flow report), ps       +3.3          -2.3          +4.3
cell area at the route stage, um2      7,951.1       7,885.2       7,874.7
====================================== ============= ============= =============

The slew and the skew at SS stand in ``signoff/pending`` with these figures,
and the ``ir_share`` rows were removed. The hold census and ``make
unit_power`` were not run on this build.

17.6 Own checks
===============

Run 16's ``figures_fails`` failed unnoticed: its broken run sets an SLVT
limit of 0%, which a layout without SLVT cells meets, so ``slvt_share``
passed. The broken run now sets -1% (987f77b) and fails as it must. CI
passed on fddf7f4 with 22 steps in 28 min 29 s at 4 threads on a clean
clone with an empty HOME, beside this build.
