# Blois-MRE

Blois-MRE is the chroma moire removal engine of a cinema camera processor. It
corrects Bayer raw video in vertical stripes 512 pixels wide at two pixels per
cycle, estimates in every 8 x 5 window how the red and blue color differences
follow a green carrier, and subtracts that alias from the red and blue samples,
weighted by a per-pixel strength and by the tile strength of the previous
frame. This repository takes it from SystemVerilog to an ASAP7 hard macro,
`blois_mre`, at 850 MHz with eight single-port SRAMs on a fixed outline.

![Final block, run 7](doc/images/blois_mre_final.png)

The picture shows the final block of run 7 (166.32 x 118.80 um core): six
line-buffer SRAMs along the north edge and the two tile-map SRAMs on the south
edge in grey, logic in blue, flip-flops and clock gates in green, hold cells
in orange, clock buffers in red and the spare-gate groups in black, with fill
and taps left out. It was drawn by `flow/lib/layout_image.py` from
`build/blois_mre/6_final.def`.

**Status: SIGNOFF PASS on the first outline (run 7, flow of commit d54fd14).**
The whole `signoff run signoff/blois_mre.toml` passed 28 checks in both modes
at SS, TT and FF. The outline proposed for RTL freeze, 169.722 x 121.23 um,
is derived in the specification (section 10.1) from the cell area that this
run measured; its run is not yet landed. The project's own clock report fails
the 30 ps skew of the timing budget (100.5 ps at SS).

## Targets and results

The table gives each target of the specification against the latest
measurement, with the run and commit that made it (runs/index.rst). Sign-off
figures come from `build/signoff/run7c` of run 7.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1,176 ps, WNS >= 0 | +11.3 ps func, +315.2 ps shift (sign-off) | run 7, d54fd14 |
| hold at FF, 8 ps uncertainty | >= 0 | +8.1 ps in both modes (sign-off) | run 7, d54fd14 |
| throughput | 2,000 px per kcycle | 2,000 | bench workload, sign-off run 7 |
| placed cells | about 51,000 | 55,743 without taps and SRAMs: 50,729 at placement with 432 spare cells, then the clock tree and 3,376 hold cells | run 7, d54fd14 |
| register file depth | 12 to 24 | 12, the depth nearest 51,000 placed cells | run 1, 33a31bd |
| utilization on the fixed outline | 56% | 58.27% routed on the first outline | run 7, d54fd14 |
| outline width / height | 1.4 | proposed for freeze: 169.722 x 121.23 um core (W/H 1.400, 55.9%); run 7 used 166.32 x 118.80 um | specification 10.1 |
| SLVT share | at most 28% of cells | 0.29% | run 7, d54fd14 |
| signal layers | M1 to M7 | M7 top (sign-off routing) | run 7, d54fd14 |
| router violations | 0 | 0 (sign-off routing) | run 7, d54fd14 |
| DRC | no class beyond a stock block's | 0 judged; the deck ran on 45 of 221 windows | run 7, d54fd14 |
| static IR drop per rail | at most 3% | 2.34% (16.4 mV), fed over the M9 pins; estimate, SRAM power from the specification | run 7, d54fd14 |
| clock skew | 30 ps (timing budget) | 70 ps at SS (sign-off), 100.5 ps with the SRAMs (own report): **missed** | run 7, d54fd14 |
| scan chains | 16, each in one domain | 16 chains, 7,104 flip-flops, each flushed on the final netlist | run 7, d54fd14 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 7, d54fd14 |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` the SRAM simulation models |
| `model/` | bit-exact C model and the case generator |
| `tests/cases/` | scenarios and the cases generated from them by `make -C model cases` |
| `tests/model/` | checks of the model on hand-worked values |
| `tb/` | self-checking testbench, twelve runs |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | the Tcl flow on OpenROAD and Yosys, one file per stage |
| `scripts/` | the floorplan, scan, four-state, figure and clock checks, CI and sign-off steps |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building

The project needs the installed tools of an ASAP7 flow machine: `signoff`
(the project's sign-off), OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, gcc and make. The kit is read from
`$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, cases, bench, coverage and mutants, flow through placement, floorplan, scan shift and four-state checks with their failing copies, and `signoff run --early` |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and chain stitching |
| `make` | every stage to the final database and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | every stage, the views, then `signoff run signoff/blois_mre.toml` beside the own checks: scan shift on the final netlist, four-state check, cell and SLVT figures, clock skew and insertion at SS, TT and FF (scripts/signoff.sh) |
| `signoff run signoff/blois_mre.toml` | the whole sign-off on the databases as they stand |

Every stage saves its database in `build/blois_mre/` and is redone when the
content of its inputs changes. `THREADS` (8) is fixed so that runs repeat.
