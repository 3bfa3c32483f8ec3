.. ===========================================================================
.. 18_scan_enable_after_tree.rst  Scan enable tree built after the clock tree
.. ===========================================================================

====================================================
Run 18: the scan enable tree after the clock tree
====================================================

Run 17 mended the static drop and the cell area, but its clock tree came
out worse than run 16's: 36.0 ps of clk skew at SS, 75.5 ps of clock pin
slew at TT and a mean clk arrival at the port registers 8.5 ps later. Its
tree stage had planned on a placement without the 290 scan enable repair
buffers that global placement leaves, to a target of 377.9 ps against
365.8. This run builds the scan enable tree in the tree stage instead, once
the clock tree is built and the chains are ordered again (0fd95e4), so that
the clock tree is planned on the placement of run 16.

18.1 Builds
===========

The change moves the call of ``scan_enable_tree`` from ``place.tcl`` to
``cts.tcl``, right after ``scan_restitch_chains``. bc54102 changes only the
procedure's comment and the specification.

* A build of the same flow files from the branch commit 7aae8c2 ran the
  stages from synthesis to the final stage in the session of run 17 (its
  figures are in run 17, section 17.5); its repair round was stopped when
  that session ended.
* ``make signoff`` at 8 threads on a fresh clone of 0fd95e4, with that
  build's stages copied in (their stamps hash the flow files, which are the
  same), ran the repair round (4,442 s), the views and
  ``scripts/signoff.sh``. The figures of this record come from it.
* ``make signoff`` at 8 threads on a fresh clone of bc54102, from an empty
  build folder, gave the same bytes at every stage it reached:
  ``4_cts.def``, ``5_route.odb`` and ``6_final.def`` are equal to those of
  the build above. Its repair round was stopped at 1,956 s by the kernel's
  out-of-memory killer, while a trial session of 20 GB ran beside it
  (section 18.4). Its round would have had the same inputs as the one of
  the build above.

The tree stage's plan is run 16's line exactly:

::

    clock plan: 7686 register pins, 309.9 to 372.6 ps, target 365.8 ps      (run 16, this run)
    clock plan: 7686 register pins, 308.9 to 379.1 ps, target 377.9 ps      (run 17)
    Scan: enable tree of 359 buffers in 3 levels on 7866 loads, 292 repair buffers removed

18.2 Figures
============

The skew and insertion come from the own clock report, the port-register
arrivals and the rest from the sign-off at 1.0 GHz unless the row names
850 MHz.

====================================== ===================== ===================== =====================
figure                                 run 16                run 17                run 18
====================================== ===================== ===================== =====================
static drop VDD/VSS at 1.0 GHz, %      2.93/1.22             1.34/1.22             1.34/1.22
static drop VDD/VSS at 850 MHz, %      2.54/1.13             1.24/1.13             1.24/1.13
cell area (sign-off), um2              7,876.13              7,813.2               7,800.4
setup func SS/TT/FF at 1.0 GHz, ps     +18.8/+167.3/+233.2   +24.8/+166.1/+230.9   +11.1/+168.4/+233.7
setup shift SS/TT/FF at 1.0 GHz, ps    +270.5/+490.2/+613.6  +280.3/+497.9/+619.2  +279.0/+496.6/+618.9
setup func SS/TT/FF at 850 MHz, ps     +194.8/+343.3/+409.2  +200.8/+342.1/+406.9  +149.6/+287.2/+358.4
hold func SS/TT/FF, ps                 +19.7/+13.1/+1.8      +11.1/+6.6/+4.2       +16.8/+13.9/+8.4
hold shift FF, ps                      +9.5                  +4.2                  +8.4
placed cells without taps and SRAMs    54,943                55,170                55,045
hold cells (HB4xp67)                   1,006                 1,107                 1,043
routed wire, um                        278,598               277,575               276,424
power at TT, 1.0 GHz / 850 MHz, mW     50.20 / 45.09         50.31 / 45.18         50.22 / 45.10
clk skew SS/TT/FF, ps                  29.9/26.4/28.4        36.0/26.3/27.3        **33.0**/26.4/26.4
clk insertion SS/TT/FF (latest), ps    352.1/259.4/209.1     363.5/267.8/217.6     356.1/260.1/208.9
pclk skew SS/TT/FF, ps                 5.9/5.5/5.4           7.0/6.5/6.4           6.1/5.7/5.6
clock pin slew at TT, ps               69.1 (29 pins)        75.5 (34 pins)        **78.5** (18 pins)
clk port-register arrival SS/TT/FF, ps 315.8/230.3/182.2     324.3/237.8/188.9     **316.8/231.3/183.4**
pclk port-register arrival SS/TT/FF    74.0/54.7/44.0        75.1/55.7/44.9        73.9/54.7/43.9
SLVT cells (own count)                 0.00%                 0.00%                 0.00%
====================================== ===================== ===================== =====================

At 850 MHz the worst setup path in the functional mode is now the scan
output port ``scan_out[14]`` from ``u_lane1.sample_coef[6]``, the last flop
of its chain (+149.6 ps at SS); at 1.0 GHz the worst is
``u_regress.dq1[33]`` (+11.1 ps). Both sign-offs end open on ``clocks``
(the clock pin slew at TT), ``rebuilt`` and ``record`` alone, with 26
checks passed each, the goals of power and cell area among them.
``scripts/signoff.sh`` passed ``scan_check`` (16 chains, 7,822 flops),
``x_check``, ``x_check_netlist``, ``bench_netlist``, ``prove``, the layout
figures, the clock reports at TT and FF, the view compares and every
broken copy, and ``ir_share`` at both grades; ``clock_SS`` and
``models_compare`` are open on their pending rows. It ended with 20
passed, 2 open and 2 failed: the two sign-offs, which end open.

``make census`` on this build counts 1,043 hold buffers: 828 from the
tree stage, 90 from the route stage and 125 from the repair round, 333 of
them on scan inputs, 263 on SRAM inputs and 447 on register inputs. Its
clock census gives 29.9 ps of clk skew at SS over the register pins alone
and 33.0 ps with the SRAM pins; the ``u_row_delay`` stage gate's 1,495
pins span 326.2 to 356.1 ps. ``make unit_power`` on the activity of the
850 MHz sign-off gives 45.70 mW at TT, against the sign-off's 45.10 mW:
21.37 mW in the SRAMs, 7.17 mW in the regression, 4.80 mW in the lanes
and 3.82 mW in the clock tree.

The drop, the area and hold at every corner keep or better run 16's
figures. The clk skew at SS, the clock pin slew at TT and the mean clk
arrival at the port registers do not.

18.3 Where the tree still falls back
====================================

The per-leaf arrivals at SS on ``7_eco`` and on ``6_final``, and the
masters that the repair round changed, were read in an own session
(outside the repository).

* **Skew at SS.** The earliest pins are the SRAM clock pins of ``u_lb4``,
  ``u_lb1`` and ``u_lb0`` (323.0 to 325.5 ps), behind their ICGx4 gates,
  whose slew at the SRAM pins (62 to 64 ps at SS) leaves no room for a
  smaller gate under the trim's limit of 65 ps. The latest are the
  ``u_row_delay.stage_clk`` leaves (up to 356.1 ps). On ``6_final`` that
  branch lay early (320 to 330 ps), and the repair round's trim sized its
  root ``clkbuf_0_u_row_delay.stage_clk`` from BUFx12 to BUFx2 and five
  buffers below it to other sizes, which moved its 56 leaves by 24 to 26
  ps. The trim's own estimate after its second pass was 322.6 to 352.5
  ps; the reroute of every signal net then took the branch 3.6 ps
  further, and moved other leaves by up to 4 ps either way. Run 16's repair round
  made the same kind of moves (its pass 2: 322.4 to 351.0 ps) and ended at
  29.9 ps.
* **Clock pin slew at TT.** All 18 pins over 60 ps hang on two element
  clock leaves of the line buffer. ``clkbuf_4_5__f_u_linebuf.element_clk``
  stands at (57.8, 77.8) um, 60 um from the median of its 15
  ``slot_element`` flops at (27, 107) um, with the builder's load cell
  ``clkload88`` beside it. Its output slew is 10 ps and its flops see 73.9
  to 78.5 ps at TT, about the same at SS (80.3 ps): the wire, not the
  driver, sets it, and the round's slew fix, which sizes the driver up
  once (BUFx12 to BUFx12f), cannot mend it. ``clkbuf_4_7__f`` gives 60.1
  ps.
* **Port-register arrival.** The mean clk arrival at the port registers is
  1.0 ps later than run 16's at SS and 1.0 to 1.2 ps at TT and FF.

18.4 A clock stage on the routed round (trial, not in the flow)
===============================================================

A stage after the repair round was tried on this build's ``7_eco``, in an
own build folder: it sized the tree buffers, the leaf drivers and the SRAM
gates again on the round's own extraction, moved a leaf driver that lies
over 10 um from its flops when they see more than 65 ps at SS, and routed
again only the nets on and near the changed cells.

* On the extraction alone, sizing the tree and then the leaves brought
  the clk pins to 322.5 to 353.7 ps (31.2 ps). The SRAM pins stayed the
  earliest, since no gate size moves them within the slew limit.
* Its first round moved ``clkbuf_4_5__f_u_linebuf.element_clk`` 60 um to
  its flops and routed 1,303 nets again. The detailed router stopped with
  DRT-1231 (``slot_element[115]$_DFF_P_/SE`` without an access point) in
  its optimization iteration 2, as the repair round's router did before it
  routed every net again (run 8).

The stage was not kept. Its move of far leaves belongs in the repair
round, ahead of the reroute of every signal net, which section 18.6 tries.

18.5 CI
=======

CI passed on bce0992 with 22 steps in 34 min 57 s at 4 threads on a clean
clone with an empty HOME, beside the repair round of the trial of section
18.6 at 8 threads; the proofs took 2,094 s of it. It passed again on
1ab5259, whose flow files are those of bc54102, with 22 steps in 33 min
25 s, beside that trial's sign-off at 7 threads.

18.6 Far leaf drivers moved in the repair round (trial, not in the flow)
=======================================================================

The repair round of commit 6f1dbe6 (a branch, not on main; its change is
``runs/18_leaf_move.patch``) moves a clock leaf driver whose flops see more
than 65 ps at SS, and that lies more than 10 um from the median of its
flops, to that median with the builder's load cells on its net, before the
trim. ``make signoff`` at 8 threads ran on a fresh clone of it with the
stages to the final database of the bc54102 clone above. The round moved
two drivers:

::

    ECO: clkbuf_leaf_30_u_row_delay.stage_clk moved 19.5 um to the median of its 30 flops, 65.4 ps of clock slew
    ECO: clkbuf_4_5__f_u_linebuf.element_clk moved 60.0 um to the median of its 15 flops, 89.6 ps of clock slew

* The element leaf's 15 flops now see 16.0 ps at TT (78.5 ps in run 18).
* The row-delay leaf had its flops on both sides of it: at the median it
  gives 70.7 ps at TT and spreads its flops' arrivals over 240.8 to 262.0
  ps (233.7 to 246.5 ps in run 18). Its latest flops now capture late
  enough that the round's own report ends at -2.9 ps of hold at FF
  (``u_row_delay.h_pipe[55]``), since the round repaired hold on the
  final stage's parasitics, before the move.
* The own clock report gives 33.1 ps of clk skew at SS (322.4 to 355.4
  ps) and 27.0 ps at TT.
* The sign-off at 1.0 GHz ends SIGNOFF FAIL on ``slack``: hold at FF is
  -2.9 ps in both modes at 2 endpoints (``u_row_delay.h_pipe[40]`` to
  ``h_pipe[55]``), and the clock pin slew at TT is 70.7 ps at 15 pins
  (``u_row_delay.h_pipe[58]``).

The move mends a driver that stands outside its flops' spread, as the
element leaf does, and harms one that stands among them: the row-delay
leaf's 30 flops span x 91.5 to 160.9 um and y 72.4 to 91.0 um round its
driver. The test should be the distance from the bounding box of the
flops, not from their median. The trial did not land.

A count on run 18's ``6_final`` (an own session, outside the repository)
found 27 clock leaf drivers more than 3 um outside the bounding box of
their flops, 13 of them more than 20 um: the line-buffer element leaves
(``clkbuf_4_*__f_u_linebuf.element_clk``, up to 58.4 um), two word-gate
leaves (46.7 and 49.9 um), the four tile-accumulator tile leaves (27.5 to
30.3 um) and two row-delay row leaves (21.6 and 24.2 um). They come out of
the tree stage so placed, and the balancing then measures them there, so
the move belongs in the tree stage, before balancing, rather than in the
repair round, where each moved net is trimmed and repaired for hold on
parasitics that do not see the move.

18.7 Far leaf drivers moved in the tree stage (trial, not in the flow)
=====================================================================

A copy of the tree stage on bc54102 moved each leaf driver that the builder
left more than 3 um outside the bounding box of its flops to their median,
with its load cells, right after the builder and before the plan and the
balancing, and legalized them. It ran on the place stage of the bc54102
clone, in an own build folder, and was stopped in the route stage.

::

    clock plan: 27 leaf drivers moved
    clock plan: 7686 register pins, 308.8 to 385.3 ps, target 376.2 ps      (run 18: 309.9 to 372.6, 365.8)
    clock plan: balanced, 352.9 to 400.2 ps at 7694 pins, target 376.2 ps   (run 18: 338.2 to 384.2, 365.8)

Each moved driver's input wire now runs the whole way from its parent, which
stands where the driver stood, so its flops come later and set the plan's
target, 10.4 ps above run 18's; every other branch is then delayed to it.
That would raise the clk insertion and the port-register arrival past
run 16's, so the build was stopped. A second copy moved each
driver instead to the point of its flops' box nearest its parent, so that
the input wire is no longer than it must be, and was run to the end of the
tree stage:

::

    clock plan: 7686 register pins, 309.6 to 393.4 ps, target 377.4 ps
    clock plan: balanced, 352.5 to 395.4 ps at 7694 pins, target 377.4 ps

Either way the moved leaves come later than where the builder left them,
beside their parents, where each drives its long wire itself; the plan's
balancing only delays early branches and cannot bring them back. Their
slew wants a stronger or a second driver at the flops, or the parent moved
with them; neither was tried.
