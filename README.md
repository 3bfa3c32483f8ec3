# Blois-MRE

Blois-MRE is the chroma moire removal engine of a cinema camera processor. It
corrects Bayer raw video in vertical stripes 512 pixels wide at two pixels per
cycle, estimates in every 8 x 5 window how the red and blue color differences
follow a green carrier, and subtracts that alias from the red and blue samples,
weighted by a per-pixel strength and by the tile strength of the previous
frame. This repository takes it from SystemVerilog to an ASAP7 hard macro,
`blois_mre`, at 850 MHz with eight single-port SRAMs on a fixed outline.

![Release 1.2 block, run 14](doc/images/blois_mre_1_2.png)

The picture shows the block of release 1.2 (171.99 x 122.85 um die): six
line-buffer SRAMs along the north edge and the two tile-map SRAMs on the
south edge in grey, logic in blue, flip-flops and clock gates in green, hold
cells in orange, clock buffers in red and the spare-gate groups in black, with
fill and taps left out. It was drawn by `flow/lib/layout_image.py` from the
`7_eco.def` of the release run of run 14 (section 14.13).

**Release 1.2 is commit d041638 (tag v1.2), signed off with SIGNOFF PASS.**
It is the next base-layer revision of the same macro: the function of
release 1.1 in the RTL (`rtl/mre_apb_regs.sv`), the bench of release 1.1 in
`tb/`, a clock gate in front of each SRAM enabled by its chip enable, a
clock tree sized again on the extracted parasitics, scan chains ordered by
clock leaf and hold margins taken from routed figures
(runs/14_release_1_2.rst). The SRAM clock gates are the only RTL change
beyond 1.1's function, and each gated wrapper is proved equal to its 1.1
version by k-induction (`make prove`, `formal/run.sh`). Its figures come
from the release run of run 14: `make all views` on a fresh clone of
9f4d65b at 8 threads, then `make views_commit` and `make signoff` with
`--record`, which gave SIGNOFF PASS with 28 checks, the goals of power,
cell area and setup among them, and `signoff run signoff/blois_mre.toml
--release` passed on that build with 29. Power on the bench workload is
44.85 mW at TT against the goal of 55.0 mW. Its timing models differ from
1.1's by up to 232 ps, so it is not a timing drop-in for 1.1 (integration
notes, section 13), while its abstract and pins equal 1.1's and its
port-register arrivals lie within 2.2 ps of them. The first release run of 1.2 (commit 8174267, now tag v1.2-rc1)
went out without the SRAM clock gates and missed the power goal with
56.35 mW (run 14, sections 14.9 and 14.10). `make signoff` on a fresh clone
of the release commit rebuilt every database, the LEF and both models with
the same bytes as the release run and gave SIGNOFF PASS with 29 checks,
`rebuilt` and `record` among them, in 1 h 29 min (run 14, section 14.14).

**Release 1.3, a 1.0 GHz speed grade of the same macro, is in progress and
not signed off.** One layout is to be signed off at 1.0 GHz by
`signoff/blois_mre_1ghz.toml` and at 850 MHz by `signoff/blois_mre.toml`,
which both include `signoff/blois_mre_common.toml` and take the core period
of their grade into both SDCs (`CORE_PERIOD_PS`). The flow builds at
1.000 ns. The routed release 1.2 database missed 1.000 ns at 585 endpoints,
all by logic depth (runs/15_release_1_3.rst, section 15.1). The divider
became a radix-4 SRT divider on a carry-save remainder with the divisor
normalized in a new regression stage, the lanes took two more stages, and
the regression, window, line-buffer element and tile accumulator were
retimed at their latency (sections 15.4 to 15.6). With that RTL every class
closes at placement with LVT cells alone (-0.3 ps, section 15.7), and SLVT
is allowed only by the plan in `flow/blois_mre/config.tcl`. Run 18
(runs/18_scan_enable_after_tree.rst) is the current build: `make signoff`
at 8 threads on a fresh clone of 0fd95e4, with the stages to the final
database from a build of the same flow files, and a fresh clone of bc54102
gave the same bytes to the final stage. The core grid reaches the rail of
the last row under each SRAM, and `scan_en` is driven by a tree of small
buffers that the tree stage builds once the clock tree is built. Setup is
met at 1.0 GHz in both modes with LVT cells alone (+11.1 ps at SS) and
hold at SS, TT and FF (+8.4 ps at FF). The static drop is 1.34% on VDD and
1.22% on VSS at 1.0 GHz power (50.22 mW at TT) and 1.24% and 1.13% at 850
MHz power (45.10 mW), within the block's share of 1.67% and 1.52%, and the
cell area is 7,800.4 um2, within the goal of 7,822.87 um2. The own clock
report gives 33.0/26.4/26.4 ps of clk skew at SS/TT/FF with the SRAM pins,
which misses the 30 ps of the timing budget at SS, and the clock pin slew
at TT is 78.5 ps at 18 pins against 60. Both are worse than run 16's (29.9
ps at SS, 69.1 ps at 29 pins), as is the mean clk arrival at the port
registers (316.8/231.3/183.4 ps against 315.8/230.3/182.2 ps). The skew
and the slew stand in signoff/pending with the views, `rebuilt` and
`record` of the release run, so both sign-offs end open, not signed off. Its layout is drawn in
doc/images/blois_mre_1_3_run18.png. `scripts/regrid_routed.tcl`, outside
the build and CI, rebuilds the grid of a routed database for the drop
analysis alone; at c000263 it was run on run 16's `7_eco.odb` (built from
e0979ea), where it took the VDD drop from 2.93% to 1.34% (run 17, section
17.2). Release 1.2 is rebuilt from tag
v1.2, where its `lock` item fails beside the locked folder, which now holds
the grade's limits too.

**Release 1.1 is tag v1.1.** It adds `STATUS.CORE_RESET_SEEN` and its
interrupt enable (interface, sections 2 to 4) to the release 1.0 layout as a
metal-only change built from 20 of the block's spare gates. Its figures come
from run 13b, `make signoff` on a fresh clone of commit cf41fb9, brought to
d6ebc07 for its sign-off phase after a fix of the own-check driver. It
rebuilt release 1.0 byte for byte, made the change, built both sets of views
equal to the committed ones and gave SIGNOFF PASS for both configurations,
with every own check passed or open (runs/13_metal_eco.rst). Release 1.1
keeps the skew misses of 1.0 at SS and TT. Its layout, with the used spares
marked, is drawn in doc/images/blois_mre_eco.png.

**Release 1.0 is commit 9bb223c (tag v1.0).** Its figures come from run 11:
`make signoff` on a fresh clone of commit ee04716, 1 h 35 min on 8 threads.
`make signoff` on a fresh clone of the release commit rebuilt every database
byte for byte as run 11 and gave SIGNOFF PASS with 30 checks, and `signoff
run signoff/blois_mre.toml --release` passed on that build (run 12,
runs/12_release.rst). The project's own clock report misses the 30 ps skew
of the timing budget at SS (43.9 ps) and TT (31.3 ps). Its layout is drawn
in doc/images/blois_mre_final.png.

Releases 1.0 and 1.1 are rebuilt from their tags: `make signoff` on a fresh
clone of v1.0 or v1.1. The first release run of 1.2 is tag v1.2-rc1. In a clone with no locked limits folder beside it,
the sign-off's `lock` item has nothing to judge. Beside the locked folder it
now fails for both tags, since the locked bench is that of release 1.1.

**Outline at RTL freeze: die 171.99 x 122.85 um (21,129 um2), W/H 1.4000,
core 169.83 x 120.69 um.** It is derived in the specification (section
10.1). The integration notes (doc/integration.rst) are the macro's
datasheet.

## Targets and results

The table gives each target of the specification for the three releases:
release 1.0 from run 11 (ee04716), release 1.1 from run 13b (cf41fb9 and
d6ebc07) and release 1.2 from the release run of run 14 (d041638), unless a
cell names another run. Sign-off figures come from each `make signoff`, and
those of release 1.2 are recorded in runs/signoff.csv. Skew and insertion
come from the own clock report, with the SRAM clock pins.

| target | specification | release 1.0 | release 1.1 | release 1.2 |
|---|---|---|---|---|
| setup, func, SS / TT / FF, at 1,176 ps, 5% OCV, 30 ps uncertainty | >= 0 | +8.9 / +304.9 / +372.9 ps | +8.8 / +306.1 / +374.9 ps | +18.9 / +287.0 / +361.7 ps |
| setup, shift, SS / TT / FF | >= 0 | +322.9 / +576.9 / +721.9 ps | +320.3 / +574.4 / +719.5 ps | +354.9 / +590.5 / +724.1 ps |
| hold, both modes, SS / TT / FF, 8 ps uncertainty | >= 0 | +7.1 / +11.4 / +7.4 ps | +11.4 / +12.0 / +9.1 ps | +17.4 / +14.9 / +8.1 ps |
| throughput | 2,000 px per kcycle | 2,000 | 2,000 | 2,000 |
| placed cells, without taps, fill and SRAMs | about 51,000; 54,400 for 1.2 | 55,877 | 55,877, the cells of 1.0 (20 spares used) | 53,624 |
| hold cells | 1,700 for 1.2 | 3,432 | 3,432 | 1,105 |
| register file depth | 12 to 24 | 12, the depth nearest 51,000 placed cells (run 1) | 12 | 12 |
| utilization on the fixed outline | 56% | 56.01% | 56.01% | 54.84% |
| die width / height, area | 1.4, at most 21,208.6 um2 | 1.4000, 21,129 um2 | 1.4000, 21,129 um2 | 1.4000, 21,129 um2 |
| cell area | 7,720 um2 for 1.2 | 7,822.87 um2 | 7,822.87 um2 | 7,581.83 um2 |
| SLVT share | at most 28% of cells | 0.25% | 0.25%, the cells of 1.0 | 0.25% |
| signal layers | M1 to M7 | M7 top | M7 top | M7 top |
| router violations, DRC | 0, no class beyond a stock block's | 0, 0 judged (19,834 stock-block markers) | 0, 0 judged | 0, 0 judged (19,563 stock-block markers) |
| static IR drop VDD / VSS at TT | at most 3% | 1.67% / 1.52%, estimate | 1.67% / 1.52%, estimate | 1.23% / 1.13%, estimate |
| power on the bench workload, TT | 55.0 mW for 1.2 | 56.51 mW, estimate | 56.48 mW, estimate | 44.85 mW, estimate |
| clock skew, SS / TT / FF | 30 ps (timing budget) | 43.9 / 31.3 / 25.6 ps: **missed** at SS and TT | 42.7 / 30.7 / 25.7 ps: **missed** at SS and TT | 27.7 / 25.3 / 25.3 ps |
| `pclk` skew, SS | 30 ps | 4.3 ps | 6.2 ps | 5.4 ps |
| clock insertion, SS / TT / FF (latest pin) | none | 338.2 / 248.9 / 198.6 ps | 337.2 / 248.3 / 198.1 ps | 331.6 / 245.7 / 196.9 ps |
| mean `clk` arrival at the port registers, SS / TT / FF | within 10 ps of 1.1's for 1.2 | 294.2 / 216.8 / 172.8 ps (own report) | 294.6 / 217.1 / 173.0 ps (sign-off) | 294.7 / 215.6 / 170.8 ps (sign-off) |
| scan chains | 16, each in one domain | 16 chains, 7,104 flip-flops, each flushed on the final netlist | 16, 7,106 flip-flops | 16, 7,106 flip-flops |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; `--release` passes (run 12) | SIGNOFF PASS, 30 checks (`blois_mre_eco`), 31 with `--release` | SIGNOFF PASS, 28 checks, 29 with `--release` |
| rebuild wall time | none | 1 h 35 min alone; 2 h 11 min beside other runs for the release commit (run 12) | 2 h 42 min for both releases beside other runs | 1 h 29 min for `make signoff` on a fresh clone of the release commit (1 h 16 min to the views) |
| CI | 20 min | | | 7 min 18 s on a clean clone with an empty HOME, 15 steps (run 14, c01806d) |

## Release 1.1 against release 1.0

The table gives the figures of the change's own targets and of every target
that release 1.0 meets, for both releases. Release 1.0 is run 11 (ee04716)
and release 1.1 run 13b (cf41fb9 and d6ebc07), both from `make signoff` on
a fresh clone.

| figure | target | release 1.0 | release 1.1 |
|---|---|---|---|
| cells added, removed, moved, resized | 0 | | 0, 0, 0, 0 (sign-off `frozen`, `goals`) |
| base layers, ports, pins, pin order, outline, M8 and M9 | unchanged | | unchanged (sign-off `frozen`) |
| spare cells used | from the spares only | | 20 of 384: 2 DFFHQNx1, 4 OAI22, 4 AOI22, 4 NOR2, 3 NAND2, 3 INV, 7 of them as inverters |
| nets rerouted | none | | 55,434 routed again on their guides; 20,430 with other wires (sign-off) |
| setup, func, SS / TT / FF | >= 0 | +8.9 / +304.9 / +372.9 ps | +8.8 / +306.1 / +374.9 ps |
| setup, shift, SS / TT / FF | >= 0 | +322.9 / +576.9 / +721.9 ps | +320.3 / +574.4 / +719.5 ps |
| hold, both modes, SS / TT / FF | >= 0 | +7.1 / +11.4 / +7.4 ps | +11.4 / +12.0 / +9.1 ps |
| clock skew with the SRAMs, SS / TT / FF | 30 ps | 43.9 / 31.3 / 25.6 ps, **missed** at SS and TT | 42.7 / 30.7 / 25.7 ps, **missed** at SS and TT |
| `pclk` skew, SS | 30 ps | 4.3 ps over 134 sinks | 6.2 ps over 136 sinks |
| router violations, DRC markers judged | 0 | 0, 0 | 0, 0 |
| static IR drop VDD / VSS at TT | 3% | 1.67% / 1.52%, estimate | 1.67% / 1.52%, estimate |
| power on the workload, TT | none | 56.51 mW, estimate | 56.48 mW, estimate |
| scan | 16 chains, each flushed | 7,104 flip-flops | 7,106 flip-flops; chain 0 136, both new registers shift |
| FF timing model | hold at the chip | late clock-to-output, no derate | early clock-to-output with derates, within 2 ps of the netlist |
| sign-off | SIGNOFF PASS | 30 checks | 30 checks (`signoff/blois_mre_eco.toml`), 31 with `--release`; 1.0's still passes on its own database |
| rebuild wall time | none | 1 h 35 min alone (run 11) | 2 h 42 min for both releases beside other runs: 1.0 to its views 1 h 42 min, the change and its views 43 min, both sign-offs 17 min |

## Release 1.2 against release 1.1

The table gives the targets of the change of release 1.2 for both
releases. Release 1.1 is run 13b and release 1.2 the release
run of run 14 (d041638). Skew and insertion come from the own clock report,
the hold buffers by class from `make census`, and the rest from the
sign-off.

| figure | target | release 1.1 | release 1.2 |
|---|---|---|---|
| clk skew SS / TT / FF | 30 ps | 42.7 / 30.7 / 25.7 ps | 27.7 / 25.3 / 25.3 ps |
| `pclk` skew SS / TT / FF | 30 ps | 6.2 ps at SS | 5.4 / 4.9 / 4.7 ps |
| clk insertion SS / TT / FF (latest pin) | | 337.2 / 248.3 / 198.1 ps | 331.6 / 245.7 / 196.9 ps |
| port-register arrival of `clk`, SS / TT / FF | within 10 ps of 1.1's | 294.6 / 217.1 / 173.0 ps | 294.7 / 215.6 / 170.8 ps |
| port-register arrival of `pclk`, SS / TT / FF | within 10 ps of 1.1's | 72.4 / 53.7 / 43.2 ps | 72.8 / 53.8 / 43.2 ps |
| hold buffers | 1,700 | 3,432: 2,691 scan, 265 SRAM, 476 register inputs | 1,105: 457 scan, 234 SRAM, 414 register inputs |
| hold buffers by stage | | 3,372 tree, 60 later | 915 tree, 25 route, 165 repair round |
| placed cells | 54,400 | 55,877 | 53,624 |
| cell area | 7,720 um2 | 7,822.87 um2 | 7,581.83 um2 |
| power at TT | 55.0 mW | 56.48 mW | 44.85 mW: 21.39 mW in the SRAMs, 5.31 mW in the clock tree |
| routed wire length | | 262,333 um | 262,222 um |
| setup, func SS / TT / FF | +8.8 ps at SS | +8.8 / +306.1 / +374.9 ps | +18.9 / +287.0 / +361.7 ps |
| setup, shift SS / TT / FF | >= 0 | +320.3 / +574.4 / +719.5 ps | +354.9 / +590.5 / +724.1 ps |
| hold, both modes, SS / TT / FF | >= 0 | +11.4 / +12.0 / +9.1 ps | +17.4 / +14.9 / +8.1 ps |
| LEF abstract against 1.1 | equal | | equal in all 201 checks |
| timing model arcs against 1.1 | within 10 ps | | **missed**: 644 of 2,708 values at SS and 349 at FF outside 10 ps, up to 232 ps (APB inputs), 172 ps (scan) and 38.8 ps (pixel ports) at SS |

Power fell by 11.6 mW against 1.1, almost all of it in the SRAMs. Each
SRAM's Liberty view charges 1.345 pJ to its clock pin on every edge, enabled
or not, which was 18.4 mW of 1.1's power, while the line buffers are
enabled in 52.7% of the workload's cycles and the map SRAMs in 0.2% (run
14, section 14.11). The clock gate in each SRAM wrapper stops the pin in
the other cycles. The timing models are not held within 10 ps of 1.1's,
since a new placement and repair give each port path another buffer chain,
so release 1.2 is not a timing drop-in for 1.1.

## Open items

The following were not met or not checked, and stay open.

- Release 1.3 is not built or signed off. Its latest routed layout, run
  18, meets the block's drop share and the area goal, but misses the clk
  skew of the timing budget at SS (33.0 ps against 30, own clock report)
  and the clock pin slew at TT (78.5 ps at 18 pins of two line-buffer
  element leaves, against 60); both stand in signoff/pending. Its mean clk
  arrival at the port registers is 316.8/231.3/183.4 ps at SS/TT/FF
  (sign-off figures), 22.1, 15.7 and 12.6 ps after release 1.2's, against
  10 ps, and its pclk arrival 73.9/54.7/43.9 ps lies within 1.1 ps of
  1.2's. The skew, the slew and the clk arrival are worse than run 16's,
  by 3.1 ps, 9.4 ps and 1.0 ps at SS. The earliest clk pins are three SRAM
  pins behind ICGx4 gates that the slew limit keeps from a smaller size;
  the latest are the `u_row_delay` leaves, whose branch root the repair
  round sized from BUFx12 to BUFx2 and which the reroute of every signal
  net took 3.6 ps past the round's estimate; and the slew comes from a
  leaf driver 60 um from its 15 flops (run 18, section 18.3). A clock
  stage after the repair round was tried and stopped on DRT-1231 (section
  18.4). Moving far leaf drivers in the repair round mended the element
  leaf (16.0 ps) but harmed a row-delay leaf and hold, and did not land
  (section 18.6). The tree stage leaves 27 leaf drivers more than 3 um
  outside their flops' bounding box, 13 of them more than 20 um (element,
  word-gate, tile and row leaves). Moved to their flops in the tree stage,
  to the median or to the nearest point, they raised the balancing target
  by 10.4 and 11.6 ps (section 18.7). The next attempts are a second
  driver at the far flops or the parent moved with its leaves, a trim
  that does not take a branch root to BUFx2, a shallower gated tree and no
  root delay chain.
- CI runs the proofs of the retimed units and their broken copies beside
  the flow and beside each other, and misses its aim of 20 minutes. It
  passed on 1ab5259 with 22 steps in 33 min 25 s at 4 threads on a clean
  clone with an empty HOME, beside a sign-off at 7 threads, and on bce0992
  in 34 min 57 s beside a repair round, where the proofs alone took 2,094
  s (run 18); it was not timed on an idle machine.
- The three proof scripts (`formal/run.sh`, `formal/retime.sh`,
  `formal/regress.sh`) repeat their set-up, tool checks and result parsing
  (`duplicates` lists them); they were not folded into one, since each fold
  must run the proofs and their broken copies again.
- The sign-off mutants leave one survivor in the new RTL, in the divisor
  normalization (`mre_normalize`); the divider unit bench catches it (run
  15, section 15.4.4).
- The sign-off bench does not reach the first cycle of an APB reset with an
  access waiting, and its mutants can leave the reset gates of the
  handshake ports as survivors (`!rst_sync` stuck at 1 in `mre_stream_in`
  survived in the CI run of e7902de). `make reset_port_bench`, which runs in
  CI, makes every such case happen and its broken copies without the gates
  fail (run 16, section 16.2).

- The timing model arcs of release 1.2 differ from release 1.1's by up to
  232 ps (APB inputs), 172 ps (scan) and 38.8 ps (pixel ports) at SS,
  against 10 ps (`models_compare`, signoff/pending); integration notes,
  section 13, names the chip checks that must run again.
- In shift mode the sign-off's timer sees no clock at the SRAM clock pins,
  since `scan_en` holds each SRAM gate's enable at 0 and its test enable at
  1, so the SRAM pins have no checks in that mode (880 timed endpoints). The
  chip enables are held off in shift mode, so no shift path starts or ends
  at an SRAM (run 14, section 14.12).
- The formal proof covers the two SRAM wrappers. The units that hold them
  (`mre_linebuf`, `mre_tile_map`) differ from 1.1 only by the new
  `scan_en` connection and were not proved as a whole; the proof is
  zero-delay, and the gate's setup and hold are sign-off timing checks.
- The placement region of the dividers and register file that the
  specification plans (section 10.3) is not used: every region attempt
  cost 6 to 10% of wire, since this OpenROAD's global placer treats a
  region as a fence (run 14, section 14.2).
- The repair round's tree walk (`flow/blois_mre/clock_trim.tcl`) repeats
  the one of the tree stage (`flow/blois_mre/cts.tcl`), and the scan code
  repeats a six-line rewire; both were left as they are, since folding them
  would change the release flow. The walk of `scan_enable_tree` through
  repair buffers has the shape of `scan_loads` (`duplicates`), and was
  left apart for the same reason.
- Release 1.0's clock skew is 43.9 ps at SS and 31.3 ps at TT with the SRAMs (own
  clock report, run 11), against the 30 ps of the timing budget. The window
  stage gate's registers lie above the balancing target and the line-buffer
  stage registers below it, where neither delay cells nor sizes reach
  (runs/09_clock_plan.rst). The same balancing run again in the repair
  round on extracted parasitics gave 38.1 and 36.9 ps before the reroute,
  since its smallest delay cell gives 22 ps at SS (run 12, section 12.5).
  The tree stage still inserts about 3,400 hold buffers.
- The Liberty models of release 1.0 hold one delay per clock-to-output arc,
  the late one, and no derate, since `write_timing_model` takes the derates
  off (found in run 13). Their FF model gives `pix_out_valid` 51 ps late
  and the hold of `pix_in_valid` 13 ps short (integration notes, sections 9
  and 12). They stay as released; the models of release 1.1 hold measured
  delays with the derates, the FF model the early ones, but only one input
  and one output of each were compared with the netlist.
- Release 1.1's skew misses are those of 1.0 (42.7 ps at SS and 30.7 ps at
  TT), since a metal-only change keeps the tree; both stand in
  signoff/pending.
- The nine short runs of the new bit run in `make bench` and on the final
  netlist (`make bench_netlist`), while the sign-off bench has them only as checks inside the
  `reset_core` and `resets` runs, since it takes twelve runs at most.
- The stripe of 7,680 lines and the frame of 16 stripes (`tall_stripes`)
  run in CI, but the full frame of 16 stripes of 7,680 lines, which fills
  the tile map to word 255, runs only in `make longtest` (run 10, 7 min).
- The divider latency and register-file halves rules run in the own bench
  step (`make bench`), not in the sign-off bench runs, because the sign-off
  command does not let its bench reach inside the design. The gate-level
  runs do not check them.
- The DRC deck ran on 47 of the die's 234 windows, as the sign-off command
  samples them. The rtl check rests 24 of 22,010 compare points on random
  cycles instead of a proof.
- One control mutant survives (`u_apb_regs.rst_delayed` inverted), which no
  reset of the specified minimum length can show at the ports in zero-delay
  simulation (specification, section 6.2).
- Power, IR drop and every path through an SRAM rest on the SRAMs'
  typical-only views and the specification's SRAM power, so they are
  estimates. The drop at SS was not analysed (specification, section 11.1).
- The four-state check on the final netlist reports `scan_out` but does not
  judge it, since each bit shows the last flop of its chain, a register
  without reset.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` the SRAM simulation models |
| `model/` | bit-exact C model and the case generator |
| `tests/cases/` | scenarios and the cases generated from them by `make -C model cases` |
| `tests/model/` | checks of the model on hand-worked values |
| `tb/` | self-checking testbench, twelve sign-off runs, the stream cases, the divider, register-file and port reset rules, the divider unit bench, the lane bench against release 1.2 and the reset port bench |
| `constraints/` | SDC of the functional and scan shift modes |
| `formal/` | the equivalence proofs of the clock-gated SRAM wrappers against release 1.1's, and of the retimed regression, window, lanes, line buffers and tile accumulator against release 1.2's |
| `flow/` | the Tcl flow on OpenROAD and Yosys, one file per stage |
| `scripts/` | the floorplan, scan, four-state, figure and clock checks, CI and sign-off steps |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes (the macro's datasheet), design review |
| `views/` | committed LEF abstract and SS and FF timing models of release 1.2, and those of release 1.0 (`views/1.0/`), release 1.1 (`views/1.1/`) and release 1.2 (`views/1.2/`, the reference of the view compares) |
| `runs/` | table of runs and a record of each run that decided something |

## Building

The project needs the installed tools of an ASAP7 flow machine: `signoff`
(the project's sign-off), OpenROAD with OpenSTA, Yosys with `read_slang`,
SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout, gcc and make. The kit is read from
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, cases, bench, coverage and mutants, the own bench with its rules and failing copies, the divider, lane and reset port benches with their failing copies, flow through placement, floorplan, scan shift and four-state checks with their failing copies, the SRAM gate, regression, window, lane, line-buffer and tile accumulator proofs with theirs, and `signoff run --early` of both grades |
| `make bench` | the bench with the divider, register-file and port reset rules bound in, on the runs of `design.json`, the nine runs of `STATUS.CORE_RESET_SEEN` and the `tall_stripes` stream |
| `make bench_netlist` | the nine runs of `STATUS.CORE_RESET_SEEN` on a netlist with the cell models (`NETLIST`, default the final netlist) |
| `make bench_assert_selftest` | the rules and the stripe checksums on broken copies, each of which must stop a run |
| `make reset_port_bench`, `make reset_port_bench_selftest` | `pix_in_ready`, `pix_out_valid`, `apb_pready` and `apb_pslverr` held low in every cycle of their synchronized reset, under core resets of the minimum length swept over a full-rate stream and APB resets swept around the data edge of a COEF read and over the setup cycle of register accesses held through the reset, in both grades, and copies without the reset gates, which must stop on the port rules |
| `make divider_bench`, `make divider_bench_selftest` | the divider and its normalization alone against the gain and offset of the C model, with divisions eight cycles apart, every leading-one position of D, the saturation and quotient edges and random operands, and a copy with a wrong digit-selection bound, which must fail |
| `make prove`, `make prove_selftest` | the clock-gated SRAM wrappers against release 1.1's by k-induction (sby), the retimed regression and window against release 1.2's by induction (Yosys equivalence passes) with the control unit's decode flops by k-induction (sby), the retimed lanes, line buffers and tile accumulator against release 1.2's by k-induction (sby), and broken copies of each, which must fail the proof |
| `make longtest` | two frames of 16 stripes of 7,680 lines (`full_frame`), outside CI |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching |
| `make` | every stage to the final database, the timing repair round (`7_eco`) and the GDS |
| `make eco` | the timing repair round on the final database: clock sink slew, slew and load limits, setup with 10 ps and hold with 10 ps of margin, reroute, fill, extract |
| `make views` | hand-off views of the repaired database in `build/blois_mre/views`: GDS, LEF abstract, functional Liberty at SS and FF (one session a corner, each arc measured with the SDC derates, the FF model with the early delays), netlist with and without taps, fill and decap, SPEF at each corner, stand-alone SDC of each mode |
| `make views_commit` | copies the LEF and the two Liberty models into `views/`, which the sign-off's `rebuilt` check holds equal to the ones just built |
| `make units_image` | placed cells by unit on `3_place`: unit of each cell, centroids and spreads, and the picture of the specification (section 10.3) |
| `make census` | hold buffers by endpoint, clock leaves and stage, and clock arrivals by gate, SRAM and port registers, on the final database |
| `make views_compare`, `abstract_compare`, `models_compare` | every port of each model against the netlist and SPEF, and the abstract and every arc against release 1.1's (`views/1.1`), each with a `_fails` target that must fail on a broken copy |
| `make unit_power` | power by unit and supply current at TT and SS on the activity of a sign-off run (`SIGNOFF_RUN`, default `build/signoff/blois_mre`), and the routed wire by the unit of each net's driver |
| `make ir_map` | the static drop map of both rails from a sign-off run, `doc/images/blois_mre_ir.png` |
| `make signoff` | every stage and the views, then the sign-off beside the own checks: scan shift on the final netlist, four-state check on the RTL and on the final netlist with its failing copy, the nine STATUS runs on the final netlist, cell and SLVT figures, clock skew and insertion at SS, TT and FF, the views and the proofs with their failing copies (scripts/signoff.sh) |
| `signoff run signoff/blois_mre_1ghz.toml`, `signoff run signoff/blois_mre.toml` | the whole sign-off of the 1.0 GHz and the 850 MHz grade on the databases as they stand |

Every stage saves its database in `build/blois_mre/` and is redone when the
content of its inputs changes. `THREADS` (8) is fixed so that runs repeat.
