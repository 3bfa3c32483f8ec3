.. ===========================================================================
.. integration.rst  Blois-MRE hard macro datasheet for chip integration
.. ===========================================================================

==================================
Blois-MRE hard macro datasheet
==================================

1 Block
=======

``blois_mre`` is a hard macro in ASAP7 that removes chroma moire from Bayer
raw video in stripes 512 pixels wide at two pixels per ``clk`` cycle. The chip
carries two instances, which together cover 8K DCI at 60 frames per second.
The instances share nothing: each has its own clocks, resets, APB select,
interrupt, scan ports and supply connection.

The figures in this datasheet come from run 11 (the record of run 11 in
runs/), a rebuild by ``make signoff`` from a fresh clone that was signed off
with its own views committed. They are taken from its views and its sign-off
run, and are replaced with those of each later signed-off run.

2 Outline and orientation
=========================

The block is a rectangle with the signal pins on three edges. Its outline, as
the LEF abstract of run 11 gives it, is given in the following table.

======================== ==========================================
item                     run 11
======================== ==========================================
die                      171.99 x 122.85 um (21,129.0 um2), W/H 1.400
core                     169.83 x 120.69 um, 447 rows, 3,145 sites
die edge to core         1.08 um on every side
LEF origin               lower left corner of the die, at (0, 0)
signal layers            M1 to M7, all obstructed over the whole die
supply layers            M8 and M9, the supply pins only
======================== ==========================================

The block is placed in R0, with the pixel input on the west edge, the pixel
output on the east edge, and the clocks, resets, APB and scan pins on the
south edge. The LEF allows mirroring (``SYMMETRY X Y``), but the port budgets
assume the sensor front end beside the west edge and the demosaic block to
the east, and a mirrored instance moves the supply pins off the grid of
section 11.

3 Pins
======

Every signal pin is a rectangle at the die edge, 0.084 um deep and 0.024 um
wide, on a pitch of 0.096 um within its group. ``clk`` reaches 0.4 um into the
die. The pins of run 11 are given in the following table by edge, in order
from south to north on the west and east edges and from west to east on the
south edge, with the span of each group along its edge.

=========== ====== =============================================== ==================
edge        layer  pins, in order along the edge                   span um
=========== ====== =============================================== ==================
west        M4     ``pix_in_valid``, ``pix_in_ready``,              y 58.752 to 62.328
                   ``pix_in_sof``, ``pix_in_eol``, ``pix_in_eos``,
                   ``pix_in_eof``, ``pix_in_data[31:0]``
east        M4     ``pix_out_valid``, ``pix_out_ready``,            y 60.480 to 64.056
                   ``pix_out_sof``, ``pix_out_eol``,
                   ``pix_out_eos``, ``pix_out_eof``,
                   ``pix_out_data[31:0]``
south       M5     ``test_mode``, ``scan_en``, ``scan_in[15:0]``,   x 76.128 to 79.320
                   ``scan_out[15:0]``
south       M5     ``rst_n``, ``clk``, ``pclk``, ``presetn``        x 84.960 to 87.192
south       M5     ``apb_psel``, ``apb_penable``, ``apb_pwrite``,   x 91.008 to 98.808
                   ``apb_pready``, ``apb_pslverr``, ``irq``,
                   ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
                   ``apb_prdata[31:0]``
north       none
=========== ====== =============================================== ==================

The committed LEF abstract (``views/blois_mre.lef``) holds the exact place of
every pin. Bits 15:14 and 31:30 of ``pix_in_data`` and ``pix_out_data``,
``apb_paddr[1:0]`` and ``apb_pwdata[31:16]`` are unused by the pixel format
and the registers (interface, sections 1 and 2). The unused inputs may be tied
and the unused outputs are driven low.

4 Supply
========

The block has one supply, ``VDD`` at the corner's voltage, and ground
``VSS``. Both are pins on the block's own grid, which the chip grid joins from
above. The supply pins are given in the following table.

====== ====== ============ ============== ========= ================================
net    layer  direction    width um       pitch um  first strap, extent um
====== ====== ============ ============== ========= ================================
VDD    M9     vertical     1.6, 8 straps  21.6      x 5.48 to 7.08, y 1.071 to 121.779
VSS    M9     vertical     1.6, 8 straps  21.6      x 2.28 to 3.88, y 1.071 to 121.779
VDD    M8     horizontal   1.6, 6 straps  21.6      y 5.48 to 7.08, x 3.896 to 158.28
VSS    M8     horizontal   1.6, 6 straps  21.6      y 2.28 to 3.88, x 2.28 to 155.08
====== ====== ============ ============== ========= ================================

Each rail carries the whole supply current of the block. The current of
release 1.2 on the bench workload of the sign-off (two pixels per cycle,
``clk`` at 850 MHz and ``pclk`` at 100 MHz) is given in the following table,
from ``make unit_power`` on the release run of run 14, with release 1.1's
beside it.

====== ======= ============= =========== ============= ===========
corner supply  power mW      current mA  1.1 power mW  1.1 current
====== ======= ============= =========== ============= ===========
TT     0.70 V  44.8          64.0        56.4          80.6 mA
SS     0.63 V  41.0          65.1        52.6          83.4 mA
====== ======= ============= =========== ============= ===========

The specification limits the static drop to 3% of the supply on each rail,
for the chip grid and the block together. Fed ideally at its M9 pins, the
block of release 1.2 itself drops 1.23% (8.6 mV) on ``VDD`` and 1.13%
(7.9 mV) on ``VSS`` at TT (sign-off ``ir`` of the release run of run 14).
The chip grid must therefore keep the drop to the block's M9 pins within
1.77% (12.4 mV) on ``VDD`` and 1.87% (13.1 mV) on ``VSS`` at TT. Release
1.0 and 1.1 dropped 1.67% and 1.52%, which left 1.33% and 1.48%.

5 Clocks
========

``clk`` and ``pclk`` are asynchronous, and every path between them is bounded
inside the block. The chip must not time them together, and gives each its
own tree. The block's trees start at its clock pins, so the chip's tree sees
each clock pin as one sink whose registers lie behind an insertion delay. The
insertion delay and skew of release 1.2 (release run of run 14, d041638) are
given in the following table, in ps, with the mean of release 1.1 (run 13b)
beside it.

========== ======= =============== ================ =================== =====
clock      corner  mean at port    release 1.1      model min to max    skew
                   registers
========== ======= =============== ================ =================== =====
``clk``    SS      294.7           294.6            249.6 to 293.3      27.7
``clk``    TT      215.6           217.1            not modelled        25.3
``clk``    FF      170.8           173.0            146.9 to 178.7      25.3
``pclk``   SS      72.8            72.4             61.2 to 71.0        5.4
``pclk``   TT      53.8            53.7             not modelled        4.9
``pclk``   FF      43.2            43.2             37.0 to 43.6        4.7
========== ======= =============== ================ =================== =====

The mean at the port registers is the sign-off's figure, with a BUFx4 driving
the clock pin and the 5% derates in force. It is the clock edge that the port
budgets of section 6 count from, and the figure to balance the chip's tree
against. The model columns give the rising ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the Liberty models, from an ideal edge at the
pin without derate, and they include the SRAM clock pins. The skew is the
spread of rising arrivals at every register and SRAM clock pin (own clock
report). It is within the 30 ps of the timing budget
(specification, section 9) at every corner; in releases 1.0 and 1.1 it was
not at SS and TT (43.9 and 31.3 ps in release 1.0, 42.7 and 30.7 ps in 1.1).
The mean at the port registers of release 1.2 lies within 2.2 ps of release
1.1's at every corner, inside the 10 ps that the release held it to. The
chip's balancing against it is still one of the checks that section 13 asks
to run again, since the models' arcs moved.

6 Port budgets
==============

The budgets that the block was closed to are given in the following table.
Each counts from the mean clock arrival at the block's port registers
(section 5). An input budget is the latest arrival of the data at the pin
after that edge, and an output budget is the time that the chip may use after
the data leaves the pin. Minimum delays are 0 ps everywhere.

=============== ========= ======= ====================== =================
interface       edge      clock   budget, in and out     drive and load
=============== ========= ======= ====================== =================
pixel input     west      clk     470 ps                 BUFx4, 10 fF
pixel output    east      clk     530 ps                 BUFx4, 20 fF
APB, ``irq``    south     pclk    5 ns                   BUFx4, 20 fF
scan chain 0    south     pclk    5 ns                   BUFx4, 10 fF
scan chains 1+  south     clk     588 ps, 5 ns in shift  BUFx4, 10 fF
=============== ========= ======= ====================== =================

The sensor front end must therefore deliver an input beat to the pins within
470 ps of the clock edge at the block. At 850 MHz this leaves 706 ps inside,
and the block drives an output beat to its pins within 646 ps of the edge,
which leaves the demosaic block 530 ps. ``rst_n`` and ``presetn`` are bounded
to one core period (1,176 ps) to their synchronizers, with no hold check.
``test_mode`` and ``scan_en`` are static in each mode.

7 Resets
========

``rst_n`` resets the core and ``presetn`` the APB side. Both are asynchronous
and active low, may be asserted and released at any time in any order, and
are synchronized inside the block. Each must stay low for at least 8 cycles of
``pclk`` and 16 cycles of ``clk``, whichever is longer, which is 80 ns in
functional mode and 160 ns with both clocks at 100 MHz (specification,
section 6.2). Both clocks must run during the reset.

A reset of one domain alone is allowed. After a core reset ``pix_in_ready``
stays low until the core has taken the configuration from the APB side, so
the pixel source only waits. ``STATUS.PENDING`` reads 1 until then, for
software that needs to know. The effect of each reset is stated in the
specification, section 6.2, and the outcome of a reset that meets a transfer
in the interface, section 3.

8 Test
======

In scan shift ``test_mode`` and ``scan_en`` are high and both clocks run at
100 MHz. ``test_mode`` takes the reset pins in place of the synchronizers,
and the chains were flushed with ``rst_n`` and ``presetn`` high. Chain k
enters at ``scan_in[k]`` and leaves at ``scan_out[k]``. The library's scan
flip-flops have only an inverted output, so a chain passes its data through
inverted or true by the number of its inversions. The chains of release 1.0
(run 11) and of release 1.1 are given in the following table. In the flush of
each release every chain shifts through in as many cycles as it has
flip-flops.

======== ======== ============= ============= ===========
chains   clock    length, 1.0   length, 1.1   output
======== ======== ============= ============= ===========
0        pclk     134           136           true
1        clk      465           465           inverted
2        clk      464           464           true
3, 4     clk      465           465           inverted
5        clk      464           464           true
6, 7     clk      465           465           inverted
8        clk      464           464           true
9, 10    clk      465           465           inverted
11       clk      464           464           true
12, 13   clk      465           465           inverted
14       clk      464           464           true
15       clk      465           465           inverted
======== ======== ============= ============= ===========

The 16 chains hold 7,104 flip-flops in release 1.0 and 7,106 in release 1.1,
and a full load takes 465 shift cycles in both. The SRAM chip enables are
held off in shift, and the SRAMs are in no chain.

The two registers that release 1.1 adds (``STATUS.CORE_RESET_SEEN`` and its
interrupt enable, ``IRQ_EN`` bit 4) are spare DFFHQNx1 flip-flops, which have
no scan input. Each is a plain flip-flop behind a scan multiplexer of spare
gates. An OAI22 drives its D, with ``scan_en`` and the inverted next state on
one OR pair, and on the other the inverted ``scan_en`` and the inverted scan
input, both from spare inverters. In shift the flip-flop thus passes its scan
input inverted to QN, as the scan flip-flops do. Both are in chain 0 on
``pclk``, ahead of the chain's scan flip-flop nearest the APB registers.

9 Views
=======

``make views`` writes the hand-off views of the routed database into
``build/blois_mre/views``, and ``make views_commit`` copies the abstract and
the timing models into ``views/``, where the sign-off holds them equal to the
ones just built. The views are given in the following table.

=========================== =================================================
file                        content
=========================== =================================================
``blois_mre.gds``           layout, with the standard cells merged in
``blois_mre.lef``           abstract: outline, pins, M1 to M7 obstructed
``blois_mre_ss.lib``        timing model at SS (0.63 V, 100 C), functional
``blois_mre_ff.lib``        timing model at FF, functional
``blois_mre.v``             netlist without taps, fill and decap
``blois_mre_physical.v``    netlist of every cell, with supply pins
``blois_mre_ss.spef``       parasitics for the SS analysis
``blois_mre_ff.spef``       parasitics for the FF analysis
``blois_mre_func.sdc``      functional mode constraints
``blois_mre_shift.sdc``     scan shift mode constraints
=========================== =================================================

Each timing model is written in a session with its own corner alone, from
the functional constraints without a driving cell, so that the chip's own
driver is counted once. Their arcs include the clock insertion delay.
``write_timing_model`` takes the derates off while it builds a model, so
the release 1.0 models hold no OCV, although the session set the block's
derates (found in run 13). Each clock-to-output arc holds one delay, the
late one, so the hold of a chip register behind an output port is checked
with the netlist and SPEF rather than with the model. That delay is also
off at the SDC's load, which the tool counts twice: in the SS model of
run 8, ``pix_out_valid`` read 549.4 ps at 20 fF and 521.9 ps on the netlist
with its SPEF. Against the netlist of release 1.1 (run 13), whose ports
time as 1.0's, the FF model's clock-to-output of ``pix_out_valid`` is 50 to
51 ps above the earliest arrival and its hold arc of ``pix_in_valid`` 13 ps
short (section 12). The models of release 1.1 correct both. Every port has setup and hold arcs,
or clock-to-output arcs, against its clock, except the unused bits of
section 3, ``test_mode`` and ``scan_en``, which are constant in functional
mode, and the resets, which have a setup arc only.

The kit has one set of extraction rules, so both SPEF files hold the same
values. Each SDC stands alone: it names the register clock pin that its port
budgets count from and needs no script of the flow.

10 SRAM models
==============

The block holds six ``fakeram7_128x64`` and two ``fakeram_256x64`` SRAMs of
the kit. Their Liberty views are typical only (0.7 V, 25 C), and the block
reads them at SS and FF with a derate of 10% instead of 5%. Their power is
the Liberty figure (about 2.4 mW each on the workload) plus the
specification's 1.5 mW for each 128 x 64 and 2.0 mW for each 256 x 64 SRAM.
Every path through an SRAM, the power, the supply current and the drop in
this datasheet are estimates to that extent, and change when the SRAMs get
views of their own at every corner.

11 Two instances
================

The two instances stand side by side in one row, both in R0, with their
south edges on one line, so that their APB, scan and clock pins face the
same side of the chip. The M9 supply pins repeat every 21.6 um, so an
instance pitch of a whole number of 21.6 um keeps the pins of both on one
chip grid. The pitch is chosen for what the chip places between the east
edge of the first instance and the west edge of the second: the pixel
output buses of the first, and the sensor front end of the second, which
the input budget puts beside its west edge. Nine pitches (194.4 um), for
example, leave a channel of 194.4 um less the die width (22.41 um with the
die of run 11). M1 to M7 are obstructed over each block and M8 and M9 carry
power, so chip signals run around the blocks or through the channel.

Each instance is fed, clocked, reset and scanned as if it stood alone. The
two draw twice the current of section 4, from grids that the chip joins
above both.

12 Timing models of release 1.1
===============================

Release 1.1 changes the metal of the release 1.0 layout and keeps its ports.
``make eco_views`` writes the abstract, the timing models, the SPEF, the
netlist and the SDC of both modes from the ECO database
(``build/blois_mre_eco/8_metal_eco.odb``) into ``build/blois_mre_eco/views``,
one OpenROAD session a corner as in section 9. ``make eco_views_commit``
copies the abstract and the two models into ``views/1.1``. The GDS is the
ECO database's own.

OpenSTA's ``write_timing_model`` takes every derate out of the analysis while
it builds a model, and builds each clock-to-output arc from the latest
arrival only. The models of release 1.0 therefore hold no derate, and the FF
model holds the late clock-to-output delay. For release 1.1 every setup, hold
and clock-to-output value of the tool's model is measured again in the same
session with the derates of the functional SDC in force (5%, and 10% on the
SRAMs), and the FF model takes the earliest arrival. The delays that each
model holds are given in the following table.

===== ============================= =========================== =========================== ==================
model clock-to-output arcs          setup arcs                  hold arcs                   serves at the chip
===== ============================= =========================== =========================== ==================
SS    latest arrival, late derate   late data, early clock      early data, late clock      setup
FF    earliest arrival, early       late data, early clock      early data, late clock      hold
      derate
===== ============================= =========================== =========================== ==================

Each setup or hold arc is the largest constraint over the endpoints of its
pin, and leaves the clock uncertainty to the chip. A clock-to-output table
passes through the measured arrival at the load of the block's SDC (20 fF on
the pixel output and APB ports, 10 fF on the others), and follows the slope
of the output driver's own table, without derate, at other loads. The arcs
include the clock insertion delay and the block's derates, so the chip may
exempt the model's cell from its own derates. Where it does not, the
clock-to-output arcs are derated twice, which is pessimistic at both
corners. The chip must time the models with a propagated clock, because with
an ideal clock OpenSTA takes the clock tree delay of the model (section 5,
without derate) off every arc. The early clock-to-output makes a setup check
at FF through an output port optimistic, so setup is checked with the SS
model.

``make eco_views_compare`` reads each model in OpenSTA behind a wrapper at
its own corner, with the SDC's load and a propagated clock, and compares one
output and one input with the netlist and SPEF of the views under the
functional SDC, without clock uncertainty. A figure passes within 2 ps.
``make eco_views_compare_fails`` compares the FF model of release 1.0 in the
same way and passes only if that model fails. The figures below come from
the ECO database of run 13 and are given in ps in the following table.

============= ================= ====================== ===== ======= ======= ======
model         port              figure                 edge  flat    model   result
============= ================= ====================== ===== ======= ======= ======
1.1 SS        ``pix_out_valid`` late clock-to-output   rise  533.67  533.67  pass
1.1 SS        ``pix_out_valid`` late clock-to-output   fall  522.60  522.60  pass
1.1 SS        ``pix_in_valid``  setup                  rise   58.94   58.94  pass
1.1 SS        ``pix_in_valid``  setup                  fall   88.80   88.80  pass
1.1 FF        ``pix_out_valid`` early clock-to-output  rise  257.95  257.95  pass
1.1 FF        ``pix_out_valid`` early clock-to-output  fall  255.72  255.72  pass
1.1 FF        ``pix_in_valid``  hold                   rise   95.03   95.03  pass
1.1 FF        ``pix_in_valid``  hold                   fall   99.13   99.13  pass
1.0 FF        ``pix_out_valid`` early clock-to-output  rise  257.95  309.41  fail
1.0 FF        ``pix_out_valid`` early clock-to-output  fall  255.72  305.29  fail
1.0 FF        ``pix_in_valid``  hold                   rise   95.03   81.83  fail
1.0 FF        ``pix_in_valid``  hold                   fall   99.13   85.54  fail
============= ================= ====================== ===== ======= ======= ======

The FF model of release 1.0 gives an output 50 to 51 ps later and a hold
constraint 13 ps smaller than the netlist does, both in the direction that
hides a hold miss at the chip. Only these two ports were compared; the other
arcs are measured in the same way but not compared.

13 Timing models of release 1.2
===============================

Release 1.2 is built again from the RTL on the same die, pins and supply
pins. ``make views`` writes its views in the way of section 12, one session
a corner, and ``make views_compare`` compares every port of each model with
the netlist and its SPEF. On the release run of run 14 (d041638) the
abstract equals release 1.1's in every pin, shape and obstruction, and the
port-register arrivals of ``clk`` and ``pclk`` lie within 2.2 ps of release
1.1's at SS, TT and FF. The arcs of the models do not: at SS the pixel ports
move by up to 38.8 ps, the scan ports by up to 172 ps and the APB inputs by
up to 232 ps (their setup constraints shrink), and at FF by up to 29.8,
67.1 and 105 ps. ``models_compare`` gives 644 of 2,708 values outside 10 ps
at SS and 349 at FF. Release 1.2 is therefore not a timing drop-in for
release 1.1. A chip that takes it must run again its timing of the pixel
input and output interfaces against the neighbouring blocks at SS and FF,
its hold at FF on the pixel and APB interfaces, its scan shift timing, and
the balancing of its clock tree against the block's port-register arrival.
