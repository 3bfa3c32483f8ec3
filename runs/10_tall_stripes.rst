.. ===========================================================================
.. 10_tall_stripes.rst  Stripes and frames at the top of their range
.. ===========================================================================

================================================
Run 10: stripes of 7,680 lines and full frames
================================================

Until this run the bench's tallest stripe had 130 lines, because every case
was a pair of beat lists and a stripe of 7,680 lines alone needs about 20 MB
of them. The line counter, the tile-row count and the upper tile-map words
were never simulated at the top of their range.

A scenario that starts with ``stream`` now makes the case generator keep the
beats to itself. For each stripe it writes one record of the seed, frame,
pattern and height with a checksum of the input beats and one of the model's
output beats (``NAME_stripes.hex``), beside the usual configuration,
coefficient and map files. The bench test ``stream`` generates the same beats
from the record (``tb/mre_tb_patterns.sv`` follows ``model/mre_gen.c``),
checks every output marker as it comes, folds the data into the stripe
checksum and compares it at each ``eos``. The input checksum is compared as
well, so a bench generator that disagrees with the model is told apart from a
design fault. A broken copy of each checksum stops its run
(``make bench_assert_selftest``).

Two stream cases exist. ``tall_stripes`` has a frame of 16 stripes of 4 lines
and then one stripe of 7,680 lines, and runs in CI in ``make bench``.
``full_frame`` has two frames of 16 stripes of 7,680 lines, so the first fills
the tile map up to word 255 and the second reads every tile of it. It runs
in ``make longtest`` outside CI. Both leave the last map and coefficients to
the APB readback.

The longtest ran at commit ``d507973`` on three cores of the machine, with
the bench already built:

::

    full_frame       in 62914560  out 62914560  frames  2  errors  0  windows 15728640
    stream of 32 stripes, tallest 7680 lines, widest frame 16 stripes
    coef readback matches, 15728640 windows since reset, 2 saturated offsets in the last row
    map readback matches, 512 halves read
    62914560 input beats, 62914560 output beats, 2 frames, 0 core and 0 APB resets
    FIGURE cycles 62973102
    BENCH PASS
    PASS bench test=stream,case=full_frame 422 s

The runs are given in the following table.

============================= ============ ============ ========== ======
case                          largest      cycles       wall time  result
============================= ============ ============ ========== ======
``tall_stripes`` (CI)         7,680 lines  2,002,405    14 s       pass
``full_frame`` (longtest)     16 x 7,680   62,973,102   440 s      pass
============================= ============ ============ ========== ======

The longtest's 440 s are 16 s of model, the bench run of 422 s at 176 us of
simulated time per second, and no build. A fresh build adds about 80 s.

CI gains one job beside the flow and the sign-off function checks:
``make bench`` and then ``make bench_assert_selftest``. On three otherwise idle
cores, from no build, they took 89 s (68 s of Verilator build, 13 s for
``tall_stripes``, 8 s for the twelve runs of ``design.json``) and 140 s (two
builds of broken RTL copies and four short runs). The whole CI job was not run
again with them, because that needs the placement flow. Beside the sign-off
function checks of about 540 s the job should not lengthen CI, but it takes
three more cores while the flow and those checks already use 14.

Nothing failed. The full frame stays out of CI because its run alone takes
seven minutes. The map nibbles of ``full_frame`` are mostly 15 (3,004 of
4,096), so a misplaced write of a saturated tile would go unseen. The stream
cases have no marker errors, resets or back-pressure.
