.. ===========================================================================
.. 12_release.rst  Release 1.0: clean rebuilds and the release sign-off
.. ===========================================================================

==============================
Run 12: release 1.0
==============================

Release 1.0 is commit ``9bb223c`` (tag ``v1.0``). Since ``ee04716``, the
commit of run 11, it adds the views of run 11, the integration notes and the
specification sections 10.3 and 11.1 with run 11's figures, the README and
``runs/signoff.csv`` as the sign-off of run 11 wrote it. None of these is a
stage input, so every stage hash of run 11 holds. This run made three
release sign-offs and two clean rebuilds, each of them ``make signoff`` on
a fresh clone with an empty build folder and 8 threads.

12.1 Release sign-off
=====================

``signoff run signoff/blois_mre.toml --release`` was run on the run 11 build
folder, first with the files of ``b9ea579`` and then with those of the
release commit, on 7 cores (1,086 and 1,096 s). Both ended in

::

    SIGNOFF PASS blois_mre: 30 passed; not applicable: frozen, antenna, levels, faults

With ``runs/signoff.csv`` holding the figures of run 11, the ``record``
check compared them: 20 of 20 figures lie within 2% of the record.

12.2 Clean rebuild of f9251f5
=============================

``make signoff`` on a fresh clone of ``f9251f5`` (the last commit of the
previous record, with run 11's views) ran from 14:58 to 17:00 UTC,
2 h 2 min, on cores 0 to 7 while other runs used the rest. It ended in
SIGNOFF PASS with 30 checks, and the own checks reported 9 passed, 2 open
(the skew budget at SS and TT, as signoff/pending lists) and 0 failed. Its
stage times (run 12a) are given in the following table, in s, beside those
of run 11, which ran alone on the machine.

================== ======= ======= ======= ==================================
stage              run 11  run 12a run 12b note
================== ======= ======= ======= ==================================
synthesis          48      59      58
floorplan          41      52      51
placement          223     319     244
clock tree         293     370     352
route              2,110   2,557   2,851
final              100     131     129
repair round       2,034   2,559   2,923   7 cells changed, all nets rerouted
GDS and views      85      112     122
sign-off           746     1,081   1,060   signoff run and own checks
wall time          5,711   7,295   7,840   longer from the runs beside them
================== ======= ======= ======= ==================================

Run 12b is the rebuild of the release commit (section 12.3). Each database
of run 12a is identical to run 11's byte for byte: the DEF files of
placement, clock tree, route, final stage and repair round have the same
MD5 sums (``3_place.def`` 9358b95c, ``4_cts.def`` 46a90f5a,
``5_route.def`` 23544eb6, ``6_final.def`` 9f7b8b4b, ``7_eco.def``
d556b04c), and the sign-off figures equal run 11's.

12.3 Clean rebuild of the release commit
========================================

``make signoff`` on a fresh clone of the release commit (run 12b) ran from
15:41 to 17:52 UTC, 2 h 11 min, on cores 8 to 14 beside run 12a, the CI run
and the study of section 12.5. It ended in

::

    SIGNOFF PASS blois_mre: 30 passed; not applicable: frozen, antenna, levels, faults

and the own checks reported 9 passed, 2 open (the skew budget at SS and TT)
and 0 failed, with exit status 0. Its databases have the MD5 sums of run 11
above, the views that it built equal the committed ones (the ``rebuilt``
check and a byte comparison of the LEF and both Liberty models), and
``runs/signoff.csv`` was left unchanged, so every figure of the README holds
for the release commit.

``signoff run signoff/blois_mre.toml --release`` was then run in the same
clone on its own build (8 cores, 994 s). It ended in SIGNOFF PASS, 30
checks, with ``record`` comparing 20 of 20 figures, as in section 12.1.

12.4 CI
=======

``.ci/run`` on a fresh clone of the release commit, with an empty HOME and
no environment but ``PATH``, on cores 0 to 7 beside the clean rebuild of
section 12.3, passed all 13 steps in 782 s (13 min 2 s). The longest were
the function group of the sign-off command (lock, design, bench, coverage
and mutants, 779 s, beside the rest), synthesis with placement (463 s) and
the bench rules with their failing copies (214 s).

12.5 Clock balancing on extracted parasitics
============================================

The skew budget is missed because the tree stage balances the sinks on
placement parasitics: after routing, 46 pins of ``clk`` arrive before
300.5 ps at SS and 305 after 330 ps (own clock report, run 11). A sixth
attempt ran the tree stage's balancing again in the repair round, on the
extracted parasitics of the final stage, before the repair and the reroute
(``runs/12_rebalance_study.patch`` on the release commit, run on a copy of
the run 11 build). It was judged on the arrivals of the repair-round session
before the reroute, where each new net has no wire yet. The results are
given in the following table.

======= ========= ====== ========= ====== ============ =================
variant target ps step   overshoot rounds delay cells  arrivals at SS ps
======= ========= ====== ========= ====== ============ =================
before                                                 295.3 to 335.8
a       325.5     10     6         2      148          298.5 to 336.6
b       325.5     10     12        3      179          306.8 to 343.7
======= ========= ====== ========= ====== ============ =================

Neither variant reached 30 ps, so both were stopped before the reroute, and
the flow is unchanged. The smallest delay that a cell ahead of a leaf buffer
gives is 22 ps at SS (BUFx2, HB1 26 ps), while about 2,400 pins lead the
target by 10 to 20 ps. In variant a, with 6 ps of overshoot, those leaves
took no cell; in variant b, with 12 ps, they took one, and the trimming of
sink drivers, which moves a leaf by a few ps only, could not take the
overshoot back, so the latest pin moved from 335.8 to 343.7 ps. A finer
step needs a cell whose delay can be set in 5 ps steps, such as a delay
cell on the leaf net driven by the leaf buffer's smaller sizes, or a target
at the latest pin with the sinks trimmed from below; the skew stays listed
in signoff/pending with the figures of run 11.
