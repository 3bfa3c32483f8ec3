.. ===========================================================================
.. 04_ci_time.rst  Stage times of the CI job
.. ===========================================================================

==============================
Run 4: CI job on a clean clone
==============================

``bash .ci/run`` ran in a fresh clone of commit ``af0dce2`` with an empty
HOME, as CI runs it, while the 8-thread routing of run 5 used the same
machine. The bench, coverage and mutant checks run on 6 cores beside the
8-thread synthesis and placement. The stage times are given in the following
table.

========================= ======= ======
step                      seconds result
========================= ======= ======
model checks              1       pass
cases up to date          1       pass
synthesis and placement   471     pass
floorplan check           12      pass
floorplan check fails     17      pass
early sign-off            57      pass
bench, coverage, mutants  557     pass
whole job                 559     pass
========================= ======= ======

The job took 9 min 19 s, inside the aim of 20 minutes. The same job at commit
``adb6c0c`` with the machine otherwise idle took 7 min 13 s, with synthesis
and placement at 366 s; it failed ``early`` on the port budgets of the scan
ports in functional mode and of the functional ports in shift mode, which
commit ``00bd51a`` added to the configuration and the specification.

The mutant check drew 50 mutants. One control mutant survives:
``u_apb_regs.rst_delayed`` inverted, which changes the cycle in which the core
clears its toggles only for a synchronized reset one core cycle long. No reset
of the specification's minimum length shows it at the ports, so no test
catches it.

At commit ``0790537`` the job gained the scan shift simulation, the
four-state check and their failing copies. On a clean clone, with a timing
repair round running beside it, it took 11 min 24 s and passed all 11 steps:
synthesis and placement 391 s, scan shift check 84 s and its failing copy
106 s, four-state check 7 s and its failing copy 6 s, early sign-off 64 s,
and bench, coverage and mutants 682 s beside the rest.

At commit ``101574f`` (spare gates, delay cells for hold, the new clock
plan) the job ran on a clean clone with an empty HOME, held to 7 of the 15
cores while the routing of run 7 used the other 8. It took 11 min 33 s and
passed all 11 steps; bench, coverage and mutants took 691 s beside the rest.

At commit ``4d2b6a5`` (the outline for freeze, the hold repair round and the
floorplan check that judges utilization after repair) the job ran on a
clean clone with an empty HOME and the machine otherwise idle. It took
9 min 2 s and passed all 11 steps: synthesis and placement 312 s, scan
shift check 66 s, and bench, coverage and mutants 540 s beside the rest.
The commit before it failed the floorplan check at 52.65% of the
floorplan, which led to that change.
