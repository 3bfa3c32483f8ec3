.. ===========================================================================
.. 11_clean_rebuild.rst  make signoff from a clean clone
.. ===========================================================================

=================================
Run 11: clean rebuild at freeze
=================================

``make signoff`` was run on fresh clones with an empty build folder, on 8
threads pinned to 8 cores, first at commit ``6737c6a`` and then, after the
repair round was extended, at commit ``ee04716``. Both carry the die at
W/H 1.400 (171.99 x 122.85 um, 447 rows) and the clock plan of run 9.

11.1 First rebuild
==================

At ``6737c6a`` the final stage read setup at -3.8 ps on two endpoints, and
the repair round, which then repaired hold alone, changed nothing. Sign-off
failed four checks:

::

    fail setup/func/SS: -0.003839 ns, stage4_odd$_DFF_P_/QN to incoming_flag[1]$_DFF_P_/D
    fail hold/func/SS: -0.000324 ns, scan_in[1] to frame_thr_carrier[4]$_SDFFE_PP0P_/SI
    fail slew/func/SS: 16 pins over; worst _57441_/B 0.3318 ns (at most 0.32)
    fail slew/func/TT: 60.033 ps (at most 60), u_linebuf.u_lb0.wdata[62]$_DFF_P_/CLK
    fail rebuilt: views/blois_mre.lef differs

The slew misses are a 48-load net behind a BUFx6f, which no stage after
placement repairs, and one leaf driver of the tree sized on placement
parasitics (80 ps at SS on the routed layout). The hold miss is a scan input
whose hold the flow read 5.7 ps better than sign-off at SS. The repair round
(``eco.tcl``) now gives a larger driver to any clock sink over 75 ps of
slew at SS, runs ``repair_design``, and repairs setup with 10 ps of margin
and hold with 10 ps.

11.2 Second rebuild
===================

At ``ee04716`` the round resized one leaf driver, inserted two hold buffers
and changed seven cells, and rerouted every signal net. Its stage times are
given in the following table.

================== ======= ==================================
stage              s       note
================== ======= ==================================
synthesis          48
floorplan          41
placement          223
clock tree         293     clock plan of run 9
route              2,110   global and detailed
final              100     fill, extraction, reports
repair round       2,034   7 cells changed, all nets rerouted
GDS and views      85
sign-off           746     signoff run and own checks
total              5,711   1 h 35 min, 12:18 to 13:54 UTC
================== ======= ==================================

The sign-off command passed 29 checks and failed only ``rebuilt``, since the
committed views were still those of run 8. The views of this build were
then committed (``69c7c2f``), which changes no stage input. The own checks
passed the scan shift, both four-state checks, the figures and the three
failing copies, and missed the skew budget at SS and TT (run 9).

Sign-off slack in ps is given in the following table.

=========== ======= ======= ======= ======= ======= =======
mode        setup   setup   setup   hold    hold    hold
            SS      TT      FF      SS      TT      FF
=========== ======= ======= ======= ======= ======= =======
func        +8.9    +304.9  +372.9  +7.1    +11.4   +7.4
shift       +322.9  +576.9  +721.9  +7.1    +11.4   +7.4
=========== ======= ======= ======= ======= ======= =======

The block has 55,877 placed cells without taps and SRAMs, 3,432 hold
buffers from the flow, 56.01% utilization, 0.25% SLVT cells, a static drop
of 1.67% (11.7 mV), 56.5 mW on the bench workload at TT, 0 router and DRC
violations (19,834 markers in the stock-block rules), and a die of
21,129 um2. Sign-off gives a clock latency of 294 ps, a skew of 37.6 ps at
the registers and a clock slew of 54.6 ps.

11.3 Sign-off with the new views
================================

With the views of this build committed (``69c7c2f``), the sign-off command
was run again on the same build folder, whose stage hashes all matched, so
no stage was redone (``scripts/signoff.sh``, 12 cores, 721 s). It ended in

::

    SIGNOFF PASS blois_mre: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks gave the same results as before: the skew budget is missed
at SS and TT, which signoff/pending now lists, so the script reports them as
open. A single ``make signoff`` on a fresh clone of one commit that ends in
SIGNOFF PASS has not been run, since the views that the ``rebuilt`` check
compares could only be committed after the build that made them.
