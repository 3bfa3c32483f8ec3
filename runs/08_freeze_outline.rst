.. ===========================================================================
.. 08_freeze_outline.rst  Full pass on the outline for RTL freeze
.. ===========================================================================

====================================================
Run 8: the outline for RTL freeze and a hold repair
====================================================

The RTL of commit ``0790537`` was taken from synthesis to GDS on the outline
that the specification (section 10.1) derives from the cell area of run 7,
a core of 169.722 x 121.23 um, with the flow of commit ``d54fd14`` (merged
as ``7ade31b``) and the repair round of commit ``5ab1038`` (merged as
``8449e50``). Every stage ran on 8 threads.

8.1 Flow figures
================

The flow's own reports give the following figures, setup at SS and hold at
FF.

============ ====== ====== ======= ====== ============ ======= ======
stage        WNS ps TNS ps hold ps cells  router viol. SLVT %  util %
============ ====== ====== ======= ====== ============ ======= ======
placement    +23.3  0.0    -9.2    50,701 n/a          0.00    53.02
clock tree   +1.1   0.0    +13.4   55,559 n/a          n/a     55.88
global route -2.9   -2.9   +15.0   55,627 n/a          n/a     55.92
final        +19.8  0.0    -0.2    55,627 0            n/a     55.92
============ ====== ====== ======= ====== ============ ======= ======

The larger core gave placement 14 ps more setup slack than run 7, and the
tree stage needed 3,224 hold buffers where run 7 needed 3,305. The routed
utilization is 55.92%, against the 56% that the outline was sized for.

8.2 Sign-off of the final stage
===============================

The whole sign-off of the final database (``build/signoff/run8``) passed 27
checks and failed one endpoint of hold, in both modes:

::

    FAIL  slack   fail hold/func/FF: -0.001101 ns (at least 0), scan_in[15] to
                  u_lane1.gain[13]$_DFF_P_/SI; 1 of 14817 endpoints miss
                  fail hold/shift/FF: -0.001101 ns (at least 0), scan_in[15] to
                  u_lane1.gain[13]$_DFF_P_/SI; 1 of 14802 endpoints miss

The path runs from the scan input through its port buffer straight into the
first flip-flop of chain 15, which sits on a late gated branch of the lane.
The flow's final report read the same path at -0.2 ps. Its other figures were
setup +19.8 ps at SS, hold +0.07 ps at TT, clock skew 50 ps, IR drop 1.67%,
and 0 router and DRC violations.

8.3 Hold repair round
=====================

The hold repair round (``make eco``, ``flow/blois_mre/eco.tcl``) reads the
final database with its extraction for each corner, repairs hold with 5 ps
of margin, places only the new cells and reroutes. It inserted one hold
buffer. With only the two changed nets rerouted, the detailed router stopped
on a neighbouring pin:

::

    [ERROR DRT-1231] Pin u_lane1.sample_coef\[1\]$_DFF_P_/SI does not have access point

The round now also reroutes every net with a pin within 10 um of a changed
cell (691 nets here).

With every signal net rerouted on its guides (``ECO_REROUTE=all``, the
default of ``make eco``) the detailed router reached 0 violations in 48 min
on 8 threads. That round ran the same script by hand in a copy of the build
folder, beside the nearby-nets variant, and its database, DEF, SPEF and
netlist were then copied into the build folder, whose stage hashes matched;
``make eco`` built the GDS and picture from them. The round's own report, with its extraction read for each
corner, gives setup +14.8 ps at SS and hold +5.6 ps at FF, with 55,628
cells.

8.4 Sign-off after the repair round
===================================

``make signoff`` steps were run on the round's database through
``scripts/signoff.sh`` with ``--record`` (``build/signoff/run8e``, 12 cores,
11 min for the sign-off command), and the command ended in

::

    SIGNOFF PASS blois_mre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the notes of run 7 (the rtl check rests 22 of 22010 compare points on
random cycles, equiv compares with scan_en and test_mode at 0, and the DRC
deck ran on 47 of the die's 234 windows). Its figures replace run 7's in
``runs/signoff.csv``. Slacks are given in ps in the following table.

=========== ======= ======= ======= ======= ======= =======
mode        setup   setup   setup   hold    hold    hold
            SS      TT      FF      SS      TT      FF
=========== ======= ======= ======= ======= ======= =======
func        +14.8   +262.9  +344.0  +3.9    +5.2    +3.9
shift       +345.3  +591.2  +730.2  +3.9    +5.2    +3.9
=========== ======= ======= ======= ======= ======= =======

The block has 55,628 placed cells without taps and SRAMs, 7,847 um2 of cells
and 55.92% utilization. Power on the bench workload is 57.3 mW at TT, of
which 32.5 mW is the SRAMs' figure from the specification. The static drop
is 1.67% (11.7 mV) with the block fed over its M9 pins. Router and DRC
violations are 0, with 20,208 markers in the 16 rules that stock blocks
break too. Sign-off gives a clock latency of 277 ps and a skew of 50 ps at
SS, a port skew of 26 ps and a clock slew of 53 ps.

The own checks passed the scan shift of all 16 chains on the final netlist,
the four-state check and the SLVT share (0.29%), and failed the skew budget
of 30 ps at every corner:

====== ====== ========= ========= ========= =========
corner clock  least ps  mean ps   latest ps skew ps
====== ====== ========= ========= ========= =========
SS     clk    274.0     296.7     339.6     65.5
TT     clk    202.8     220.4     257.3     54.6
FF     clk    162.0     176.9     211.3     49.3
SS     pclk   92.3      94.2      95.9      3.6
====== ====== ========= ========= ========= =========

The line-buffer SRAMs are again the latest pins, 32 to 43 ps after the
register mean at SS, from the wire between their leaf driver and their clock
pin. The earliest pins are lane registers on the shortest gated branch.
Setup and hold are met with this skew. Two changes would bring it nearer the
budget and have not been made: a buffer of its own beside each SRAM clock
pin, fed from the leaf's parent, and balancing the gated branches by their
measured arrival after the tree is built.
