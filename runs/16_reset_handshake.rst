.. ===========================================================================
.. 16_reset_handshake.rst  Handshake ports in reset, synchronizer scan order
.. ===========================================================================

===================================================================
Run 16: handshake ports in the first reset cycle, scan first stages
===================================================================

Three faults of the 1.3 build were mended in one layout run. Two handshake
faults had one cause in the RTL, and the third lay in the scan stage of the
flow and in its floorplan check. The run builds the merged 1.3 RTL and flow
of attempt E (record 15.9) with these changes only, and both sign-off
configurations judge it.

16.1 Handshake outputs in the first reset cycle
===============================================

``pix_in_ready`` (``mre_stream_in``), ``pix_out_valid``
(``mre_stream_out``), ``apb_pready`` and ``apb_pslverr`` (``mre_apb_regs``)
were registers that the synchronized reset clears synchronously. The reset
rises at an edge, and the register clears only at the next one, so for the
whole first cycle of the reset each port kept its old value. The interface
(section 3) holds the two pixel ports low from that first cycle and
``apb_pready`` low in every cycle of the APB reset. The cases seen on the
old RTL are given in the following table.

=============================== ==============================================
case                            seen in the first cycle of the reset
=============================== ==============================================
``rst_n`` during a full-rate    ``pix_in_ready`` and ``pix_out_valid`` high, so
stream                          one input and one output beat moved at the
                                next edge, inside the reset, and the input
                                beat was then cleared (a ``sof`` beat so lost
                                loses its frame)
``presetn`` at the data edge of ``apb_pready`` high with the data, and the
a COEF read of 0x450            access completed inside the reset
``presetn``, then a STATUS      the setup cycle ended at the reset's first edge,
read or a CTRL or IRQ_EN write  ``apb_pready`` was high in the next cycle and a
                                write completed and was then cleared
=============================== ==============================================

The first mend (4f38acd) gated each port with the reset that the unit sees,
``rst`` or ``prst``. That reset is the test-mode multiplexer of
``mre_reset_sync``, so in test mode ``presetn`` reached ``apb_pready`` and
``apb_pslverr`` through the multiplexer and the gate alone. The reset pins
are bounded to one core period, and with the 5 ns APB output delay the
route stage's repair of that first build reported the path as

::

    -4128.864 |  -100539.0 |    -9717.7 |    108 | apb_pslverr

so the build was stopped at routing. The shift-mode sign-off would have
failed in the same way. ``mre_reset_sync`` now also gives its second stage
as ``rst_sync``, and the four ports are gated by ``rst_sync`` and
``prst_sync`` (77844e1). These equal ``rst`` and ``prst`` outside test
mode, every handshake output is a function of registers alone, and no
exception was added. The second stage's register takes the top-level name
of its output, so the reset crossing entry of
``signoff/blois_mre_common.toml`` names ``rst_sync`` and ``prst_sync``.

16.2 Tests of the handshake ports
=================================

``tb/mre_tb_port_rules.sv`` binds one rule to each unit: at every edge at
which the unit's synchronized reset is high, the port must be low. The rules
are bound into ``make bench``, whose 22 runs pass. Over those runs a port's
register was high in the first reset cycle only in ``reset_core`` and
``resets`` (one or two edges each) and never on the APB side, so the
sign-off bench does not reach the APB case.

``make reset_port_bench`` (``tb/mre_reset_port_tb.sv``) makes every case
happen, at 1.000 and 1.176 ns, and fails a run in which a case is not
reached. Its counts at 1.0 GHz are given in the following table.

======================================= ====== =====================================
part                                    resets case reached
======================================= ====== =====================================
``rst_n`` at input line 1               10     ``pix_in_ready`` register high in 10
``rst_n`` at lines 4 to 7               20     both pixel registers high in 20
``rst_n`` in the drain after ``eos``    10     ``pix_out_valid`` register high in 10
``presetn`` around a COEF read          12     reset at the data edge in 2
``presetn`` before STATUS, CTRL, IRQ_EN 9      port closed by the reset in 9
``presetn`` with UPDATE.GO pending      3      ``apb_pslverr`` closed in 3
======================================= ====== =====================================

After each reset the stream restarts with ``sof`` on its first output beat,
the COEF read returns its entry, STATUS reads 0x8, CTRL and IRQ_EN read back
what was written, and each access still selected ends two edges after the
reset, decoded again from a setup cycle. ``make
reset_port_bench_selftest`` builds the bench on copies without the gates
and must see each of its six parts stop on the port rule of the right port.
It does, and both targets run in CI. On the old RTL only the register and
UPDATE.GO parts fail by the bench's own checks, since the access ends two
edges early; the stream and readback parts fail only by the rules.

16.3 Synchronizer first stages in the scan stage
================================================

The stitcher (``scan_data_source``) and the floorplan check (``source_of``)
knew a first stage only by a D pin that reached another domain's flop or a
reset pin through buffers and inverters. ``mre_sync`` clears its stages
synchronously, and the library has no flop with a synchronous clear, so a
NOR2 of the inverted toggle and the clear drives each D. The level
synchronizers of ``mre_apb_regs`` take D from the test-mode multiplexer.
Of the ten first stages, only the two of ``mre_reset_sync`` were found, and
the other eight were ordered as ordinary flops at placement and again by
clock leaf after the tree.

The stitcher now finds the reset synchronizers first, then every flop whose
cone, through buffers, inverters and at most four gates, holds flops of
another domain and nothing else but the local reset (reset pins,
``test_mode`` and its own domain's reset synchronizer stages). The follower
is the flop whose cone holds its first stage alone. The check finds the
first stages by the register name of the two wrappers as well, fails if it
finds none by name, and now also fails a chain that puts after a first stage
a flop that the stage does not feed. Its broken copy moves
``u_sync_core_toggles.first_stage[1]`` to the head of chain 0 and
``first_stage[0]`` to its end, and ``make check_selftest`` must see both.
The lines of each are given below.

::

    Scan: 10 synchronizer first stages, 10 with their follower      (3_place.log)
    INFO 10 synchronizer first stages, 10 of them by name           (check, this run)
    INFO scan problem: chain 0 ends on synchronizer stage u_apb_regs.u_sync_core_toggles.first_stage\[0\]$_SDFF_PP0_
    INFO scan problem: chain 0 puts u_apb_regs.irq_enable\[1\]$_SDFF_PP0_ after synchronizer stage u_apb_regs.u_sync_core_toggles.first_stage\[1\]$_SDFF_PP0_

16.4 First build: a chain tail rewired into the divider
=======================================================

The first build of the mended design (``make signoff`` on a fresh clone of
77844e1 at 8 threads) routed clean, but both the sign-off's equivalence
check and its gate-level runs failed on the final netlist, as the lines
below give.

::

    FAIL  equiv   fail registers: 63 of 7830 registers' next states differ from the
                  synthesised netlist: u_div2.digit_minus, u_div2.digit_one, u_div2.digit_two,
                  u_div2.remainder_carry[10], u_div2.remainder_carry[11] and 58 more
    FAIL  gatesim fail final/test=apb: ... expected ... samples 33ec 256c, got ... samples 33e8 256c
    FAIL  bench_netlist  (the nine STATUS runs, the same sample)

The STATUS run ``seen_sticky`` passed on the netlists written from
``1_synth``, ``2_floorplan`` and ``3_place`` and failed on ``4_cts``, so the
tree stage changed the function. After placement chain 12 ended on
``u_div2.divisor[27]``, whose output drives ``load_slew5478``, a repair
buffer that serves the divider logic and also the wire buffer to
``scan_out[12]``. The restitch after the tree walked back from the port
through every buffer and reconnected the input of ``load_slew5478`` to the
new last flop of the chain, so the divider took that flop's value. Chains 1
and 13 also end behind shared buffers. The walk now stops at a buffer whose
output net has other loads and reconnects the pin below it (``wire5477/A``
for chain 12, ``wire5474/A`` and ``wire5476/A`` for chains 1 and 13), and
the build was made again from a fresh clone of e0979ea. Attempt E had the
same walk and passed the equivalence check, so none of its chains ended
behind a shared buffer.

The first build's other sign-off figures at 1.0 GHz were setup +22.9 ps,
hold +0.95 ps, cell area 7,876.6 um2 and a clock pin slew of 66.6 ps at TT
(24 pins); the 850 MHz sign-off was stopped.

16.5 The build of e0979ea
=========================

``make signoff`` ran on a fresh clone of e0979ea at 8 threads. Synthesis
and placement gave the same bytes as the first build (``1_synth.v`` and
``3_place.odb`` compared equal), and the ``4_cts`` netlist passed the
STATUS runs ``seen_sticky`` and ``seen_w1c``. The 850 MHz sign-off ran in a
folder of its own beside the 1.0 GHz one, and the own clock report, layout
figures and drop shares were run by hand on the final database while the
proofs of ``scripts/signoff.sh`` were still running. The figures are given
in the following table, against attempt E.

====================================== ===================== =====================
figure                                 attempt E             run 16
====================================== ===================== =====================
setup func SS/TT/FF at 1.0 GHz, ps     +13.8/+139.0/+202.5   +18.8/+167.3/+233.2
setup shift SS/TT/FF at 1.0 GHz, ps    +214.8/+452.9/+586.9  +270.5/+490.2/+613.6
setup func SS/TT/FF at 850 MHz, ps     +189.8/+315.0/+378.5  +194.8/+343.3/+409.2
hold func SS/TT/FF, ps                 +11.5/+4.1/-4.6       +19.7/+13.1/+1.8
hold shift FF, ps                                            +9.5
cell area, um2                         7,871.07              7,876.13
placed cells without taps and SRAMs    54,926                54,943
routed wire, um                        277,503               278,598
power at TT, 1.0 GHz / 850 MHz, mW     50.29 / 45.16         50.20 / 45.09
static drop VDD/VSS at 1.0 GHz, %      2.28/1.27             2.93/1.22
static drop VDD/VSS at 850 MHz, %      1.97/1.14             2.54/1.13
clk skew SS/TT/FF (own report), ps     59.2/47.7/41.4        29.9/26.4/28.4
pclk skew SS/TT/FF (own report), ps    6.5/5.8/5.5           5.9/5.5/5.4
clock pin slew at TT, ps               85.9 (8 pins)         69.1 (29 pins)
clk port-register arrival SS/TT/FF, ps 322.2/235.6/186.8     315.8/230.3/182.2
pclk port-register arrival SS/TT/FF    not extracted         74.0/54.7/44.0
SLVT cells (own count)                 0.00%                 0.00%
====================================== ===================== =====================

The equivalence check, the gate-level runs, crossings (with the reset entry
on ``rst_sync`` and ``prst_sync``), LVS, DRC and the locked bench pass in
both configurations, and ``bench_netlist``, ``scan_check`` (16 chains,
7,822 flops), ``x_check`` and ``x_check_netlist`` pass. Both sign-offs
listed the pending hold rows of attempt E as unused, so those rows and the
own clock rows were removed. Every other item that failed in either run
stands on a pending row (the clock slew, the cell area, ``rebuilt`` and
``record``); the sign-off was not run again with the renewed list. The VDD share misses by more than in
attempt E. Its worst node was not located in this run, and the hold census
and ``make unit_power`` were not run on it. A second 1.0 GHz sign-off run
with the renewed list and only ``slack``, ``clocks`` and ``goals`` passed
``slack``, held ``clocks`` open and gave the port-register arrivals above;
its ``goals`` could not judge the area, which that subset does not measure.
The clk arrival lies 21.1, 14.7 and 11.4 ps after release 1.2's at SS, TT
and FF. The
proofs and the view compares of ``scripts/signoff.sh`` had not finished
when this record was written; the proofs passed in CI on e7902de, whose RTL
is that of this build.
