.. ===========================================================================
.. 14_release_1_2.rst  Release 1.2: causes, floorplan, clock and hold
.. ===========================================================================

========================================================
Run 14: release 1.2, causes, layout attempts and release
========================================================

Release 1.2 is the next base-layer revision of the macro. It takes the
function of release 1.1 into the RTL (``rtl/mre_apb_regs.sv``, commit
1d59e48) with the bench of release 1.1 in ``tb/``, and is meant to recover
the area and power that the release 1.0 clock tree and floorplan gave away
on the same die, pins and port budgets. This record counts the causes on
the routed release 1.1 database first, then gives each attempt with what it
changed and what it gave, and ends with the release run (14.9) and the
rebuild of the release commit from a fresh clone (14.10).

14.1 Causes on release 1.1
==========================

The counts were made on the database of run 13b (``8_metal_eco.odb`` with
its SPEF, a fresh clone of d6ebc07) by ``scripts/hold_census.tcl``,
``scripts/clock_census.tcl`` and ``scripts/unit_power.tcl`` (``make
census`` and ``make unit_power`` run them on a build's final database).
Each census script was seen to fail on a missing SPEF, on a database without
hold cells and on stage logs that disagree with the database.

Hold buffers
------------

Release 1.1 holds 3,432 hold buffers (3,431 HB4xp67 and one BUFx2), 3,372 of
them from the tree stage, 58 from the route stage and 2 from the repair
round. Each buffer is counted to the worst endpoint whose worst hold path
passes it. The skew is the capture arrival less the launch arrival, the
slack the worst hold slack at FF with the 8 ps uncertainty, and the bare
slack the same less the delay of the hold cells on the path. The counts by
endpoint are given in the following table.

=============== ========= ======= ============ ============= ====== ====== ========= =========
endpoint        endpoints buffers skew FF mean skew FF worst slack  bare   met bare  their
                                  ps           ps            ps     ps     endpoints buffers
=============== ========= ======= ============ ============= ====== ====== ========= =========
scan input      2,827     2,691   0.3          24.3          42.8   4.8    2,081     1,975
SRAM input      576       265     -1.9         13.2          42.3   -9.6   165       67
register input  750       476     -0.3         17.2          40.2   8.0    631       381
output port     0         0
=============== ========= ======= ============ ============= ====== ====== ========= =========

Shift paths from a flop's QN to the next flop's SI carry 78% of the buffers,
and 2,423 buffers (71%) sit on endpoints that meet sign-off hold on the
routed database without them. A typical shift path at FF has 30.5 ps from
clock to QN, a hold check of 7.3 ps, 8 ps of uncertainty and 5.5 ps of skew
after reconvergence, which leaves 9.7 ps. The tree stage repairs to a
margin of 15 ps, and its one repair cell, HB4xp67, adds about 37 ps where
most endpoints lack a few. The counts by the clock leaves of launch and
capture are given in the following table.

======================== ========= ======= ============= ====== =========
leaves                   endpoints buffers skew FF worst bare   met bare
                                           ps            ps     endpoints
======================== ========= ======= ============= ====== =========
same leaf net            133       108     0.7           19.1   133
other leaf, same gate    1,397     1,233   16.3          10.2   1,375
different gates          1,374     1,190   24.3          3.6    953
ungated against gated    623       583     18.0          -2.7   247
SRAM launch or capture   576       265     13.2          -9.6   165
port                     50        53                    -11.6  4
======================== ========= ======= ============= ====== =========

The mean skew of every class lies within 2 ps of zero, so skew alone does
not drive the count. The chain order does: shift paths cross from one leaf
to another at most flops, since the chains were ordered by place alone, and
each crossing takes the difference of two leaves into a path that has no
logic to absorb it. The SRAM inputs, whose check is 50 ps, lack 9.6 ps on
average.

Clock arrivals
--------------

The late rising arrivals at SS of the ``clk`` groups that bound the skew
are given in the following table (ps).

================================== ===== ===== ===== =====
group                              pins  least mean  most
================================== ===== ===== ===== =====
ungated registers                  1,983 301.6 315.8 330.1
``u_linebuf.u_stage_gate``         205   294.5 307.6 315.1
``u_lane0.u_stage_gate``           261   299.3 305.5 314.9
``u_linebuf.u_capture_gate``       384   298.8 316.5 335.7
``u_linebuf.u_word_gate``          64    310.2 321.1 335.5
``u_row_delay.u_stage_gate``       1,489 301.3 313.1 328.4
``u_window.u_stage_gate``          956   319.0 326.2 337.2
SRAM clock pins                    8     309.9 315.4 320.1
port registers                     165   302.2 320.2 326.6
all, with the SRAM pins            6,978 294.5 316.7 337.2
================================== ===== ===== ===== =====

The skew is 42.7 ps at SS, 30.7 at TT and 25.7 at FF, with or without the
SRAM pins, which lie inside the register range. Inside one leaf net the
arrivals spread by 0.7 ps on average and 10.7 ps at most, while the means of
the 768 leaf nets run from 296.1 to 337.1 ps with a standard deviation of
8.0 ps. The tree stage had balanced the same leaves to 37.4 ps on placement
parasitics (own report on ``4_cts.odb`` with placement estimates), so the
leaves move apart in routing by more than the balancing step. The best
window of 30 ps holds 6,656 of the 6,978 pins, and the other 322 lie on
about a dozen leaf buffers.

Power
-----

Power on the bench workload by unit is given in the following table (mW,
``scripts/unit_power.tcl`` before its clock-tree group took in the delay
cells, SRAM drivers and clock gates).

================ ====== ====== ======
group            cells  TT     SS
================ ====== ====== ======
line buffer and  5,900  26.38  25.94
window
regression       18,230 6.66   5.56
dividers         8,642  2.30   1.97
register file    2,563  0.39   0.35
lanes            10,562 4.35   3.66
tile map         1,379  9.02   9.00
clock tree       1,561  5.29   4.31
other            7,048  2.05   1.76
total                   56.44  52.55
================ ====== ====== ======

The SRAMs take 32.44 mW of it, an estimate from the specification's SRAM
power. The whole tree with its delay cells, SRAM drivers and clock gates
takes 5.65 mW at TT, of which the 638 dummy loads of the tree builder
(``clkload*``) take 0.95 mW. The hold buffers take 0.35 mW, so their cost
is area and cell count rather than power.

14.2 Floorplan
==============

Three regions for the dividers, with and without the register file, were
judged at placement on the release 1.2 netlist. Each region is a group of
the units' registers and the gates of their fan-in cones (the estimate of
``scripts/units.tcl``), placed by ``flow/blois_mre/place.tcl`` from the
settings ``place_region_units`` and ``place_region_box``. The global placer
of this OpenROAD keeps every other cell out of a region, whatever its type,
so an inclusive region acts as a fence (``GPL-0014`` reports a bin grid of
its own for the region, and no other unit's cell was placed inside). The
attempts are given in the following table, against the placement without a
region. Wire length is the half-perimeter sum of all signal nets after
detailed placement (``DPL-0022``), and setup the worst slack of the
placement stage.

=========================== ================ ========= ======= ======= ===========
attempt                     box um           members   wire    setup   spread x of
                                                       um      ps      dividers um
=========================== ================ ========= ======= ======= ===========
no region                                              202,671 +6.3    33 to 48
dividers and register file  96.1 to 170.9,   1,464 um2 223,700 +8.6    13 to 20
                            44.3 to 80.2     at 54.5%
dividers                    114.5 to 170.9,  1,109 um2 215,652 -0.1    9 to 15
                            47.0 to 80.2     at 59.1%
dividers, larger box        96.1 to 170.9,   1,104 um2 218,359 +4.5    13 to 19
                            44.3 to 80.2     at 41.1%
=========================== ================ ========= ======= ======= ===========

Every region brings the dividers together, and the first brings the
register file within 25 to 33 um of the lanes (44 to 58 um without it), but
each costs 6 to 10% of wire. Split by the unit that drives each net, the
dividers' own nets keep their length in every attempt (``u_div0`` 10,541 um
without a region, 10,284 to 10,893 um with one), while the register file's
nets grow from 10,883 to between 13,352 and 21,194 um and the regression's
from 53,849 to between 54,854 and 60,666 um. The file's read multiplexers
count with the lanes and can't enter a fence round the file, so every read
net crosses its edge, and a fence in the band between the regression and
the lanes pushes the row delay and the regression round it (the row delay
spreads 46 to 54 um in x instead of 34). A divider's registers fall into two
clusters without a region: the recurrence (``remainder``, ``divisor``,
``divisor3``, 364 flops of the four dividers) at x = 147 um, and the
quotient, offset product and step count (332 flops) at x = 62 to 68 um
beside the register file that they write. Between the two only the digit
and the control cross, so the split costs little wire.
The routed attempts therefore keep the placement without a region, and the
divider and register-file spreads of the specification (section 10.3) stay
as they are. The region code stays in the placement stage, off while
``place_region_units`` is empty.

14.3 Hold margin
================

The tree stage and the route stage repaired hold to 15 ps over the 8 ps of
the SDC, and the repair round to 10 ps on extracted parasitics. The margin
of each stage was measured against the routed figures of the release 1.0
build under release 1.1 by ``scripts/hold_correlation.tcl``: the worst hold
path of every endpoint as the tree stage saw it (``4_cts.odb`` on placement
estimates, 12.15 ps worst at FF, as the stage reported), and as the routed
database gives it (``7_eco.odb`` with its SPEF, 7.94 ps). The differences at
FF, routed less estimate, are given in the following table (ps) for the
14,788 endpoints whose worst path kept its cells.

========================= ====== ====== ===== ====== ====== ======
endpoints                 count  mean   sigma 0.1%   1%     worst
========================= ====== ====== ===== ====== ====== ======
estimated 15 to 20 ps     3,153  -0.15  0.98  -6.49  -2.47  -9.60
estimated 20 to 25 ps     2,357  -0.19  1.40  -9.11  -4.55  -9.94
scan input, hold cells    2,785  0.17   2.72  -11.22 -7.47  -12.64
SRAM input, hold cells    508    1.35   4.37  -18.20 -12.50 -18.20
register input, none      6,385  -0.27  2.43  -11.30 -8.06  -19.35
all                       14,788 -0.07  2.47  -15.13 -7.77  -42.17
========================= ====== ====== ===== ====== ====== ======

The largest losses (the scan outputs, 42 ps) lie on endpoints with more than
43 ps of slack and bound nothing. A tree-stage margin M in place of 15 ps
moves each repaired endpoint down by 15 - M, so the least routed slack of a
repaired endpoint, 11.77 ps, shows that 3.2 ps would have left none below
zero at FF, and SS never binds (its least estimate was 22.5 ps). The route
stage's own view on its guides lost at most 6.07 ps near its margin against
the extracted final database. The tree stage and the route stage therefore
repair to 8 ps (``cts_hold_margin``, ``route_hold_margin``), which covers
the 0.1% loss of the endpoints near the margin, and the repair round keeps
10 ps on the extracted parasitics as the last catch. The figures come from
one placement and one tree, and the sign-off's own extraction read the worst
FF hold 1.24 ps below the flow's.

14.4 Clock tree and scan order
==============================

Every attempt starts from the placement without a region (build of commit
1d59e48, 50,722 cells, setup +6.3 ps at placement) and runs the stages by
hand in a build folder of its own at 8 threads. The tree stage of the
attempts orders the chains again by clock leaf once the tree is built
(``scan_restitch_chains`` in ``flow/blois_mre/scan.tcl``): each chain keeps
its flops and its ends, a change of leaf costs 4 um of wire and each ps by
which the next leaf is later 2 um more, and a synchronizer's first stage
stays ahead of its follower. It also aims the SRAM clock pins 12 ps ahead of
the balancing target, and legalizes the delay cells before each measurement,
since a delay cell that legalization moved away from its gate drove the
wire to it with a 102 ps slew (``clock_balance_6`` ahead of
``u_tile_acc.g_tile[3]``, 64 ps of delay in the first try). The attempts
are given in the following table; skew is the own clock report at SS, on
placement estimates for the tree stage and on the extracted parasitics
after it.

======= ================================== ============ ===== ===== =====
attempt change                             hold buffers skew  skew  skew
                                           tree stage   tree  final after
                                                        stage       repair
======= ================================== ============ ===== ===== =====
1.0     (run 11)                           3,372        37.4  43.9  43.9
A1      chains by leaf, SRAM pins early    1,854        70.4
A2      as A1, without the dummy loads     1,839        88.7
A       as A1, legalized delay cells       1,912        38.4  58.0  55.1
B       as A, hold margins of 8 ps         1,003        38.4  59.6
C       as B, buffers sized on global-     stopped
        route parasitics in the route
        stage
======= ================================== ============ ===== ===== =====

Ordering the chains by leaf took the tree stage's hold buffers from 3,372
to 1,912 at the old margin, with 68 to 134 changes of leaf in each core
chain of 465 flops, 7 to 23 of them to a later leaf. Without the builder's
dummy loads (``-dont_use_dummy_load``, A2) the balancing ended at 310.0 to
371.4 ps against A1's 333.0 to 376.1 ps, and 18 ps worse after the stage's
repair, so the loads stay.

The routed skew of A and B, 58 ps, is far from the 38.4 ps that the tree
stage measured. Leaf by leaf, the routed arrival of A lies 25.0 ps before
the placement estimate on average with a standard deviation of 4.3 ps, and
the offset follows the gated branch: -30.0 ps for the 150 leaves of
``u_row_delay.stage_clk``, -28.9 ps for ``u_linebuf.capture_clk``, -21.7 ps
for ``u_window.stage_clk`` and -12.7 ps for ``u_linebuf.stage_clk``. The
placement estimate takes every clock wire at the M5 values, which the long
trunks of some gated branches do not follow, so the balancing of the tree
stage can't be better than these offsets. The tree is therefore sized
again where its arrivals are known.

In the repair round of A, each clk leaf buffer whose sinks left a window of
24 ps round the median leaf took the size that brought them nearest it (91
resized), but the round ended at 55.1 ps at SS, 51.1 at TT and 51.6 at FF,
since whole branches lay outside the window and a leaf can't move them.
The sizing was then taken from the root down (``trim_clock`` in
``flow/blois_mre/clock_trim.tcl``): every tree buffer whose sinks leave the
window is sized, the branch before its leaves. On the extracted parasitics
of A's final database it brought 304.9 to 362.9 ps to 313.9 to 338.3 ps at
SS with 29 buffers resized, in 85 s. In the route stage of C on
global-route parasitics the same sizing went wrong (344.7 to 396.7 ps
became 252.2 to 350.6 ps after 575 resizes), since the estimate of a net
whose driver changed no longer follows its route inside an incremental
global route, so C was stopped and the sizing stays in the repair round.

The sign-off command's own figures of A (``--only power,clocks,slack,placement``
on its repaired database) are given in the following table against release
1.1.

=============================== =========== =========
figure                          release 1.1 attempt A
=============================== =========== =========
power at TT, mW                 56.48       56.62
clock tree power at TT, mW      5.65        5.93
cell area, um2                  7,822.87    7,703.31
placed cells                    55,877      54,537
setup slack, ps                 +8.8        +34.1
hold slack, ps                  +9.1        +6.9
port-register arrival SS, ps    294.6       304.5
port-register arrival TT, ps    217.1       224.4
port-register arrival FF, ps    173.0       178.6
clock skew at the registers, ps 37.2        48.7
=============================== =========== =========

The clock check failed on 9 sinks of ``u_tile_acc.g_tile[3]`` at TT (62.1
ps of slew against 60 ps), whose leaf buffer the leaf sizing had made
smaller without a slew bound. The sizing from the root down keeps the slew
at the loads of each buffer it sizes within 65 ps at SS.

Power recovery by ``repair_timing -recover_power 100 -setup_margin 10`` was
tried on A's final database with its SPEF: outside an incremental global
route it stopped with a segmentation fault in
``grt::GlobalRouter::addDirtyNet``, and inside one it resized 527 cells in
87 s for 0.1% of cell area and no change in the reported power at three
digits, while the worst setup slack fell from 29.4 to 16.1 ps. It is not
used.

14.5 Attempt B after the repair round
=====================================

B's repair round (commit 188affc) sized 35 buffers from the root down on
the extracted parasitics of its final database, in two passes:

::

    ECO: 6978 clk pins, 305.1 to 364.8 ps, window 314.1 to 338.1 ps
    ECO: pass 1, 29 buffers resized, 313.0 to 345.3 ps
    ECO: pass 2, 6 buffers resized, 313.6 to 342.8 ps
    [INFO RSZ-0032] Inserted 170 hold buffers.
    ECO: 203 cells changed, 44445 nets near them, 51761 nets rerouted

The clock nets of unchanged buffers kept their wires, so the arrivals moved
little in the reroute. The figures of B against release 1.1 are given in
the following table: the own clock report and the censuses on B's repaired
database with its SPEF, and the sign-off command's ``placement``,
``electrical``, ``slack``, ``clocks`` and ``power`` checks on it, all of
which passed. The other checks of the sign-off were not run on B.

===================================== ============ ===================== =====================
figure                                target       release 1.1           attempt B
===================================== ============ ===================== =====================
clk skew SS / TT / FF, ps             30           42.7 / 30.7 / 25.7    26.4 / 23.6 / 24.9
pclk skew SS, ps                      30           6.2                   3.4
clk insertion SS / TT / FF, ps                     337.2 / 248.3 / 198.1 338.9 / 251.4 / 203.6
clk port-reg. arrival SS/TT/FF, ps    within 10 of 294.6 / 217.1 / 173.0 303.2 / 222.8 / 176.9
                                      1.1's
pclk port-reg. arrival SS/TT/FF, ps   within 10 of 72.4 / 53.7 / 43.2    71.5 / 53.0 / 42.7
                                      1.1's
hold buffers                          1,700        3,432                 1,200
  on scan inputs                                   2,691                 490
  on SRAM inputs                                   265                   239
  on register inputs                               476                   471
placed cells                          54,400       55,877                53,683
cell area, um2                        7,720        7,822.87              7,610.25
power at TT, mW                       55.0         56.48                 56.35
clock tree power at TT, mW                         5.65                  5.75
setup, func SS, ps                    +8.8         +8.8                  +21.4
setup, shift SS, ps                   >= 0         +320.3                +418.7
hold, func FF / SS, ps                >= 0         +9.1 / +11.4          +3.7 / +13.4
===================================== ============ ===================== =====================

B meets the skew, hold-buffer, cell, area and setup targets and misses the
power goal by 1.35 mW. The tree takes 5.75 mW, of which the builder's
leaves of about 9 sinks (936 buffers) and its 665 dummy loads are most, so
the next attempts work on the tree's size: D leaves out the dummy loads,
which the sizing of the repair round may now make up for, and E clusters
30 register sinks a leaf, which cut the builder's buffers to 402 and its
dummy loads to 143 in a trial of the builder alone on B's placement.

B's views were written by ``flow/blois_mre/handoff.tcl`` from its repaired
database and compared with those of release 1.1. The abstract is equal in
every check (``scripts/compare_abstract.py``: size, the order and shapes of
all 198 pins, the 28 supply shapes and the 7 obstructions), since the
floorplan places the pins from the same constraints. The timing models are
not held within 10 ps (``scripts/compare_models.py``): at SS 527 of 2,708
values lie outside, the largest on the APB inputs (the setup of
``apb_paddr[7]`` 202 ps smaller, in a 5 ns budget) and on the scan ports
(178 ps), and the pixel ports move by up to 29.4 ps (``pix_in``) and
27.0 ps (``pix_out``); at FF 249 values lie outside, up to 93 ps on the APB
inputs and 20.8 ps on the pixel outputs. A new placement and repair give
each port path another buffer chain, so release 1.2 is not a timing
drop-in for 1.1 as it stands.

.. figure:: ../doc/images/blois_mre_1_2.png

   Attempt B after the repair round, drawn by ``flow/lib/layout_image.py``
   from its ``7_eco.def``: SRAMs in grey, logic in blue, flip-flops and
   clock gates in green, hold cells in orange, clock buffers in red and the
   spare groups in black.

On B's repaired database the scan flush of ``scripts/scan_shift.sh`` passed
on all 16 chains (7,106 scan flops, 136 in chain 0 on ``pclk``, 721 shift
cycles), with the two registers of ``STATUS.CORE_RESET_SEEN`` as ordinary
scan flops, and ``scripts/check_floorplan.tcl`` passed every check (54.97%
of the core after repair, 16 chains, every scan flop and clock gate on
``scan_en``).

14.6 Attempts D and E on the size of the tree
=============================================

D is B without the builder's dummy loads (``cts_dummy_loads`` 0), run from
B's placement through every stage. The tree stage balanced to 311.9 to
366.2 ps on placement estimates and inserted 981 hold buffers, the routed
tree spread 287.5 to 358.1 ps at SS, and the sizing of the repair round
reached only 304.2 to 354.2 ps, since the early branches lie further below
the window than the smallest buffer reaches. D ends at 51.3, 37.1 and
29.0 ps of skew at SS, TT and FF (own clock report) with 1,201 hold buffers
and 52,978 cells, and the sign-off command's ``power`` check gives 54.79 mW
at TT, of which 4.19 mW in the tree (B: 56.35 and 5.75 mW). The dummy
loads therefore cost 1.56 mW, more than the power goal lacks, but without
them the routed tree needs delay where sizing can't give it.

E is B with 30 register sinks a leaf (``-sink_clustering_size 30``), which
cut the builder's tree buffers from 936 to 402 and its dummy loads from 665
to 143. Its tree stage balanced to 307.6 to 351.5 ps at a target of
332.0 ps, 21 ps below B's, and inserted 706 hold buffers, and its repair
round sized the routed tree from 280.9 to 324.1 ps to 286.9 to 313.8 ps at
SS with 24 buffers. Its centre lies about 25 ps below B's, so E's
port-register arrival would fall outside 10 ps of release 1.1's unless the
tree is lengthened at its root.

E's repaired database ends with 30.0, 25.8 and 26.2 ps of skew at SS, TT
and FF (own clock report), 976 hold buffers and 52,314 cells, and the
sign-off command's ``power`` check gives 53.91 mW at TT, 3.23 mW of it in
the tree, which meets the goal of 55.0 mW. Its ``clocks`` check failed on
two counts, both to be mended in the next attempt:

::

    fail slew/func/TT: 66.421 ps (at most 60), u_linebuf.read_high[84]$_DFF_P_/CLK; 6 of 7106 pins over

* six sinks of a leaf of 30 sinks reach 66.4 ps of slew at TT, above the
  75 ps at SS at which the repair round gives a clock driver a larger size,
  and
* the mean arrival at the port registers is 282.6, 207.1 and 164.4 ps at
  SS, TT and FF, 12.0, 10.0 and 8.6 ps below release 1.1's, where it must
  stay within 10 ps, since the shorter leaves took 21 ps out of the tree.

E's flow stays in the record and not on the main branch, whose flow is B's.
The next attempt is E with a delay at the root of the tree that brings the
port-register arrival back to release 1.1's, and with the repair round's
clock slew bound lowered to hold 60 ps at TT.

14.7 Attempt F: a root buffer and a slew bound on E's tree
==========================================================

F is E's routed database (``6_final.odb`` of E, the same bytes as the
release make run of commit f6c8c73 gave) through a repair round with two
additions (commit f6c8c73):

* after the sizing from the root down, each clock net whose register pins
  exceed 68 ps of slew at SS gets its driver one size up, until none does
  (TT read 0.83 of SS on E's worst sinks, so 68 stands for about 56 ps at
  TT), and
* a BUFx12 at the ``clk`` pin drives the pin's old net. On E's extracted
  parasitics, with the pin's wire moved to the buffer's output, the nine
  sizes tried from BUFx2 to BUFx16f added 4.6 (BUFx12f) to 36.7 ps (BUFx2)
  at SS to the mean port-register arrival, and the BUFx12 10.4, 9.8 and 9.1 ps at SS, TT and FF, against
  the 12.0, 10.0 and 8.6 ps that E lacked.

The round sized 24 buffers as in E, raised five leaf drivers for slew
(``clkbuf_leaf_0_u_linebuf.stage_clk`` from BUFx8 to BUFx10 at 74.9 ps, and
four more between 68.6 and 72.5 ps), and inserted 248 hold buffers (E: 123).
The sign-off command's ``placement``, ``electrical``, ``slack``, ``clocks``
and ``power`` checks on F's repaired database gave the following against E
and release 1.1.

=================================== =========== ============ ============
figure                              release 1.1 attempt E    attempt F
=================================== =========== ============ ============
power at TT, mW                     56.48       53.91        53.92
clock tree power at TT, mW          5.65        3.23         3.24
cell area, um2                      7,822.87                 7,460.83
placed cells                        55,877      52,314       52,343
setup slack, func SS, ps            +8.8        +24.2        +28.6
hold slack, func FF, ps             +9.1                     +4.6
port-register arrival clk SS, ps    294.6       282.6        294.5
port-register arrival clk TT, ps    217.1       207.1        217.9
port-register arrival clk FF, ps    173.0       164.4        174.4
clock slew at TT, ps (limit 60)                 66.4, 6 pins 63.7, 3 pins
clk skew SS / TT / FF (own report)  42.7 / 30.7 30.0 / 25.8  35.7 / 27.6
                                    / 25.7      / 26.2       / 24.7
=================================== =========== ============ ============

The root buffer brought the port-register arrival to within 1.4 ps of
release 1.1's at every corner, but F fails the ``clocks`` check on three
sinks of ``clkbuf_leaf_0_u_linebuf.stage_clk``, and its skew at SS rose to
35.7 ps. That leaf holds 30 ``u_linebuf.read_high`` flops spread over
52.7 x 7.3 um along the line-buffer SRAMs, from a driver at one third of
its length, so its far sinks' slew comes from the wire, which a larger
driver barely shortens (66.4 to 63.7 ps at TT). Arrival by arrival against
E at SS, the root buffer moved the sinks by 12.6 ps on average, from 3.0 to
15.9 ps: the larger leaf driver moved its own sinks by only 6.3 ps, and
they were already the earliest (292.9 ps, E 285.8), while the latest sinks
(``u_row_delay.half_pipe``) moved by 12.8 ps. The leaf's own spread,
17.8 ps at SS between its sinks, is beyond any sizing.

The next attempt, G, bounds the diameter of a leaf at 25 um (commit
746008a), so that the builder splits such leaves, and keeps F's repair
round.

14.8 Attempt G: leaves of 30 sinks within 25 um
===============================================

G is F's flow with the builder's leaf diameter bounded at 25 um (commit
746008a), run by ``make`` from the placement. The tree stage made 318
sink drivers with 14 dummy loads and balanced only to 273.8 to 348.0 ps at
the target of 332.0 ps (E: 307.6 to 351.5 ps), with 751 hold buffers. On
the extracted parasitics of its final stage the own clock report read
75.0 ps of skew at SS (252.9 to 327.9 ps, the earliest at
``u_div0.quotient[2]``), and the repair round's sizing brought it only to
271.9 to 328.0 ps, 56 ps, while ``clkbuf_leaf_0_u_linebuf.stage_clk`` still
read 80.3 ps of slew at SS. The repair round was stopped there, as far
from the skew target as D.

Three attempts on a smaller tree (D, E with F, and G) met the power goal
but each missed the clock targets that B meets, so release 1.2 goes out
with B's flow (commit 188affc, taken back to the main branch), and the
power goal stays open.

14.9 Release run
================

The release run is ``make all views`` at 8 threads on a fresh clone whose
flow files are those of attempt B (the same as commit 4efcdb0), then ``make
views_commit`` (commit 36c4fee) and ``make signoff SIGNOFF_ARGS=--record``
in the same build folder, brought to that commit first. Its stage times are
given in the following table. It ran beside the build of attempt G until
12:10, which shared the 15 cores for the first hour.

================ ======= ================ =======
stage            wall s  stage            wall s
================ ======= ================ =======
synthesis        45      final            109
floorplan        39      repair round     2,853
placement        259     GDS              11
clock tree       351     views            122
route            2,386   sign-off steps   802
================ ======= ================ =======

From synthesis to the views it took 1 h 43 min. Every database from the
tree stage to the repair round has the same bytes as attempt B's (DEF of
``4_cts``, ``5_route``, ``6_final`` and ``7_eco`` compared by MD5), and so
have the LEF abstract and both timing models.

The sign-off command gave SIGNOFF OPEN: 27 checks passed, ``goals`` is open
on ``power_mw`` (56.35 mW at TT, at most 55.0) through its row in
``signoff/pending``, and ``lock``, ``frozen``, ``antenna``, ``levels``,
``faults`` and ``record`` had nothing to judge (``lock`` since the clone
has no locked folder beside it, ``record`` since the run wrote the figures).
Release 1.2 is therefore not signed off. ``signoff run
signoff/blois_mre.toml --release`` on the same build gave SIGNOFF FAIL with
28 checks passed, ``record`` among them (20 of 20 figures), and ``goals``
failed, since a release may leave nothing open. In the checkout, ``signoff
lock`` passes.

The own steps of ``scripts/signoff.sh`` gave 15 passed, 1 open and 2
failed:

::

    PASS scan_check, x_check, x_check_netlist, bench_netlist, figures,
         clock_SS, clock_TT, clock_FF, views_compare, abstract_compare,
         views_compare_fails, abstract_compare_fails, figures_fails,
         clock_fails, x_check_netlist_fails
    OPEN models_compare: 527 of 2,708 values at SS, 249 at FF outside 10 ps
    FAIL models_compare_fails
    FAIL signoff: SIGNOFF OPEN

``models_compare_fails`` compared the copy with one arc moved against
release 1.1's model, from which release 1.2 differs in 527 values, so the
moved arc could not show alone and the step failed. From commit 8174267 it
compares the copy with the model it was made from; on the release run's
views that gives 1 of 2,708 values outside 10 ps, on the moved arc, and the
step passes.

The figures of release 1.2 against release 1.1 are given in the following
table: the sign-off for slack, power, area, cells and arrivals, the own
clock report for skew and insertion, ``make census`` for the hold buffers
(B's census, on the same bytes), ``make unit_power`` for power at SS and
the wire by unit, and ``make models_compare`` for the arcs.

===================================== ============== ==============
figure                                release 1.1    release 1.2
===================================== ============== ==============
clk skew SS / TT / FF, ps             42.7 / 30.7 /  26.4 / 23.6 /
                                      25.7           24.9
pclk skew SS / TT / FF, ps            6.2 at SS      3.4 / 3.4 / 3.5
clk insertion SS / TT / FF, ps        337.2 / 248.3  338.9 / 251.4
                                      / 198.1        / 203.6
port-register arrival clk, ps         294.6 / 217.1  303.2 / 222.8
                                      / 173.0        / 176.9
port-register arrival pclk, ps        72.4 / 53.7 /  71.5 / 53.0 /
                                      43.2           42.7
hold buffers                          3,432          1,200
  on scan / SRAM / register inputs    2,691 / 265 /  490 / 239 / 471
                                      476
  by stage: tree / route / repair     3,372 / 60     1,003 / 27 /
                                      later          170
power at TT, mW (sign-off)            56.48          56.35
power at TT / SS, mW (unit_power)     56.44 / 52.55  56.31 / 52.44
clock tree power at TT, mW            5.65           5.75
cell area, um2                        7,822.87       7,610.25
placed cells                          55,877         53,683
routed wire, um (sign-off)            262,333        264,509
setup func SS / TT / FF, ps           +8.8 / +306.1  +21.4 / +295.6
                                      / +374.9       / +365.4
setup shift SS / TT / FF, ps          +320.3 /       +418.7 /
                                      +574.4 /       +638.6 /
                                      +719.5         +762.1
hold SS / TT / FF, both modes, ps     +11.4 / +12.0  +13.4 / +7.2 /
                                      / +9.1         +3.7
IR drop VDD / VSS at TT               1.67% / 1.52%  1.84% / 1.52%
largest arc difference against 1.1,                  202 (APB
ps                                                   inputs), 29.4
                                                     (pixel ports)
===================================== ============== ==============

Power and wire by unit, from ``make unit_power`` on release 1.1's database
of run 13b (with its sign-off's activity) and on the release run's, are
given in the following table, in mW and um. The unit of a net is the unit
of its driver.

====================== ====== ====== ====== ====== ======== ========
unit                   TT 1.1 TT 1.2 SS 1.1 SS 1.2 wire 1.1 wire 1.2
====================== ====== ====== ====== ====== ======== ========
stream control         0.32   0.31   0.28   0.27   5,100    5,011
line buffer and window 26.24  26.18  25.82  25.77  45,814   45,812
detector               0.67   0.66   0.56   0.55   6,445    6,066
regression             6.63   6.59   5.54   5.51   65,119   64,295
dividers               2.30   2.29   1.96   1.95   27,248   28,002
register file          0.34   0.32   0.31   0.29   15,869   16,247
lanes                  4.29   4.23   3.62   3.57   42,440   43,847
tile map               8.98   8.98   8.97   8.97   9,588    9,991
APB and crossings      0.07   0.07   0.07   0.07   12,709   12,822
clock tree             5.65   5.75   4.61   4.68   18,365   18,367
spares                 0.00   0.00   0.01   0.00   825      297
top level              0.96   0.95   0.82   0.81   13,299   14,220
total                  56.44  56.31  52.55  52.44  262,823  264,977
====================== ====== ====== ====== ====== ======== ========

Power moved by less than 0.15 mW in every unit: the 2,232 fewer hold
buffers save little power (run 14, 14.1: 0.35 mW for all of 1.1's), and the
tree of 1.2 takes 0.10 mW more than 1.1's. Wire grew by 0.8% in all, most
in the lanes (+1,407 um), the top level (+921 um) and the dividers
(+754 um), while the regression's fell by 824 um.

14.10 Rebuild of the release commit
===================================

``make signoff`` on a fresh clone of the release commit 8174267 (tag v1.2),
with no locked folder beside it, at 8 threads, took 1 h 49 min from start to
verdict, alone on the machine but for a CI job in its first 10 minutes.
Its stage times are given in the following table.

================ ======= ================ =======
stage            wall s  stage            wall s
================ ======= ================ =======
synthesis        46      final            105
floorplan        41      repair round     2,678
placement        319     GDS              10
clock tree       260     views            145
route            2,020   sign-off steps   896
================ ======= ================ =======

Every DEF from placement to the repair round has the same bytes as the
release run's (MD5); the GDS files differ only in the time stamp of their
header. The sign-off's ``rebuilt`` check held the committed LEF and both
models equal to the ones rebuilt (3 of 3), and ``record`` compared 20 of 20
figures with runs/signoff.csv. The verdict is SIGNOFF OPEN: 28 checks
passed, ``goals`` open on ``power_mw`` (56.35 mW at TT against 55.0), and
``lock``, ``frozen``, ``antenna``, ``levels`` and ``faults`` had nothing to
judge. The own steps gave 16 passed, ``models_compare`` open and the
sign-off step failed on the OPEN verdict; ``models_compare_fails`` now
passes. Release 1.2 is therefore rebuilt exactly from its commit, and is
not signed off against its power goal.

14.11 SRAM clock pin energy
===========================

The power report of the release run splits its 56.35 mW at TT into 32.45 mW
of SRAMs, 9.53 mW of combinational cells, 8.62 mW of flip-flops and
5.75 mW of clock tree. Of the SRAMs' power, 13.0 mW is the specification's
figure and 1.03 mW their leakage. The other 18.41 mW is the internal power
of their clock pins: the Liberty view of each SRAM charges 1.345 pJ to
``clk`` on every rise and every fall, with no condition on the chip enable,
which is 2.29 mW a macro at 850 MHz. ``ce_in`` costs 0.013 pJ a change. The
workload's activity (the sign-off's ``activity`` step) has the chip enables
high in these shares of the cycles:

============================ ========= =============== ==================
SRAMs                        count     ``ce_in`` high  clock pin power
============================ ========= =============== ==================
line buffers (128 x 64)      6         52.7%           13.83 mW
tile map (256 x 64)          2         0.17%           4.58 mW
============================ ========= =============== ==================

The tree can't recover this, since the tree of release 1.2 takes 5.75 mW in
all, and the smaller trees of attempts D to G gained at most 2.4 mW and
missed the skew or the clock slew. A clock gate in front of each SRAM,
enabled by its chip enable, stops the pin in the other cycles. On the shares
above that saves about 6.5 mW on the line buffers and 4.6 mW on the map, or
11 mW in all, less the gates' own clock power. The SRAM still takes its
chip enable, so it sees exactly the enabled edges that it saw without the
gate.

The change is one ``mre_clk_gate`` in each SRAM wrapper
(``rtl/mre_sram_128x64.sv`` and ``rtl/mre_sram_256x64.sv``, commit 3b5b164),
enabled by ``ce`` with SE on ``scan_en``, and the wrappers' new ``scan_en``
port joined in ``rtl/mre_linebuf.sv`` and ``rtl/mre_tile_map.sv``. No port
of the block changes. ``make bench`` passed its 22 runs on it.

Each new wrapper is proved equal to its release 1.1 version by
``formal/run.sh`` (``make prove``): a miter of both wrappers with the real
macro models and the cell models' clock gate (a latch open while ``clk`` is
low that holds ENA or SE, and an AND gate), all inputs and the clock free in
every step (sby with ``multiclock on``). One word at a free address, fixed
for the trace, stands for the array: it must be equal in both copies at
every step, and the read data must be equal while the last read was of that
word. Both sizes pass by k-induction at depth 3 in 4 s (smtbmc with yices).
Induction over the whole array did not finish in five minutes at 128 words.
``make prove_selftest`` runs the proof on a copy whose gate opens on ``we``
and on a copy with SE and ``ce_in`` tied high, and all four copies fail
with a counterexample at step 1. The proof is zero-delay: the gate's setup
and hold are the timing checks of the sign-off. The unit files differ from
release 1.1 only by the new port connection, and no proof was run on them
as a whole.

14.12 Attempt H: the first build with SRAM clock gates
=======================================================

Attempt H is ``make all views`` at 8 threads on a fresh clone of commit
3b5b164, followed by ``scripts/signoff.sh`` at 6 threads. At the tree stage
the first feeds, 30 to 120 ps ahead of the target as for release 1.2's
buffers, put ``u_lb2``'s pin 57 ps late, since the gate takes 60 to 65 ps
where a BUFx12 took about 25:

::

    clock plan: u_linebuf.u_lb2.u_mem fed from clknet_leaf_75_clk_regs, 394.7 ps at its pin
    clock plan: balanced, 315.2 to 384.2 ps at 6978 pins, target 349.1 ps

With feeds 70 to 160 ps ahead the pins came at 320.1 to 339.3 ps and the
tree balanced to 325.2 to 359.9 ps, the configuration of 3b5b164. The
sign-off passed every check but ``rebuilt``, ``record`` and ``goals``, which
failed as they must on a build whose views and record are not yet
committed and whose power row no longer fails:

::

    FAIL  goals        5 of 6 items passed
          pending/power_mw: nothing fails under the pending row blois_mre:goals:power_mw: remove the row
    FAIL  record       18 of 20 items passed
          power_mw: 44.723, recorded as 56.35 (within 1.13)
          timed_endpoints: 28935, recorded as 29815 (within 596)

Power at TT fell by 11.63 mW, to 44.72 mW: the SRAMs by 11.06 mW (32.45
to 21.39) and the tree, gates included, by 0.55 mW (5.75 to 5.20). ``make unit_power`` gives 44.68 mW at TT and
40.93 mW at SS, with the line buffers and window at 19.68 mW (26.18) and
the tile map at 4.41 mW (8.98). The 880 fewer timed endpoints are the SRAM
pins in shift mode: there ``scan_en`` holds each gate's enable at 0 and its
test enable at 1, and the sign-off's timer then sees no clock at the SRAM
(``register`` rows of ``shift/SS/sta.tsv`` with ``clocked`` 0, against 1
in functional mode). The chip enables are held off in shift mode, so no
shift path starts or ends at an SRAM, but those checks are not made.

Two figures missed their targets:

====================================== ============= ============= ==============
figure                                 release 1.1   attempt H     target
====================================== ============= ============= ==============
clk skew SS / TT / FF, ps              42.7 / 30.7 / 31.7 / 25.9 /  30
                                       25.7          23.2
pclk port-register arrival SS / TT /   72.4 / 53.7 / 87.4 / 65.0 /  within 10 of
FF, ps                                 43.2          52.3          release 1.1
clk port-register arrival, ps          294.6 / 217.1 299.4 / 219.1  within 10 of
                                       / 173.0       / 173.4       release 1.1
====================================== ============= ============= ==============

At SS the earliest sink was ``u_map1``'s clock pin at 300.9 ps, with
``u_lb1`` and ``u_lb4`` at 305.3 and the registers' mean at 321.8. Against
the tree stage's estimate the SRAM pins came 20 to 30 ps earlier after
routing, and the registers 23 ps on average, on top of the 12 ps by which
the pins were aimed early. The repair round could not move them: each gate
is fed from a trunk net that also feeds registers, and the smaller gates
that would slow the pin exceed 65 ps of slew at SS. The builder had also
given ``pclk`` a middle level of eight buffers under its root (release
1.2 had none), which put its sinks 16 ps later at SS in the own report
(94.0 against 78.0 ps). Commit 9f4d65b therefore aims the SRAM pins at the
target, and removes a buffer under the ``pclk`` root that drives only tree
buffers. The hold census of H gave 1,022 hold buffers (838 tree, 25 route,
159 repair round), of which 437 on scan inputs, 210 on SRAM inputs and 375
on register inputs; its repair round's log reported 156 of the 159, which
made the census fail on its total until it took the counts from each
stage's DEF.
