# Hihi-ROI crop engine

The crop engine takes region boxes from a camera SoC's object detector, assigns
each box to one of four pyramid levels by its area, and crops a 7 x 7-bin,
16-channel INT8 feature patch for it by bilinear interpolation from a resident
32 x 32 tile of that level. Results leave in arrival order on a 128-bit
AXI4-Stream port. The block is built on ASAP7 at 1.40 GHz as a two-level
hierarchy: the top `crop_engine` holds four hardened copies of `level_slice`
(16 SRAM macros each) and one hardened `dispatch_reorder` partition (11 SRAM
macros), 75 macros in all.

<img src="runs/crop_engine_route.png" width="480" alt="Routed top level: four slices about the spine, the dispatch strip at the east edge">

## Status

Figures come from the runs named in the table; `runs/runs.csv` gives the
commit of every run. The current layouts are those of commit `f7c97fc`, on the
RTL of `31a1e34`.

- **Signed off, every level:** `level_slice` (whole run slice-s6),
  `dispatch_reorder` (dispatch-s4) and the top `crop_engine` (top-s2), each
  SIGNOFF PASS in the `func` and `shift` modes at the SS, TT and FF corners,
  with `signoff/pending` empty.
- **RTL freeze:** declared at commit `31a1e34`. From here on an RTL change
  needs a reason from a report, a review or a failing test, written in its
  commit.
- **Closed:** the full-size RTL, specification, reference and Murphi models,
  testbench (eleven runs, 100% line and branch coverage at every level, every
  mutant bar met), constraints by mode, and the flow from synthesis through
  floorplan, power grid, scan, placement, clock trees, routing, the top's
  post-route ECO stage, GDS, views, flat timing and equivalence at every
  level, with every placement target met, the port budgets of the revised
  floorplan (fill 357 ps, result stream 393 ps) met on this layout, the IR
  split (2.25% of 3%) and the top's eight scan chains shifted through the
  partitions' netlists.
- **Hand-off:** `make handoff` collects the GDS, DEF, abstract LEF, Liberty
  views at three corners, routed netlists, parasitics and constraints under
  `build/handoff` with their checksums (see "Integration", Hand-off views).
- **Open:** the revised floorplan and its change order (pins and wires only)
  are not built. The DRC deck judges a sample
  of windows, and LVS traces metal to the cells' pins (ASAP7 has no device
  extraction); the SRAM views are typical only, so power, IR drop and macro
  paths are estimates.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 49.0 cycles per box | 49.00 | testbench run workload |
| First result beat, idle engine | at most 236 cycles (16 to the first tile read) | 228 | testbench run workload |
| Slice cells at `CHANNELS` = 16 | about 62,000 (estimate) | 41,436 | synthesis at 1fe384a |
| Dispatch cells | about 35,000 (estimate) | 26,090 | synthesis at 1fe384a |
| Top logic cells | about 25,000 (estimate) | 18,171 | synthesis at 31a1e34 |
| Starting utilization | 63% slice, 62% dispatch | 63.22%, 61.96% | `make check-utilization` |
| Placed setup, slow corner | no worse than -36 ps | +22.4, +30.9, +44.5 ps | slice-p4-repair, dispatch floorplan record, top-p4 |
| SLVT share | at most 32% of cells | 13.2%, 7.1%, 8.1% | `make check-vt-share` on the routed netlists of f7c97fc |
| Die | 2:1, long side east-west | 592.38 x 296.19 um (175,457 um2) | top-r9 |
| Channels between partitions | at most 12 um | 9.984 um between the slice columns, 11.904 um beside the dispatch partition | top-r9, `check_top_floorplan.py` |
| M7 reservation | a third of the tracks | 3,096 of 9,256 tracks blocked | top-r9 |
| Router violations | 0 | 0, 0, 0 | slice-r5, dispatch-r5, top-r9 |
| Routed setup / hold (flow's extraction) | 0 ps or better | slice +11.2 / +5.8, dispatch +14.7 / +6.3, top +1.1 / +10.4 | slice-r5, dispatch-r5, top-r9 |
| Sign-off setup / hold | 0 ps or better | slice +15.6 / +6.8, dispatch +20.4 / +6.6, top +4.1 / +8.1 | slice-s6, dispatch-s4, top-s2 |
| Flat timing, register paths | 0 ps or better | setup +2.4 ps (a lockup latch), hold +5.7 ps | `make flat-timing` on top-r9 |
| Static IR drop | 1.5% per level, 3% together | slice 0.81%, dispatch 0.66%, top 1.44%; 2.25% together | slice-s6, dispatch-s4, top-s2, `make check-ir-split` |
| Power at TT (estimate, typical SRAM model) | none | slice 137.5 mW, dispatch 77.5 mW, whole block 636.9 mW | slice-s6, dispatch-s4, top-s2 |
| Equivalence, final netlist to RTL | proved | all three levels | `make equiv-final` |
| Sign-off | SIGNOFF PASS | PASS at every level | slice-s6, dispatch-s4, top-s2 |

## Building and testing

The test command is `make ci` (it is what `.ci/run` runs). It checks the
locked limits, runs the model tests and the testbench, its coverage and the
mutants through sign-off at every level, builds all three levels at full size
from synthesis to GDS, proves each final netlist equal to the RTL, and runs the flat timing, four-state, scan
shift, floorplan, target and early sign-off checks, and collects the hand-off
views. It ends with a line
`N passed, N failed`.

| Command | What it does |
|---|---|
| `make` | Synthesis and layout of every level to GDS, from the committed files |
| `make ci` | The CI checks above, about 30 minutes on this machine |
| `make signoff` | Everything, then a whole `signoff` run on each level (partitions first) and the project's own checks |
| `make bench` | The eleven testbench runs in Verilator |
| `make model`, `make golden` | The Murphi models (outside CI) and the golden vectors of the reference model |
| `make handoff` | The hand-off views of the first revision under `build/handoff` |
| `make LEVEL-TARGET` | Single steps: `synth-LEVEL`, `layout-LEVEL`, `equiv-final-LEVEL`, `early-LEVEL`, `four-state-LEVEL`, `scan-shift-LEVEL`, `check-floorplan-LEVEL`, `flat-timing`, `check-targets` |

`build/` holds every result and is never committed; a link to a cache folder
works too. Results and short report excerpts that decided something are kept
in `runs/` (the table `runs/runs.csv`, a record for each run, and pictures).

## Tools needed

- The machine's `signoff` command, which is the project's sign-off. Only
  SIGNOFF PASS is signed off.
- Synthesis, the router, the four-state simulator and the equivalence checker
  named in `tools/README.rst`, which also gives their versions and which tool
  runs each step. Everything that names them lives in `tools/`.
- OpenROAD (pictures, flat timing reads), KLayout (GDS), Verilator (testbench),
  Yosys (cell models for the scan and reset simulations), Python 3.11 with
  pytest and numpy, and Debian's `rumur` for `make model`.
- The ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, read in place.

## Documents

- `doc/specification.rst`: the design, its units, clocking, floorplan, budgets
  and their derivation.
- `doc/interface.rst`: ports, registers, formats, arithmetic, ordering and
  resets, as the testbench and the reference model read them.
- `doc/design_review.rst`: the review findings with their tests and status.
- `doc/verification.rst`: reference model, model checking, testbench, scan and
  reset simulations.
- `doc/implementation.rst`: the flow, constraints, floorplans, clock trees and
  checks.
- `doc/integration.rst`: notes for chip integration.
