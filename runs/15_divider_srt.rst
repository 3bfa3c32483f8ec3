.. ===========================================================================
.. 15_divider_srt.rst  Divider recurrence for the 1.0 GHz grade
.. ===========================================================================

=============================================
Run 15: SRT divider recurrence at 1.000 ns
=============================================

At the 1.000 ns core period the divider recurrence was the worst class of
failing setup endpoints. The runs below are ``make place`` at 1.000 ns with
``place_lvt_only`` set to every SLVT cell in a local copy of the flow
settings, so that repair sizes with LVT alone. Classes come from
``scripts/path_classes.tcl`` with placement estimates and ideal clocks.

15.1 Cause
==========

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

15.2 Change
===========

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

15.3 Results
============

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
cells                           53,362      52,519      53,084
cells without taps and SRAMs    50,391      49,548      50,113
flip-flops                      7,154       7,687       7,487
buffers                         4,561       2,613       2,882
=============================== =========== =========== ===========

The other classes moved because repair no longer spent its effort on the
dividers. Their figures vary by several ps from one placement to the next,
and the register-file write went from +33.3 to +110.1 ps between two
placements of almost the same divider.

15.4 Checks and what was not run
================================

``make bench`` (22 runs), ``make bench_assert_selftest``, ``make
divider_bench`` and its failing copies, and the sign-off's ``lock``,
``design``, ``bench`` and ``mutants`` checks pass on cbdbcd7. The sign-off
mutants leave one survivor in the new RTL, bit 11 of the unshifted dividend
after the shift of 4 in the blue-row normalization, and the divider unit bench
stops on that mutant. The new divider changes the timing at its ports, so no
equivalence proof against release 1.2 was made. Only placement was run: the
clock tree, routing and the sign-off timing were not, and SLVT was not
allowed.
