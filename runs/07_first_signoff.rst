.. ===========================================================================
.. 07_first_signoff.rst  First whole sign-off run at DEPTH 12
.. ===========================================================================

=====================================================
Run 7: clock plan, spare gates and the first sign-off
=====================================================

The RTL of commit ``0790537`` was taken from synthesis to GDS on 8 threads
with the flow of commit ``101574f``, then through ``scripts/signoff.sh``,
which runs the whole ``signoff run`` beside the project's own checks. The
final stage was rerun with the fixes of commit ``d54fd14`` and the failed
checks were run again.

7.1 Changes before the run
==========================

Run 6 had clocked the SRAMs on a macro tree of their own. With placement
estimates at SS the tree builder put the SRAM clock pins at 230 ps against a
register mean of 375 ps, which made the 53 ps hold misses of run 6 on the
line-buffer inputs. The SRAM clock pins now leave ``clk`` before the tree is
built and join, after it, the nearest leaf that clocks only registers. Hold
repair may use the HB delay cells. The tree stage then inserted 3,305 hold
buffers where it had inserted 5,535, and the block fell from 57,467 to 55,669
cells with 432 spare cells added (48 groups of a tie cell and eight spares).

=================== ====================== =====================
figure              stock tree (discarded)  clock plan (run 7)
=================== ====================== =====================
hold buffers, tree  5,535                  3,305
cells after tree    57,467                 55,669
setup after tree    -10.4 ps               -9.8 ps
=================== ====================== =====================

7.2 Flow figures
================

The flow's own reports give the following figures, setup at SS and hold at
FF, with global-route estimates up to routing and extracted parasitics read
for each corner at the final stage.

============ ====== ====== ======= ====== ============ ======= ======
stage        WNS ps TNS ps hold ps cells  router viol. SLVT %  util %
============ ====== ====== ======= ====== ============ ======= ======
placement    +9.2   0.0    -9.3    50,729 n/a          0.00    55.20
clock tree   -9.8   -15.1  +10.6   55,669 n/a          0.24    58.23
global route -0.5   -0.5   +14.7   55,743 n/a          0.29    58.27
final        +11.3  0.0    +6.7    55,743 0            0.29    58.27
============ ====== ====== ======= ====== ============ ======= ======

Routing repair added 71 hold buffers and 3 setup buffers. The setup gain from
global route to the final stage (11.8 ps) lies inside the 20 to 45 ps usually
seen, and is no longer the jump of run 6, whose final report had read the
extraction for one corner only.

7.3 Sign-off
============

The first sign-off run (``build/signoff/run7``) passed 23 checks, timing among
them, and failed six:

::

    FAIL  grid    fail pins: 864 supply pins are on no net of their kind ...
                  spare_5_7_dffhqnx1/VDD, spare_5_7_dffhqnx1/VSS, ...
    FAIL  lvs     fail gds/wires: 7 wires, vias or pins of the database are
                  missing from the GDS: on M2 at 84.936 2.817 um, ...
    ERROR ir      the current of spare_5_7_dffhqnx1, ... cannot be counted
    FAIL  routing fail rules/Corner_Spacing/M3: 3538 ...
    FAIL  drc     fail rule/V1.M2.EN.2: 14192 of 'enclosure of V1 by M2 ...'
    ERROR record  runs/signoff.csv has no row for blois_mre

The causes were three. ``global_connect`` passes over dont_touch cells, so
the spares had no supply. The final stage wrote its database after
``extract_parasitics``, which drops the router's patches, so the enclosure and
corner-spacing markers that the router had mended came back. The DEF reader of
the GDS writer joins a wire's last segment of a few nanometres to the segment
before it and drops that segment's extension, for example
``( 84930 * ) ( 84933 * 0 )``. Commit ``d54fd14`` joins the supply pins of
dont_touch cells, writes the database and DEF before extraction, and removes
such stubs, which lie inside the previous segment's extension, before the
DEF is read. The rerun of those checks (``build/signoff/run7b``) passed all
six:

::

    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 45 of the die's 221 windows; --seed draws others
            note: 19804 markers lie in 16 rules that stock blocks break too, and are not judged

The sign-off figures are given in the following table. Slacks are in ps.

=========== ======= ======= ======= ======= ======= =======
mode        setup   setup   setup   hold    hold    hold
            SS      TT      FF      SS      TT      FF
=========== ======= ======= ======= ======= ======= =======
func        +11.3   +293.6  +359.1  +23.3   +16.7   +8.1
shift       +315.2  +572.0  +718.1  +23.3   +16.7   +8.1
=========== ======= ======= ======= ======= ======= =======

Power on the bench workload is 57.4 mW at TT, of which the SRAMs take
32.5 mW (from Liberty and the specification's figures, so an estimate). The
static drop is 2.34% (16.4 mV) against the limit of 3%, with the block fed
over its M9 pins. Sign-off gives a clock latency of 306 ps and a skew of 70 ps
at SS, a port skew of 29 ps and a clock slew of 51 ps.

7.4 Own checks
==============

The scan shift simulation flushed all 16 chains of the final netlist, the
four-state check found all 10 control outputs known after reset, and the
SLVT share is 0.29% of the cells. The clock report fails the 30 ps skew of
the timing budget at every corner:

====== ====== ========= ========= ========= =========
corner clock  least ps  mean ps   latest ps skew ps
====== ====== ========= ========= ========= =========
SS     clk    297.6     327.1     398.1     100.5
TT     clk    219.7     242.6     303.1     83.4
FF     clk    174.9     194.5     249.6     74.6
SS     pclk   93.3      94.8      97.1      3.8
====== ====== ========= ========= ========= =========

The latest pins at every corner are the line-buffer SRAMs, which hang 28 to
52 um from the drivers of their register leaves and arrive about 70 ps after
the register mean at SS. The register arrivals themselves spread over about
70 ps between the branches behind clock gates. Setup and hold are met with
this skew; the skew budget of the specification is not.

7.5 Whole run
=============

The whole sign-off was then run again on the final database of commit
``d54fd14`` with ``--record`` (``build/signoff/run7c``, 8 cores, 30 min), and
ended in

::

    SIGNOFF PASS blois_mre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with these notes among others:

::

    PASS  rtl    note: not a full proof: 24 of 22010 compare points rest on
                 20000 random cycles (u_regress.scaled_d_a[13], ...)
    PASS  equiv  note: compared only with scan_en = 0, test_mode = 0
    PASS  drc    note: the deck ran on 45 of the die's 221 windows
    PASS  mutants note: survivor 96 (control): u_apb_regs.rst_delayed inverted

Its figures are in ``runs/signoff.csv``. The drop, power and SRAM paths rest
on the typical-only SRAM views and the specification's SRAM power, so they
are estimates. The DRC deck judged 45 windows of 221, so the rest of the die
was not checked by it. The clock skew against the 30 ps budget stays a listed
miss of the project's own clock report.
