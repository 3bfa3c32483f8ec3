.. ===========================================================================
.. 15_lane_retime.rst  Lanes, line buffers and tile accumulator at 1.0 GHz
.. ===========================================================================

====================================================================
Run 15: lanes, line-buffer write data and tile accumulator at 1.0 GHz
====================================================================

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
placed cells without taps and SRAMs  50,391     49,652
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
