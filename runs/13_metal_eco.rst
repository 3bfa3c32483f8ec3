.. ===========================================================================
.. 13_metal_eco.rst  Release 1.1: metal-only change from spare gates
.. ===========================================================================

==================================
Run 13: release 1.1 metal-only ECO
==================================

Release 1.1 adds ``STATUS.CORE_RESET_SEEN`` and its interrupt enable
(``IRQ_EN`` bit 4) to the release 1.0 layout as a metal-only change. The RTL
and scripts of release 1.0 are unchanged, so ``make`` rebuilds the 1.0
database. The RTL and bench changes are patches in ``eco/`` that
``make eco_src`` applies to a copy in ``build/blois_mre_eco/src``. The
change itself is ``eco/metal_eco.tcl``, a stage on the rebuilt
``7_eco.odb``, signed off by ``signoff/blois_mre_eco.toml``. Run 13a worked
the change out on the release 1.0 build folder, and run 13b is
``make signoff`` on a fresh clone (section 13.6).

13.1 Functional patch
=====================

The patched RTL was synthesized by the 1.0 script (``make eco_synth``), and
``eco/cones.py`` simulated both netlists on 4,096 patterns with every
register, input port and open net as a free input, leaning the APB inputs
towards register accesses. Its report (``build/blois_mre_eco/cones.txt``)
reads

::

    added    u_apb_regs.core_reset_seen
    added    u_apb_regs.irq_enable_seen
    changed  apb_prdata[4]
    changed  irq
    cone     irq: 42 gate outputs, 33 carried by the old netlist, 9 new

The functions that the change takes from the 1.0 netlist, and the 1.0 nets
that carry them, are given in the following table (``~`` marks a net that
carries the complement). Where several nets carry one, the stage takes the
one whose driver lies nearest the APB registers.

=================== ===================================== ==================
function            meaning                               1.0 nets
=================== ===================================== ==================
apb_reset           synchronized APB reset                _22327_, ~net3696
core_reset_apb      STATUS.CORE_RESET                     _24132_, ~_00834_
write_bit4          ``apb_pwdata[4]``                     net4445
write_status        write access to STATUS                _24521_
write_irq_enable    write access to IRQ_EN                _24525_
status_word         address of STATUS                     ~_45731_
irq_enable_word     address of IRQ_EN                     ~_45745_
start_register      first cycle of a register access      ~_45690_
=================== ===================================== ==================

No 1.0 net carries a read select of STATUS or IRQ_EN (register space and
word together), nor a write strobe joined with the reset or with bit 4, so
the read term is built from the word decodes and ``start_register``.

13.2 Spares and connections
===========================

The stage finds the spares by query (a dont_touch cell whose inputs all lie
on a tie-low net and whose output is open, 384 of them) and takes each
function from the free spare of a fitting type nearest the APB registers
(centre 84.4, 7.7 um). An inverter may also be a NAND2 or NOR2 with both
inputs joined. The 20 spares used are given in the following table, from
``build/blois_mre_eco/reports/spares_used.txt``.

====================== ======== ============== ================================
spare                  cell     place um       function
====================== ======== ============== ================================
spare_0_3_dffhqnx1     DFFHQNx1 79.4, 11.3     CORE_RESET_SEEN register
spare_0_4_dffhqnx1     DFFHQNx1 100.4, 10.8    IRQ_EN bit 4 register
spare_0_3_nand2x1      NAND2x1  76.3, 10.8     inverted ``scan_en``
spare_0_3_aoi22x1      AOI22x1  77.2, 10.8     seen and not cleared
spare_0_3_oai22x1      OAI22x1  77.7, 10.8     inverted next state, seen
spare_0_3_nor2x1       NOR2x1   76.4, 11.1     enable kept
spare_0_4_aoi22x1      AOI22x1  98.4, 11.1     inverted enable multiplexer
spare_0_3_invx2        INVx2    75.7, 11.1     enable multiplexer
spare_0_4_nand2x1      NAND2x1  97.6, 11.1     inverted next state, enable
spare_0_4_invx2        INVx2    96.8, 11.1     inverted scan input, seen
spare_0_4_oai22x1      OAI22x1  98.9, 11.1     scan multiplexer, seen
spare_0_4_nor2x1       NOR2x1   97.9, 11.1     inverted scan input, enable
spare_1_3_oai22x1      OAI22x1  77.7, 31.1     scan multiplexer, enable
spare_1_3_nor2x1       NOR2x1   76.5, 31.1     interrupt term
spare_1_3_aoi22x1      AOI22x1  77.2, 31.1     inverted ``irq`` next state
spare_1_3_nand2x1      NAND2x1  76.3, 31.6     ``irq`` next state
spare_0_2_oai22x1      OAI22x1  56.5, 10.8     read term of both bits
spare_0_2_nor2x1       NOR2x1   55.4, 10.8     ``start_register``
spare_0_2_aoi22x1      AOI22x1  55.9, 10.8     inverted PRDATA bit 4 next state
spare_1_3_invx2        INVx2    75.6, 31.6     PRDATA bit 4 next state
====================== ======== ============== ================================

Both flip-flops are clocked from ``clknet_4_6_0_pclk``, the leaf of the
chain-0 flop that they go ahead of. The D pins of ``irq`` and of
``apb_prdata[4]`` move to the new next-state nets, and the old next-state
nets feed the new OR terms. Each new register has an OAI22 scan multiplexer
on ``scan_en`` with the scan input inverted ahead of it, so that it shifts
``QN = !SI`` as the scan flip-flops do. Both were stitched onto chain 0
ahead of ``u_apb_regs.shadow_thr_carrier[11]``, which now shifts from the
second new register, so chain 0 holds 136 flip-flops.

13.3 Reroute
============

The first attempt rerouted the 48 changed nets and every net with a pin
within 10 um of a used spare or changed register (5,812 nets). Five minutes
into detailed routing it stopped with

::

    [ERROR DRT-1231] Pin u_regress.win_sample\[363\]$_DFF_P_/SE does not have access point

on a far sink of the ``scan_en`` net, whose wires the change had destroyed
with those of every other changed net. As in the 1.0 repair round (run 8),
the stage now reroutes every signal net on its guides (55,434 nets,
``ECO_REROUTE=all``). Detailed routing then took 41 min on 8 threads, in
21.5 GB, and ended with 0 violations. The sign-off counts 20,430 nets whose
wires differ from 1.0's (``nets_rerouted``). Two smaller faults came on the
way: the walk along chain 0 first took a functional buffer on a shared net
for the chain, and a report line after the save used a database handle as
a net name. Both were fixed in the script.

13.4 Frozen figures and timing
==============================

The ``[frozen]`` table keeps ports, placement, base layers, pins, pin order,
outline, the clock tree and the layers V7 to M9 of the start database
``build/blois_mre/7_eco.odb``. Every item passed, with the two spare
flip-flops as the clock tree's only allowed changes (new sinks of
``pclk``). The goals read ``cells_added`` 0, ``cells_removed`` 0,
``cells_moved`` 0 and ``cells_resized`` 0.

The worst slack from sign-off, before (release 1.0, run 11) and after
(run 13a), is given in the following table in ps.

====== ======= ============== ============== ============== ==============
mode   corner  setup 1.0      setup 1.1      hold 1.0       hold 1.1
====== ======= ============== ============== ============== ==============
func   SS      +8.9           +8.8           +7.1           +11.4
func   TT      +304.9         +306.1         +11.4          +12.0
func   FF      +372.9         +374.9         +7.4           +9.1
shift  SS      +322.9         +320.3         +7.1           +11.4
shift  TT      +576.9         +574.4         +11.4          +12.0
shift  FF      +721.9         +719.5         +7.4           +9.1
====== ======= ============== ============== ============== ==============

The worst setup path at SS is the same line-buffer write path as in 1.0.
The own clock report gives the skew of ``clk`` with the SRAMs as 42.7 ps at
SS, 30.7 at TT and 25.7 at FF (1.0: 43.9, 31.3, 25.6), so the budget stays
missed at SS and TT and both stay in signoff/pending. ``pclk`` reaches its
136 sinks within 6.2 ps at SS (1.0: 4.3 ps over 134). Sign-off read 0
router violations, 0 opens and shorts, 0 judged DRC markers, IR drop of
1.67% on VDD and 1.52% on VSS, and 56.48 mW at TT (1.0: 56.51 mW).

13.5 Checks of the change
=========================

The results of the project's own checks on the ECO database are given in the
following table. Each was also seen to fail on its bad input.

======================== =========================================== ==============================
check                    on the ECO database                         bad input that fails
======================== =========================================== ==============================
cone compare             7,106 registers, 0 differences              1.0 netlist: 4 registers
new bench runs           9 of 9 pass on the netlist                  1.0 RTL and 1.0 netlist: 9 of 9
scan flush               16 chains, 7,106 flops, chain 0 136,        chain 5 cut (1.0)
                         both new flops change state 343 times
floorplan and scan       12 passed                                   scan input, clock, select
views                    4 figures of each model within 2 ps         1.0 FF model: 51 ps off
four-state check         no control output unknown after reset       pix_out_valid reset cut (1.0)
======================== =========================================== ==============================

The bench runs of ``design.json`` hold the new checks inside ``reset_core``
and ``resets``, since the sign-off takes twelve runs at most. One expected
value moved: IRQ_EN after a write of all ones reads 0x13 in place of 0x03
(``tb/blois_mre_tb.sv``, line 851 of 1.0). The bench clears the new bit once
after power-up, as software must, which moves the recorded bench figures
``bench_cycles`` from 30,084 to 30,135 and the activity window by 60 ns.

13.6 Release sign-off and CI
============================

``signoff run signoff/blois_mre_eco.toml --release`` on the run 13a build,
with the record rows of section 13.4 committed (``cf41fb9``), ran on 7
cores in about 1,090 s beside the clean rebuild and ended in

::

    SIGNOFF PASS blois_mre_eco: 31 passed; not applicable: antenna, levels, faults

with ``record`` comparing 20 of 20 figures. ``.ci/run`` on a fresh clone of
``cf41fb9``, with an empty HOME and no environment but ``PATH``, passed 14
steps in 767 s, the new step being lock, design and bench of the release
1.1 configuration on the patched copy (764 s beside the rest).

13.7 Clean rebuild
==================

``make signoff`` on a fresh clone of ``cf41fb9`` (run 13b) ran from 00:13
UTC on cores 0 to 13, beside the CI run and the release sign-off of section
13.6. It rebuilt release 1.0 with the DEF files of run 11 byte for byte
(``5_route.def`` 23544eb6, ``6_final.def`` 9f7b8b4b, ``7_eco.def``
d556b04c), made the change with the same 20 spares and wrote an
``8_metal_eco.def`` equal to run 13a's (b4c84c73), and built both sets of
views equal to the committed ones. In its sign-off phase the release 1.1
steps of ``scripts/signoff.sh`` called make with ``BUILD`` taken from the
environment, which there names the ECO folder, so ``check_eco`` and the
cone compare looked for the 1.0 files in the wrong folder and failed. The
run was stopped at 02:51, the script fixed (``d6ebc07``, no stage input
changed), the clone brought to that commit and ``make signoff`` run again.
It redid the patched synthesis (44 s, the same netlist) and both sign-offs
and ended at 03:08 with exit status 0:

::

    SIGNOFF PASS blois_mre: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS blois_mre_eco: 30 passed; not applicable: lock, antenna, levels, faults

The own checks reported 9 passed and 2 open for release 1.0 and 14 passed
and 2 open for release 1.1, the open ones being the skew items of
signoff/pending, and 0 failed. ``lock`` has nothing to judge in a clone
without the locked folder beside it; it passed in the checkout (sections
13.4 and 13.6). ``record`` compared 20 of 20 figures for each
configuration, and every figure of sections 13.4 and 13.5 was read again
from this run, so ``runs/signoff.csv`` stands as recorded. The stage times
are given in the following table in s.

=============================== ======= ====================================
stage                           run 13b note
=============================== ======= ====================================
synthesis                       60
floorplan                       45
placement                       269
clock tree                      370
route                           2,654
final and its GDS               135
repair round and its GDS        2,481
1.0 views                       123
patched synthesis               50      44 in the second invocation
cone compare                    1
metal-only change               2,363   detailed route 35 min
its GDS                         8
1.1 views                       152
both sign-offs and own checks   1,005   second invocation, side by side
wall time                       9,741   00:13 to 02:39 and 02:51 to 03:08
=============================== ======= ====================================

13.8 Left as they are
=====================

The views script repeats the abstract writer of ``flow/blois_mre/handoff.tcl``
and the stage repeats the neighbour search of ``flow/blois_mre/eco.tcl``,
because both are stage inputs of release 1.0 and a shared procedure would
change their hashes and rebuild the 1.0 database. The nine short bench runs
of the new bit run in ``make eco_bench`` and on the netlists, but not as
sign-off runs, which are limited to twelve. Only one input and one output of
each 1.1 model were compared with the netlist.
