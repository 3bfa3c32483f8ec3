# Blois-MRE

Blois-MRE is the chroma moire removal engine of a cinema camera processor. It
corrects Bayer raw video in vertical stripes 512 pixels wide at two pixels per
cycle, estimates in every 8 x 5 window how the red and blue color differences
follow a green carrier, and subtracts that alias from the red and blue samples,
weighted by a per-pixel strength and by the tile strength of the previous
frame. This repository takes it from SystemVerilog to an ASAP7 hard macro,
`blois_mre`, at 850 MHz with eight single-port SRAMs on a fixed outline.

![Final block, run 11](doc/images/blois_mre_final.png)

The picture shows the block of run 11 (171.99 x 122.85 um die): six
line-buffer SRAMs along the north edge and the two tile-map SRAMs on the
south edge in grey, logic in blue, flip-flops and clock gates in green, hold
cells in orange, clock buffers in red and the spare-gate groups in black, with
fill and taps left out. It was drawn by `flow/lib/layout_image.py` from
`build/blois_mre/7_eco.def`.

**Release 1.0 is commit 9bb223c (tag v1.0).** The figures below come from
run 11: `make signoff` on a fresh clone of commit ee04716, 1 h 35 min on 8
threads. From ee04716 to the release no stage input changed (only the views
of that build, documents and records). `make signoff` on a fresh clone of
the release commit rebuilt every database byte for byte as run 11 and gave
SIGNOFF PASS with 30 checks, and `signoff run signoff/blois_mre.toml
--release` passed on that build (run 12, runs/12_release.rst). The
project's own clock report misses the 30 ps skew of
the timing budget at SS (43.9 ps) and TT (31.3 ps); both misses stand in
signoff/pending and in the open items.

**Release 1.1 is tag v1.1.** It adds `STATUS.CORE_RESET_SEEN` and its
interrupt enable (interface, sections 2 to 4) to the release 1.0 layout as a
metal-only change built from 20 of the block's spare gates. Its figures come
from run 13b, `make signoff` on a fresh clone of commit cf41fb9, brought to
d6ebc07 for its sign-off phase after a fix of the own-check driver. It
rebuilt release 1.0 byte for byte, made the change, built both sets of views
equal to the committed ones and gave SIGNOFF PASS for both configurations,
with every own check passed or open (runs/13_metal_eco.rst). Release 1.1
keeps the skew misses of 1.0 at SS and TT.

**The main branch builds release 1.2, which is not yet signed off.** It is
the next base-layer revision of the same macro, with the function of release
1.1 in the RTL (`rtl/mre_apb_regs.sv`) and the bench of release 1.1 in
`tb/`, a clock tree sized again on the extracted parasitics and scan chains
ordered by clock leaf (runs/14_release_1_2.rst). Its figures so far come
from attempt B of run 14, stages run by hand at 8 threads, and are given
below beside release 1.1; no `make signoff` or release run has been made
of it. Releases 1.0 and 1.1 are rebuilt from their tags: `make signoff` on
a fresh clone of v1.0 or v1.1. In a clone with no locked limits folder
beside it, the sign-off's `lock` item has nothing to judge. Beside the
locked folder it now fails for both tags, since the locked bench is that of
release 1.1.

**Outline at RTL freeze: die 171.99 x 122.85 um (21,129 um2), W/H 1.4000,
core 169.83 x 120.69 um.** It is derived in the specification (section
10.1) and gives 56.01% routed utilization. The integration notes
(doc/integration.rst) are the macro's datasheet.

## Targets and results

The table gives each target of the specification against the measurement of
run 11 (commit ee04716, runs/11_clean_rebuild.rst) unless the run column
names another. Sign-off figures come from its `make signoff` run and are
recorded in runs/signoff.csv.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1,176 ps, WNS >= 0 | +8.9 ps func, +322.9 ps shift (sign-off; TT +304.9 and +576.9, FF +372.9 and +721.9) | run 11, ee04716 |
| hold, 8 ps uncertainty | >= 0 | +7.1 ps SS, +11.4 ps TT, +7.4 ps FF in both modes (sign-off) | run 11, ee04716 |
| throughput | 2,000 px per kcycle | 2,000 | bench workload, run 11 |
| placed cells | about 51,000 | 55,877 without taps and SRAMs, with 432 spare cells and 3,432 hold cells | run 11, ee04716 |
| register file depth | 12 to 24 | 12, the depth nearest 51,000 placed cells | run 1, 33a31bd |
| utilization on the fixed outline | 56% | 56.01% routed | run 11, ee04716 |
| die width / height | 1.4 | 1.4000 (171.99 x 122.85 um) | run 11, specification 10.1 |
| die area | at most 21,208.6 um2 | 21,129 um2 | run 11, ee04716 |
| SLVT share | at most 28% of cells | 0.25% | run 11, ee04716 |
| signal layers | M1 to M7 | M7 top (sign-off routing) | run 11, ee04716 |
| router violations | 0 | 0 (sign-off routing) | run 11, ee04716 |
| DRC | no class beyond a stock block's | 0 judged; 19,834 markers in the stock-block rules | run 11, ee04716 |
| static IR drop per rail | at most 3% | VDD 1.67% (11.7 mV), VSS 1.52% (10.7 mV) at TT, fed over the M9 pins; estimate | run 11, ee04716 |
| power on the bench workload | none | 56.5 mW TT (sign-off), 52.6 mW SS (`make unit_power`); 32.4 mW of it in the SRAMs, estimate | run 11, ee04716 |
| clock skew | 30 ps (timing budget) | 43.9 ps SS, 31.3 ps TT, 25.6 ps FF with the SRAMs (own report); 37.6 ps at the registers (sign-off): **missed** at SS and TT | run 11, ee04716 |
| clock insertion delay | none | 338.2 ps SS, 248.9 ps TT, 198.6 ps FF (latest pin); mean at the port registers 294.2, 216.8, 172.8 ps | run 11, ee04716 |
| scan chains | 16, each in one domain | 16 chains, 7,104 flip-flops, each flushed on the final netlist | run 11, ee04716 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, from `make signoff` on a fresh clone of the release commit; `--release` passes on its build | run 12, 9bb223c |
| rebuild wall time | none | 1 h 35 min from an empty build folder on 8 threads, alone on the machine (route 35 min, repair round 34 min); 2 h 11 min beside other runs for the release commit | run 11, ee04716; run 12, 9bb223c |
| CI | 20 min | 9 min 30 s on a clean clone with an empty HOME, 13 steps, the STATUS runs in the bench step | run 14, 47132e5 |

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

## Release 1.2 so far

The table gives attempt B of run 14 (flow of commit 188affc on the
release 1.2 netlist) against release 1.1 (run 13b). Skew and insertion
come from the own clock report, the hold buffers from `make census`, and
the rest from the sign-off command's `placement`, `electrical`, `slack`,
`clocks` and `power` checks, all of which passed on B; its other checks
were not run.

| figure | target | release 1.1 | release 1.2, attempt B |
|---|---|---|---|
| clk skew SS / TT / FF | 30 ps | 42.7 / 30.7 / 25.7 ps | 26.4 / 23.6 / 24.9 ps |
| `pclk` skew SS | 30 ps | 6.2 ps | 3.4 ps |
| port-register arrival of `clk`, SS / TT / FF | within 10 ps of 1.1's | 294.6 / 217.1 / 173.0 ps | 303.2 / 222.8 / 176.9 ps |
| port-register arrival of `pclk`, SS / TT / FF | within 10 ps of 1.1's | 72.4 / 53.7 / 43.2 ps | 71.5 / 53.0 / 42.7 ps |
| hold buffers | 1,700 | 3,432 | 1,200 (490 on scan inputs) |
| placed cells | 54,400 | 55,877 | 53,683 |
| cell area | 7,720 um2 | 7,822.87 um2 | 7,610.25 um2 |
| power at TT | 55.0 mW | 56.48 mW | 56.35 mW, **missed** |
| setup, func SS | +8.8 ps | +8.8 ps | +21.4 ps |
| hold, func FF / SS | >= 0 | +9.1 / +11.4 ps | +3.7 / +13.4 ps |
| LEF abstract against 1.1 | equal | | equal in all 201 checks |
| timing model arcs against 1.1 | within 10 ps | | **missed**: up to 202 ps (APB), 29.4 ps (pixel ports) at SS |

Release 1.2 is therefore not a timing drop-in for release 1.1 as it
stands, and its power goal is missed by 1.35 mW. Two further attempts on
the size of the tree were made in run 14. Without the builder's dummy
loads (D) power fell to 54.79 mW but the skew rose to 51.3 ps at SS. With
30 sinks a leaf (E) power fell to 53.91 mW at 30.0 ps of skew, but the
port-register arrival of `clk` fell 12.0 ps below release 1.1's at SS and
six sinks exceed the clock slew limit at TT, so the main branch keeps B's
flow.

## Open items

The following were not met or not checked, and stay open.

- Release 1.2: power at TT (56.35 mW against 55.0), the timing model arcs
  against release 1.1 (up to 202 ps against 10), the placement region of
  the dividers and register file (every region attempt cost 6 to 10% of
  wire and was not taken), `make signoff` and the release run, and the
  views of 1.2 are open (runs/14_release_1_2.rst, signoff/pending).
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
| `tb/` | self-checking testbench, twelve sign-off runs, the stream cases, and the divider and register-file rules |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | the Tcl flow on OpenROAD and Yosys, one file per stage |
| `scripts/` | the floorplan, scan, four-state, figure and clock checks, CI and sign-off steps |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes (the macro's datasheet), design review |
| `views/` | committed LEF abstracts and SS and FF timing models of release 1.0 (`views/1.0/`) and release 1.1 (`views/1.1/`); `make views_commit` puts those of release 1.2 at the top |
| `runs/` | table of runs and a record of each run that decided something |

## Building

The project needs the installed tools of an ASAP7 flow machine: `signoff`
(the project's sign-off), OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, gcc and make. The kit is read from
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, cases, bench, coverage and mutants, the own bench with its rules and failing copies, flow through placement, floorplan, scan shift and four-state checks with their failing copies, and `signoff run --early` |
| `make bench` | the bench with the divider and register-file rules bound in, on the runs of `design.json`, the nine runs of `STATUS.CORE_RESET_SEEN` and the `tall_stripes` stream |
| `make bench_netlist` | the nine runs of `STATUS.CORE_RESET_SEEN` on a netlist with the cell models (`NETLIST`, default the final netlist) |
| `make bench_assert_selftest` | the rules and the stripe checksums on broken copies, each of which must stop a run |
| `make longtest` | two frames of 16 stripes of 7,680 lines (`full_frame`), outside CI |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching |
| `make` | every stage to the final database, the timing repair round (`7_eco`) and the GDS |
| `make eco` | the timing repair round on the final database: clock sink slew, slew and load limits, setup with 10 ps and hold with 10 ps of margin, reroute, fill, extract |
| `make views` | hand-off views of the repaired database in `build/blois_mre/views`: GDS, LEF abstract, functional Liberty at SS and FF (one session a corner, each arc measured with the SDC derates, the FF model with the early delays), netlist with and without taps, fill and decap, SPEF at each corner, stand-alone SDC of each mode |
| `make views_commit` | copies the LEF and the two Liberty models into `views/`, which the sign-off's `rebuilt` check holds equal to the ones just built |
| `make units_image` | placed cells by unit on `3_place`: unit of each cell, centroids and spreads, and the picture of the specification (section 10.3) |
| `make census` | hold buffers by endpoint, clock leaves and stage, and clock arrivals by gate, SRAM and port registers, on the final database |
| `make views_compare`, `abstract_compare`, `models_compare` | every port of each model against the netlist and SPEF, and the abstract and every arc against release 1.1's (`views/1.1`), each with a `_fails` target that must fail on a broken copy |
| `make unit_power` | power by unit and supply current at TT and SS on the activity of a sign-off run (`SIGNOFF_RUN`, default `build/signoff/blois_mre`) |
| `make ir_map` | the static drop map of both rails from a sign-off run, `doc/images/blois_mre_ir.png` |
| `make signoff` | every stage and the views, then the sign-off beside the own checks: scan shift on the final netlist, four-state check on the RTL and on the final netlist with its failing copy, the nine STATUS runs on the final netlist, cell and SLVT figures, clock skew and insertion at SS, TT and FF (scripts/signoff.sh) |
| `signoff run signoff/blois_mre.toml` | the whole sign-off on the databases as they stand |

Every stage saves its database in `build/blois_mre/` and is redone when the
content of its inputs changes. `THREADS` (8) is fixed so that runs repeat.
