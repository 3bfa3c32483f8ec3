.. ===========================================================================
.. 15_release_1_3.rst  Release 1.3: the 1.0 GHz speed grade
.. ===========================================================================

================================================
Run 15: release 1.3, the 1.0 GHz speed grade
================================================

Release 1.3 is a faster speed grade of the same macro: the same function,
pins, outline, SRAMs and supply straps, closed at a core period of
1.000 ns at SS with the 5% OCV and the 30 ps and 8 ps uncertainties of
release 1.2. One layout serves both grades, so the build is signed off by
``signoff/blois_mre_1ghz.toml`` at 1.0 GHz and by ``signoff/blois_mre.toml``
at 850 MHz. Both include their locked limits and
``signoff/blois_mre_common.toml``, which holds every entry that the two
share, and both SDCs take the core period from ``CORE_PERIOD_PS`` (1000 in
the flow). This record counts the failing endpoints of the routed release
1.2 database at 1.000 ns first, then gives each attempt with what it
changed and what it gave.

15.1 Causes on release 1.2
==========================

The routed release 1.2 database (the release run of record 14.13, its
sign-off copy ``layout/final.odb`` with the sign-off's SS parasitics) was
timed at 1.000 ns at SS by ``scripts/path_classes.tcl``, with the
functional SDC of commit 9260fa6, propagated clocks and port delays from
the mean arrival at the port registers. The script sorts every endpoint with
negative setup slack into a class by its start and end points, and gives the
worst path of each class with its logic levels (cells after the launching
register), cell and wire delay, the number of SLVT cells on it and the clock
skew between capture and launch (capture arrival less launch arrival). The
classes are given in the following table.

==================== ========= ======== ====== ======= ======= ==== =======
class                endpoints worst ps levels cell ps wire ps SLVT skew ps
==================== ========= ======== ====== ======= ======= ==== =======
regression, stage 1  35        -157.1   27     927.5   75.2    7    -15.6
regression, operands 112       -147.1   22     918.5   79.9    4    -14.2
divider recurrence   179       -143.7   26     992.1   20.1    1    -9.1
divider operand      145       -138.9   26     968.8   7.7     0    -2.8
lanes                58        -130.7   23     902.4   18.4    0    -3.5
tile accumulator     28        -130.1   25     946.5   9.8     1    0.7
line-buffer control  4         -106.0   25     869.4   67.4    0    10.0
line-buffer data     4         -96.3    25     869.4   67.4    0    12.3
window sums          16        -59.3    22     818.7   40.7    0    -3.0
register-file write  4         -12.0    16     789.6   21.9    0    -23.3
register-file reads  0
port paths           0
SRAM pins            0
clock-gate enables   0
==================== ========= ======== ====== ======= ======= ==== =======

Of 585 failing endpoints, the worst paths are those below.

==================== ===================================================================================
class                worst path
==================== ===================================================================================
regression, stage 1  ``frame_phase[0]`` to ``u_regress.dq1[11]``
regression, operands ``frame_phase[0]`` to ``u_regress.g_group_a_rows[2].u_cross.multiplicand[10]``
divider recurrence   ``u_div2.divisor[1]`` to ``u_div2.remainder[14]``
divider operand      ``u_regress.denominator_a_sum[4]`` to ``u_div0.divisor3[29]``
lanes                ``limit_weight[2]`` to ``lane_sample[1]``
tile accumulator     ``u_tile_acc.sum_column[0]`` to ``u_tile_acc.g_tile[3].tile_sum[21]``
line-buffer control  ``stage4_odd`` to ``incoming_flag[0]``
line-buffer data     ``stage4_odd`` to ``u_linebuf.u_lb0.wdata[46]``
window sums          ``u_regress.g_group_a_rows[0].u_square.negative`` to ``u_regress.square_a_sum2[13]``
register-file write  ``u_div1.partial[20]`` to ``u_coef_rf.entries[20]``
==================== ===================================================================================

Every class fails by its logic, not by its wires or its clocks: 22 to 27
levels and 790 to 990 ps of cell delay against 1,000 ps less 30 ps of
uncertainty and about 80 ps of register overhead, with at most 80 ps of wire
and skews within 24 ps. The netlist was mapped for 1.176 ns, so the table
measures the release 1.2 structure, not what synthesis at 1.000 ns gives.
The register-file reads, the ports, the SRAM pins and the clock-gate enables
keep their slack.

15.2 Synthesis and sizing at 1.000 ns
=====================================

The same RTL was synthesized at 1.000 ns and placed (commit 9260fa6). With
SLVT free for every cell but the registers, clock gates and latches, as in
release 1.2, the placement repair reached -5.0 ps at SS with 435 SLVT cells
(0.82%). With SLVT barred the same repair stopped at -120.1 ps, so LVT sizing
alone can't close these classes. The classes of the LVT-only placement
(placement estimates, ideal clocks) are given in the following table.

==================== ========= ======== ====== ======= =======
class                endpoints worst ps levels cell ps wire ps
==================== ========= ======== ====== ======= =======
divider recurrence   128       -120.1   30     979.0   31.7
regression, stage 1  24        -84.5    28     956.8   12.3
regression, operands 17        -49.6    28     924.9   15.9
divider operand      14        -47.9    26     932.4   4.4
lanes                28        -28.9    28     893.9   15.0
line-buffer data     4         -26.7    28     826.2   73.1
line-buffer control  4         -26.7    28     826.2   73.1
tile accumulator     4         -5.1     26     869.0   5.4
==================== ========= ======== ====== ======= =======

The worst divider path runs from ``u_div3.remainder[2]`` through the trial
subtraction of D to ``u_div3.remainder[12]``. Synthesis mapped the 33-bit
Han-Carlson subtractors of the RTL into a carry chain of about 20 AO, OA
and MAJ cells,
since its delay model, without wires, register overhead or OCV, saw slack
at the period. The other classes show the same chains in their adders.

A delay target 160 ps under the period for the mapper (clock to output,
setup, uncertainty and derate) changed the mapped area by 0.02% and moved
the LVT-only placement to -94.2 ps, with the divider still worst (-91.3 ps).
Mapping the prefix adders apart from the rest made the divider slower. Both
were left out of the flow. The classes are answered in the RTL instead
(15.3).

15.3 Attempt A: the release 1.2 flow at 1.000 ns
================================================

Attempt A ran ``make all`` on commit 9260fa6 at 8 threads (the RTL of
release 1.2 synthesized at 1.000 ns, SLVT free for every cell but the
registers, gates and latches, as in release 1.2), then both sign-off
configurations on its repair-round database. The figures are given in the
following table.

====================================== =================== ====================
figure                                 release 1.2         attempt A
====================================== =================== ====================
setup func SS at 1.0 GHz, ps                               +14.9
setup func SS/TT/FF at 850 MHz, ps     +18.9/+287.0/+361.7 +190.9/+333.7/+382.8
setup shift SS at 1.0 GHz, ps                              +275.6
hold SS/TT/FF, ps                      +17.4/+14.9/+8.1    +13.5/+12.4/+7.8
SLVT cells (own count)                 0.33%               2.48%
cell area, um2                         7,581.83            7,824.85
placed cells without taps and SRAMs    53,624              **56,231**
routed wire, um                        262,222             266,206
power at TT, 1.0 GHz / 850 MHz, mW     44.85 (850 MHz)     51.27 / 46.00
static drop VDD/VSS at 1.0 GHz, %      1.23/1.13 (850 MHz) 1.53/1.26
clk skew SS/TT/FF (own report), ps     27.7/25.3/25.3      35.4/31.9/34.8
clk port-register arrival SS/TT/FF, ps 294.7/215.6/170.8   307.3/225.9/179.8
====================================== =================== ====================

Setup, hold, DRC, LVS, routing and the crossings pass at both periods, so
the 1.0 GHz grade can be closed on this outline. Four targets are missed.
The cell area is 2.0 um2 over 7,822.87 um2 and the placed cells 354 over
55,877, since placement repair at 1.000 ns added 2,400 buffers to the
mapped netlist. The skew of ``clk``
with the SRAM pins is over 30 ps at every corner: the tree builder hung the
clk-domain readback registers by the APB block (y = 7 um) below a branch
buffer at y = 43 um, and that leaf came 22 ps after the balancing target at
the tree stage (377.8 ps against 355.9 ps, ``u_apb_regs.readback_data``),
while the word gate of the line buffer (ICGx1) left its branch the earliest.
The port-register arrival is 12.6 ps later than release 1.2's at SS (10.3 at
TT, 9.0 at FF), against 10 ps, because the tree target itself came 6.8 ps
later. The first power run at 1.0 GHz failed: the workload ran the bench at
its own 1.176 ns, so ``signoff/blois_mre_1ghz.toml`` now passes
``+period_ns=1.0`` to it (``[power] workload``), and the rerun gave the
figures above.

15.4 Divider
============

At the 1.000 ns core period the divider recurrence was the worst class of
failing setup endpoints. The runs below are ``make place`` at 1.000 ns with
``place_lvt_only`` set to every SLVT cell in a local copy of the flow
settings, so that repair sizes with LVT alone. Classes come from
``scripts/path_classes.tcl`` with placement estimates and ideal clocks.

15.4.1 Cause
------------

Each cycle of the release 1.2 divider compared the remainder with D, 2D and
3D by three 33-bit subtractions and chose among them. Flat synthesis maps
for the core period with a delay model that holds no wires and no register
overhead, and it turned the three subtractions into ripple chains of
majority cells. The worst path of commit 24304af reads

::

    divider_recurrence   128   -120.1   30   979.0   31.7
    REG u_div3.remainder[2]$_DFF_P_ -> REG u_div3.remainder[12]$_DFF_P_

The operand stage failed the same way in the 31-bit sum that formed 3D
(``u_regress.denominator_a_sum[4]`` to ``u_div1.divisor3[29]``, -47.9 ps).

15.4.2 Change
-------------

The divider became a radix-4 SRT divider with a carry-save remainder and a
divisor normalized by a new regression stage 5 (specification, section 4.3).
No carry chain is left in the recurrence, and the digit needs only a 7-bit sum.
The offset term is built in carry-save form as well. The remainder sign, the
saturation compare and the offset are resolved in pieces of at most 17 bits
with a register between the pieces, because any wider chain alone in a cycle
is mapped as a ripple chain too. The dividers load one advance later than
before and write 9 cycles after the load instead of 8.

Commit 3b6d4e0 kept 47 finish flip-flops and an output register in each
divider. Commit cbdbcd7 writes the register file from the finish stage and
holds the offset pieces in the offset carry word and the quotient in Q, which
the next division first writes at its step 1.

15.4.3 Results
--------------

The classes of each run are given in the following table, in ps, with the
worst slack of each class down to +150 ps. The stage 4 paths into the new
stage 5 registers fall into the ``regress_operands`` rule of the script, so
they are given apart.

=========================== ============ ============ ============
class                       24304af      3b6d4e0      cbdbcd7
=========================== ============ ============ ============
divider_recurrence          -120.1       +47.4        +55.7
divider_operand             -47.9        +66.8        +49.8
rf_write                    +93.7        above +150   +110.1
stage 4 to stage 5                       +51.1        +38.6
regress_first               -84.5        -3.3         +0.8
regress_operands            -49.6        -0.9         +0.1
lanes                       -28.9        +32.0        +4.7
linebuf_wdata               -26.7        +4.8         +0.8
tile_accumulator            -5.1         +56.2        +107.6
=========================== ============ ============ ============

The placed figures are given in the following table.

=============================== =========== =========== ===========
figure                          24304af     3b6d4e0     cbdbcd7
=============================== =========== =========== ===========
setup WNS ps                    -120.1      -3.3        0.1
setup TNS ps                    -10,026.6   -4.6        0.0
cell area um2                   7,571.1     7,685.3     7,641.9
placed cells without taps       53,362      52,519      53,084
flip-flops                      7,154       7,687       7,487
buffers                         4,561       2,613       2,882
=============================== =========== =========== ===========

The other classes moved because repair no longer spent its effort on the
dividers. Their figures vary by several ps from one placement to the next,
and the register-file write went from +33.3 to +110.1 ps between two
placements of almost the same divider.

15.4.4 Checks and what was not run
----------------------------------

``make bench`` (22 runs), ``make bench_assert_selftest``, ``make
divider_bench`` and its failing copies, and the sign-off's ``lock``,
``design``, ``bench`` and ``mutants`` checks pass on cbdbcd7. The sign-off
mutants leave one survivor in the new RTL, bit 11 of the unshifted dividend
after the shift of 4 in the blue-row normalization, and the divider unit bench
stops on that mutant. The new divider changes the timing at its ports, so no
equivalence proof against release 1.2 was made. Only placement was run: the
clock tree, routing and the sign-off timing were not, and SLVT was not
allowed.

15.5 Lanes, line-buffer element and tile accumulator
====================================================

The flow builds at the 1.000 ns core period of the 1.0 GHz grade. Three path
classes of ``scripts/path_classes.tcl`` missed at placement with LVT cells
only (SLVT barred by a local setting in ``flow/blois_mre/config.tcl``, which
is not committed), the flow's own repair, placement estimates and ideal
clocks, at the SS corner with the 5% derate and 30 ps of setup uncertainty.
Each was restructured in the RTL and placed again with ``make place
THREADS=3``. The aim was +30 ps or better for each class, since routing and
the clock tree take part of it.

Before, on commit ``24304af``, the classes stood as follows.

==================== ========= ======== ====== ======= =======
class                endpoints worst ps levels cell ps wire ps
==================== ========= ======== ====== ======= =======
lanes                28        -28.9    28     893.9   15.0
linebuf_wdata        4         -26.7    28     826.2   73.1
other_top            4         -26.7    28     826.2   73.1
tile_accumulator     4         -5.1     26     869.0   5.4
==================== ========= ======== ====== ======= =======

The causes were the following. The lane limit resolved a 31-bit carry-save
product and a 31-bit difference, and the correction a 22-bit sum, each as a
ripple chain of MAJ cells, which Yosys and ABC chose because their own delay
model, with no wires and no register overhead, saw slack. Parallel-prefix
adders written in the RTL were mapped back to ripple chains in a trial, so
only a register in the chain helps. The line-buffer write data and the flags
(``stage4_odd`` to ``wdata`` and to ``incoming_flag``) started at one control
register, fanned out through buffers to the 192 half selects of the element,
then ran through the window and the detector compare. The tile accumulator
selected one of four 23-bit accumulators by a two-bit column and added a
13-bit gain with a 23-bit carry chain inside its loop.

The fixes were the following.

* Lanes: a split stage resolves the low 18 bits of both limit sums, and a
  weight stage registers the correction rows in carry-save form with their
  low carry. No stage after the product holds a carry chain longer than 17
  bits. The lane latency grows by two advances.
* Line buffers: the element of the current beat is a register, loaded with
  the half that the old select would give after each edge. The control unit
  hands over the stage 3 parity instead of the stage 4 parity.
* Tile accumulator: the column is decoded one stage ahead, and each
  accumulator holds low 13 bits, high 10 bits and the carry of its last low
  sum.

After, on the RTL of commit ``d601968``, every one of these classes passes.
The worst endpoint of each is given in the following table.

==================== ================================== ========
class                worst endpoint                     slack ps
==================== ================================== ========
lanes                ``u_lane0.gain[15]``               +60.6
linebuf_wdata        ``u_linebuf.u_lb0.wdata[62]``      +49.1
other_top            ``incoming_flag[2]``               +49.3
tile_accumulator     ``u_tile_acc.g_tile[2].sum_carry`` +209.1
==================== ================================== ========

The worst lane endpoint is now in the interpolation stage, which did not
change. The limit reaches +102.5 ps and the correction +124.4 ps. The whole
placement is given in the following table.

==================================== ========== ==========
figure                               before     after
==================================== ========== ==========
cell area um2                        7,571.1    7,595.8
placed cells without taps and SRAMs  53,362     52,623
flip-flops                           7,154      7,453
buffers                              4,561      3,311
failing setup endpoints              223        87
==================================== ========== ==========

The failing endpoints left are in the regression and the divider classes.
Placement moves by tens of picoseconds between RTL versions. The same
line-buffer RTL gave +72.3 ps and +49.1 ps in two placements that differed
only in the lanes, so every margin above is an estimate until a routed run
with the clock tree. No routed run, clock tree or sign-off timing was run on
this RTL.

The changed RTL was checked as follows. ``make bench`` passed its 22 runs,
and ``signoff run signoff/blois_mre.toml --only lock,design,bench`` passed
design and bench (16 runs), with lock not applicable because this checkout
has no lock folder beside it. The bench figures moved by the two lane
advances, ``bench_drain_cycles`` from 807 to 809 and ``bench_cycles`` from
30,135 to 30,143. The mutants check passed with the default draw and with
``--seed 7``. No mutant survived in the changed RTL. ``make prove`` proved
all four tasks of ``formal/retime.sby`` by k-induction in 693 s, each lane
task taking about 11 minutes, and ``make prove_selftest`` found a
counterexample for each of the five broken copies. ``make lane_bench``
passed, and its three broken copies failed it.

The lane proofs lengthen the prove step of CI by about 11 minutes, which
takes the CI job past its 20-minute aim. That has not been measured on a
CI run.

15.6 Regression stages 1 to 3
=============================

The regression classes started at the phase decode. Stage 1 formed the
column select of each sample from ``frame_phase`` and the row parity by
XORs, fanned them through buffer trees to the adders of d and h, and the
adders themselves were mapped as ripple chains. The changes keep the
latency of every stage. The control unit registers the column decode
(``win_blue`` and 25 ``win_pick`` flops, kept apart in synthesis) from the
next row parity and the next frame phase, the d and h sums and Sh R(12) and
Sd R(12) are carry-save trees, stage 1 registers the ones' complement
magnitude of hq, and the window keeps one last-beat flop for each row and
stage 1 a second copy of hq for the product rows (92 flops kept apart in
synthesis, which serve timing only). Carry-select adders at the end of
stage 1 were tried and taken out again: they measured 17 ps worse on the
operands class for 42 um2 more. The classes at LVT-only placement on the
regression branch alone are given in the following table.

=================== ========= ========
class               before ps after ps
=================== ========= ========
regression stage 1  -84.5     +9.3
regression operands -49.6     -8.4
window sums         +21.0     +19.6
=================== ========= ========

None of the three reached the +30 ps aimed at, and unchanged paths moved by
20 to 60 ps between placements, so gains within 30 ps rest on one run each.
The retimed regression is proved equal to the regression before the
retiming, with the SRT divider's operand stage, by Yosys's induction
(``equiv_induct``, 19,037 signal pairs, 156 s), the window with its copies
equal to release 1.2's (2,977 pairs), and the control unit's decode flops
equal to the XORs that they replace by sby k-induction at depth 4
(``formal/regress.sh``, in ``make prove``). An sby k-induction of the whole
regression did not finish (4 minutes for the stage 1 adders alone), so the
Yosys passes stand for it. Seven broken copies must fail (``make
prove_selftest``). The bench passed its 22 runs, the sign-off bench its 16,
and no mutant survived in the changed RTL.

15.7 The merged RTL at placement
================================

The three changes merged into commit 7a45bd6. ``make bench`` passed its 22
runs, ``make divider_bench`` and ``make lane_bench`` passed, and ``make
prove`` passed on the regression after its reference was moved to the
regression before the retiming (the request's reference, release 1.2, no
longer has the divider's operand ports). The LVT-only placement at 1.000 ns
is given in the following table against that of the release 1.2 RTL.

============================== ============ ============
figure                         24304af      7a45bd6
============================== ============ ============
setup WNS ps                   -120.1       -0.3
setup TNS ps                   -10,026.6    -0.3
cell area um2                  7,571.1      7,754.9
cells without taps and SRAMs   53,362       53,311
SLVT cells                     0            0
============================== ============ ============

Every class closes with LVT sizing at placement, within 0.3 ps
(``u_regress.g_group_b_rows[1].u_square.magnitude[4]``), so the SLVT plan
of the flow lets no cell swap at placement and leaves SLVT to the repair
round, in the fan-in of the stage 1, operand, lane and line-buffer
endpoints. The margin is thin, and the cell area has 68 um2 left under
7,822.87 um2 before the clock tree and hold repair, which added 280 to 320
um2 in attempt A and in the tree stage of the divider alone. The area of the
added pipeline registers (about 800 flops over the three changes) is the
main cost.

15.8 Attempts C and D: the tree of the new RTL
==============================================

Attempt C ran ``make all`` on the SRT divider alone (commit 9f92d9b, LVT
only) and attempt D on the merged RTL (commit 7a45bd6). Both were stopped in
routing, because the tree stage had already decided them. The tree builder
hung a gated branch of the row delay five levels below its gate, one more
than in release 1.2, and balanced every other branch to it with chains of
five and six of its own delay buffers above the register tree and the
register-file gates. The balancing target at the tree stage is given in the
following table.

============================ ================ =========== ===========
figure at the tree stage, SS release 1.2      attempt C   attempt D
============================ ================ =========== ===========
register pins                6,970            7,303       7,686
builder's arrivals, ps       286.0-350.6      314.4-383.1 308.5-408.9
balancing target, ps         349.1            382.8       405.3
cell area, um2               7,647.0          7,961.5     8,084.9
setup WNS, ps                +0.5 at 1.176 ns -49.3       +1.1
============================ ================ =========== ===========

The port registers sit on that target, so D would have missed the mean
arrival of release 1.2 (294.7 ps at SS after routing) by about 50 ps, and
its cell area was 262 um2 over the budget before routing. Against the tree
stage of release 1.2, D holds 260 um2 more flip-flops (the 716 pipeline
registers of the new RTL) and 129 um2 more logic.

A tree stage alone on D's placement with 30 sinks a leaf instead of the
builder's 20 (run X1) gave a target of 369.4 ps, 36 ps earlier, 111 um2
fewer tree buffers and 20 um2 fewer hold buffers (732 against 912), 7,933.3
um2 in all. The flow takes 30 sinks a leaf from commit 0995bfd, and attempt
E runs the merged RTL with it.

15.9 Attempt E: the merged RTL routed
=====================================

Attempt E ran ``make all views`` on commit 0995bfd (merged RTL, 30 sinks a
leaf, SLVT only by the plan) at 8 threads from D's placement, then both
sign-off configurations. Its layout is drawn in
``doc/images/blois_mre_1_3_attempt_e.png`` by ``flow/lib/layout_image.py``
from its ``7_eco.def``. The figures are given in the following table.

====================================== ===================== =====================
figure                                 release 1.2           attempt E
====================================== ===================== =====================
setup func SS/TT/FF at 1.0 GHz, ps                           +13.8/+139.0/+202.5
setup shift SS/TT/FF at 1.0 GHz, ps                          +214.8/+452.9/+586.9
setup func SS/TT/FF at 850 MHz, ps     +18.9/+287.0/+361.7   +189.8/+315.0/+378.5
hold SS/TT/FF, both modes, ps          +17.4/+14.9/+8.1      +11.5/+4.1/**-4.6**
SLVT cells (own count)                 0.33%                 0.00%
cell area, um2                         7,581.83              **7,871.07**
placed cells without taps and SRAMs    53,624                54,926
hold buffers (census)                  1,105                 926
routed wire, um                        262,222               277,503
power at TT, 1.0 GHz / 850 MHz, mW     44.85 (850 MHz)       50.29 / 45.16
leakage at TT, mW                      1.10                  1.10
static drop VDD/VSS at 1.0 GHz, %      1.23/1.13 (850 MHz)   **2.28**/1.27
static drop VDD/VSS at 850 MHz, %      1.23/1.13             **1.97**/1.14
clk skew SS/TT/FF (own report), ps     27.7/25.3/25.3        **59.2/47.7/41.4**
clk port-register arrival SS/TT/FF, ps 294.7/215.6/170.8     **322.2/235.6/186.8**
clock pin slew at TT, ps               within 60             **85.9** (8 pins)
====================================== ===================== =====================

Setup is met at both grades in both modes with LVT cells alone, and the
SLVT pass of the repair round found nothing to swap. Both sign-off runs fail
``slack`` and ``clocks`` and hold ``goals``, ``rebuilt`` and ``record``
open. The misses have three causes.

* The tree. With 30 sinks a leaf, one leaf of ``u_lane0`` (the offset and
  read registers) reaches 85.9 ps of slew at TT and lies 43 ps after the
  earliest registers at SS, and the repair round's clock sizing widened the
  spread from 291.5-360.8 to 326.1-373.5 ps at SS instead of closing it. The
  tree target, 369 ps at SS at the tree stage, puts the port registers 27.5
  ps after release 1.2's. Three hold endpoints at FF (``dly_beat[0]`` to
  ``u_lane0.phase_read[0]``, -4.6 ps) sit on that late leaf.
* The drop. The worst VDD node lies on the builder's chain of delay buffers
  at the root (``delaybuf_10_clk``, 57.7, 99.6 um), whose BUFx12 cells
  switch on every edge side by side.
* The area. The 716 added pipeline registers cost 260 um2, and the layout
  ends 48 um2 over 7,822.87 um2 although the tree stage shed 152 um2.

``make unit_power`` on attempt E, with each grade's workload activity,
gave the totals in the following table, in mW. The standard cells, all LVT,
leak 0.065 mW at TT and 0.631 mW at SS. No cell took SLVT, so no hold path
gained one.

======= ================ ================
corner  1.0 GHz          850 MHz
======= ================ ================
TT      50.18            45.07
SS      45.61            41.23
======= ================ ================

The next attempt must build the gated branches shallower instead of
delaying the free ones to them (a gate split by place or larger gates on
the row-delay and lane branches), keep the leaf slew within 60 ps at TT,
remove the root delay chain, and recover about 50 um2.
