.. ===========================================================================
.. design_review.rst  Review findings and the runs that cover them
.. ===========================================================================

=======================
Blois-MRE design review
=======================

1 Findings
==========

The plan was reviewed from the requirements and the plan alone, before design
work, by working concrete cases through it. A second reading of the plan added
findings S1 to S5. Each finding below has its fix in the specification and a
run or check that covers it. Bench runs are named by their ``+test`` value.

The findings are given in the following table.

==== ======== ==================================== ======================================== ==================================
id   severity failing case                         fix                                      covered by
==== ======== ==================================== ======================================== ==================================
R1   high     A three-line flush leaves the last   The drain runs until the ``eos`` beat    ``short_stripes``, ``workload``
              beats, with ``eos`` and ``eof``, in  has left the output stage, with          (``drain_latency``,
              the pipeline when the source goes    ``pix_in_ready`` low throughout.         ``drain_ready_low``)
              idle.
R2   high     After a core reset or a slipped      Marker rules with zero padding, bounded  ``marker_errors``, ``reset_core``,
              marker the block's count stays out   counts, and a discard up to the next     ``stream`` on ``tall_stripes``
              of step forever.                     ``sof``.
R3   high     Toggle pairs lose parity when one    All toggles and edge copies clear while  ``reset_core``, ``reset_apb``,
              domain is reset alone.               either domain is in reset.               ``resets`` (``readback_reset``,
                                                                                            ``event_false``)
R4   high     A 12-bit offset in sample codes      Offset LSB is 8 codes, truncated then    ``workload``, ``config_change``,
              cannot hold a colored offset.        saturated.                               model check
R5   medium   An entry number that restarts at     Running window counter wrapping at       ``stalls`` (also run at DEPTH 12
              each line collides at some DEPTH     DEPTH, carried with the row data.        and 21)
              after a stall.
R6   medium   The core can take a half-written     Update copies the shadow into a hold     ``config_change``, ``reset_apb``
              configuration at a frame start.      register with a taken acknowledge.       (``update_handshake``)
R7   medium   Copying the nearest row puts R under Mirror about the edges, row 0 flags      ``flat_phases``
              G positions at the stripe edges.     zero, at least 4 lines.                  (``flat_identity``)
R8   medium   One-cycle status events are lost at  Events cross as toggles.                 every run (``event_frame_done``),
              ``pclk``.                                                                     ``marker_errors``
R9   medium   35 gate levels per stage is too      930 ps and 26 levels, arithmetic         runs 1 and 3
              kind.                                pipelined to that depth.
R10  medium   Hold and buffering use up the added- 8,000 added cells, reset only on         runs 1, 7 and 8 (4,926 cells
              cell budget.                         control, rows in the SRAM channel.       added by tree and repair, run 8)
R11  medium   0.09 um2 per cell is below what the  Core sized from the trial synthesis.     ``check_floorplan``, runs 1 and 3
              platform allows.
R12  medium   Flow, bench and mutants in series    Bench and mutants beside an 8-thread     CI stage times, run 4
              miss the CI time aim.                flow, stage times recorded.
S1   high     The first configuration take after a After any reset the APB side sends the   ``reset_core`` (update sweep)
              core reset samples a hold register   hold register as an ordinary update, and
              in motion.                           the core accepts no input until it has
                                                   taken it.
S2   high     A reset of one domain leaves toggle  All toggles clear in both domains while  ``reset_core``, ``reset_apb``,
              pairs unequal, so readback hangs or  either is in reset, within the minimum   ``resets``
              an event is false.                   reset length.
S3   high     A core reset between stripes makes   ``pix_in_sof`` marks the first beat of a ``reset_core``
              the next stripe look like a new      frame, and input is discarded until it.  (``discard_until_sof``),
              frame.                                                                        ``marker_errors``
S4   medium   Lanes read tile strengths that the   Each map records its stripe and tile-row ``tiles`` (``map_readback``)
              previous frame never wrote.          counts, and strength is zero outside
                                                   them and after an errored frame.
S5   medium   A marker error early in a later      Broken lines are completed with zeros    ``marker_errors``
              stripe has no complete line to carry and padded to four lines with ``eof``,
              ``eof``.                             and ``eos`` without ``eof`` on stripe 16
                                                   is an error that gets ``eof``.
==== ======== ==================================== ======================================== ==================================

2 Change review of release 1.1
==============================

The change of release 1.1 (``STATUS.CORE_RESET_SEEN`` and its interrupt
enable, made in metal from spare gates) was reviewed in the same way, from
the requirements, the plan and the change's text. Its findings are given in
the following table. Runs named ``seen_*`` are the short runs of
``make bench`` (``make eco_bench`` in release 1.1), and run 13 is the
record of the change.

==== ======== ==================================== ======================================== ==================================
id   severity failing case                         fix                                      covered by
==== ======== ==================================== ======================================== ==================================
C1   high     With one shared power-on reset the   The interface gives the value for each   ``seen_order`` with ``presetn``
              bit can read 1 or 0 after power-up,  release order and the range in which     first, ``rst_n`` first and
              so software can't tell a lost frame  either value is possible. Software       together, ``resets``
              from power-up.                       clears the bit once after power-up.
C2   high     During a core reset longer than the  The interrupt term is gated by           ``seen_irq``, ``reset_core``
              minimum, an interrupt raised at once ``STATUS.CORE_RESET``: ``irq`` rises
              is cleared by the handler while the  after the reset ends, once, and a W1C
              level still sets the bit, so a       during the level is lost.
              second interrupt follows.
C3   medium   A W1C written in the cycle in which  The set wins: a write of 1 clears the    ``seen_w1c`` (every cycle around
              the level sets the bit has no        bit only in a cycle in which             the fall of CORE_RESET),
              defined outcome.                     CORE_RESET is clear.                     ``seen_access``
C4   high     Rerouting only the changed nets and  Every signal net is rerouted on its      run 13 (``routing``, ``frozen``,
              their neighbours stops with DRT-1231 guides, as in the 1.0 repair round.      ``slack`` of the 1.1 sign-off)
              on an untouched pin of a long net.
C5   high     The spare flip-flops have no scan    A scan multiplexer of spare gates on     scan flush (chain 0, 136 flops),
              input, so full scan is lost and the  ``scan_en`` ahead of each, both on chain ``check_eco``,
              chain checks miscount the flops.     0, and the checks count plain flops      ``check_eco_selftest``
                                                   behind such a multiplexer.
C6   medium   The FF timing model holds late       The 1.1 FF model holds early delays      ``eco_views_compare``, and
              clock-to-output delays, 51 ps above  measured with the block's derates.       ``eco_views_compare_fails`` on
              the netlist's earliest, so hold at                                            the 1.0 FF model
              the chip is optimistic.
==== ======== ==================================== ======================================== ==================================

3 Change review of release 1.2
==============================

Release 1.2 rebuilds the layout with the function of release 1.1 in the
RTL, a clock gate in front of each SRAM, a tree sized again after routing,
chains ordered by clock leaf and lower hold margins. Its findings are given
in the following table. Run 14 is the record of the change; the release run
of section 14.13 is the build whose figures stand.

==== ======== ==================================== ======================================== ==================================
id   severity failing case                         fix                                      covered by
==== ======== ==================================== ======================================== ==================================
D1   high     Ordering a chain again after the     Each chain keeps its flops, its ends and scan flush of the release run (16
              tree can end it on a synchronizer's  its domain, and a first stage stays      chains, 7,106 flops), sign-off
              first stage or join two domains.     ahead of its follower. Stitching finds   ``crossings`` of the release run;
                                                   the first stages behind a clear gate by  ``check_floorplan`` (first stages
                                                   their small cones of another domain's    by name, chain ends and
                                                   flops and the local reset.               followers) and ``check_selftest``
                                                                                            (first stages at the head and the
                                                                                            end of chain 0), run 16
D2   high     Hold margins of 8 ps before routing  The margins come from the routed figures sign-off ``slack`` of the release
              can leave endpoints below zero after of release 1.1 (3.2 ps would have        run (FF +8.1 ps, SS +17.4 ps)
              routing.                             sufficed), and the repair round keeps 10
                                                   ps on extracted parasitics.
D3   high     Sizing tree buffers after routing    Clock nets of unchanged buffers keep     own clock report of the release
              and rerouting every net moves the    their wires, and only the nets of        run (27.7, 25.3, 25.3 ps),
              arrivals again.                      resized buffers are routed again.        sign-off ``clocks``
D4   medium   A resized tree buffer changes the    The sizing runs before the round's setup sign-off ``slack`` of the release
              launch and capture of paths that     and hold repair.                         run
              earlier stages repaired.
D5   high     A new placement changes every port   The abstract is compared with release    ``abstract_compare`` (equal) and
              path, so the chip's timing against   1.1's in full, and every arc of the      ``models_compare`` (fails, up to
              release 1.1's models no longer       models within 10 ps; arcs outside are    232 ps) of the release run,
              holds.                               listed and 1.2 is not a timing drop-in.  signoff/pending
D6   medium   A tree of another depth moves the    The window of the sizing is centred on   sign-off ``clocks`` figures of the
              mean arrival at the port registers,  the median sink, and the arrivals are    release run (within 2.2 ps of
              which the chip balances against.     held within 10 ps of release 1.1's.      release 1.1 at SS, TT and FF)
D7   medium   The self-test of the arc compare     The moved copy is compared with the      ``models_compare_fails`` on the
              moved one arc of the new model and   model it was made from.                  release run's views (1 of 2,708
              compared it with release 1.1's, so                                            values outside 10 ps, the moved
              once the releases differ the moved                                            arc)
              arc can't show alone and the test
              fails whatever the checker does.
D8   high     The SRAM takes its inputs at the     The gate's latch is open only while      ``make prove`` (k-induction, both
              gated edge, so a gate that opens on  ``clk`` is low, the chip enable comes    sizes), ``make prove_selftest``
              the wrong cycle drops or adds an     from registers of ``clk`` and its path   (4 broken copies fail), sign-off
              access.                              to the gate is timed, and the wrapper is ``slack`` of the release run
                                                   proved equal to release 1.1's for every
                                                   input timing.
D9   high     The gate takes 60 to 65 ps from its  Feeds lead the target by 70 to 160 ps,   own clock report of the release
              clock input to the SRAM pin at SS,   trimming sizes each gate from ICGx2 to   run (27.7, 25.3, 25.3 ps, SRAM
              so a gate fed like the release 1.2   ICGx5, and the pins aim at the target,   pins inside the register range),
              buffer put one pin 57 ps late at the since with 12 ps of lead they routed as  run 14, 14.12 and 14.13
              tree stage (``u_lb2``, 394.7 ps).    the earliest sinks (31.7 ps at SS in
                                                   attempt H).
D10  medium   In shift mode SE opens the gate on   The chip enables are held off in shift   ``make prove`` (free
              every edge.                          mode, so the SRAM keeps its words and    ``scan_en``), scan flush of the
                                                   its output.                              release run
==== ======== ==================================== ======================================== ==================================

4 Change review of release 1.3
==============================

Release 1.3 adds a 1.0 GHz speed grade of the same macro, one layout signed
off at 1.0 GHz and at 850 MHz. The request was reviewed once, from the
requirements, both limits files and the project's sign-off configuration,
constraints, view scripts, specification, integration notes and run records.
Its findings are numbered G1 to G5, apart from the plan's S1 to S5, and are
given in the following table.

==== ======== ==================================== ======================================== ==================================
id   severity failing case                         fix                                      covered by
==== ======== ==================================== ======================================== ==================================
G1   high     A 1.0 GHz configuration built from   Every shared entry is held once in       CI steps ``early_blois_mre_1ghz``
              modes, macros and views alone drops  ``signoff/blois_mre_common.toml``, the   and ``early_blois_mre`` (both
              the crossings, structure and files;  scan budgets are 50% of their clock's    pass on the placed build of
              the absolute 0.588 ns scan budget    period, and CI runs the early step of    9260fa6, run 15)
              fails a 500 ps SDC; CI checks only   both configurations.
              850 MHz.
G2   high     A divider with an added cycle meets  Both bounds stand in the specification   ``make divider_bench`` (divisions
              the 11-cycle bound but loses         (section 4.3): a new division every      eight cycles apart, every
              divisions at one every eight cycles. eight cycles, the write within 11, and   leading-one position of D), the
                                                   the normalization lies in the            sign-off bench's sustained run
                                                   regression.                              (2,000 pixels per 1,000 cycles)
G3   medium   At 1.0 GHz the block's drop rises    The drop of each rail is held to release ``ir_share`` steps of ``make
              towards 1.4 to 1.55%, and a chip     1.0's 1.67% and 1.52% at each grade's    signoff`` (``scripts/ir_share.py``,
              grid built to 1.2's share passes the power.                                   its broken-limit run must fail);
              block and exceeds 3% in total.                                                attempt A 1.53% and 1.26% (run 15),
                                                                                            run 18 1.34% and 1.22%; every rail
                                                                                            fed within 6.48 um (``rail_vias``
                                                                                            of ``make check``)
G4   medium   A mutant that survives in the        The locked bench's mutants check stands, sign-off ``mutants`` on the
              rebuilt divider can't be caught by   and each survivor in changed RTL gets    locked bench; the divider unit
              an extra bench, since the sign-off   the project's own bench or proof in CI   bench catches the one survivor in
              bench is locked.                     and is listed.                           ``mre_normalize`` (run 15)
G5   medium   The compares take ``views/1.1`` as   Release 1.2's views are kept as          ``abstract_compare``,
              reference and ``views_commit``       ``views/1.2``, the reference of both     ``models_compare`` and their
              writes over 1.2's views, so a        compares and their broken copies.        broken copies in ``make signoff``
              difference from 1.2 would be                                                  (not yet run on a 1.3 build)
              measured against 1.1.
==== ======== ==================================== ======================================== ==================================
