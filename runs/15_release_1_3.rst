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

=================================== ================== ==================
figure                              release 1.2        attempt A
=================================== ================== ==================
setup func SS at 1.0 GHz, ps                           +14.9
setup func SS/TT/FF at 850 MHz, ps  +18.9/+287.0/+361.7 +190.9/+333.7/+382.8
setup shift SS at 1.0 GHz, ps                          +275.6
hold SS/TT/FF, ps                   +17.4/+14.9/+8.1   +13.5/+12.4/+7.8
SLVT cells (flow count)             0.33%              2.48%
cell area, um2                      7,581.83           7,824.85
placed cells (sign-off)             56,595             56,231
routed wire, um                     262,222            266,206
power at TT, 1.0 GHz / 850 MHz, mW  44.85 (850 MHz)    51.27 / 46.00
static drop VDD/VSS at 1.0 GHz, %   1.23/1.13 (850)    1.53/1.26
clk skew SS/TT/FF (own report), ps  27.7/25.3/25.3     35.4/31.9/34.8
clk port-register arrival SS, ps    294.7              307.3
=================================== ================== ==================

Setup, hold, DRC, LVS, routing and the crossings pass at both periods, so
the 1.0 GHz grade can be closed on this outline. Three targets are missed.
The cell area is 2.0 um2 over 7,822.87 um2, since placement repair at
1.000 ns added 2,400 buffers to the mapped netlist. The skew of ``clk``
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
