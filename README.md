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

Figures come from the runs named in the table, at commits up to the one that adds run top-ir1;
`runs/runs.csv` gives the commit of every run.

- **Signed off:** `level_slice` (whole runs slice-s4 and slice-s5, SIGNOFF PASS) and
  `dispatch_reorder` (whole runs dispatch-s2 and dispatch-s3, SIGNOFF PASS), both in the
  `func` and `shift` modes at the SS, TT and FF corners.
- **Not signed off:** the top `crop_engine`. Its whole run on the layout of
  commit `1a75a3a` passed placement, routing, grid, macros, clocks,
  electrical, bench, coverage, mutants and the timing audits, and left these
  open, each listed in `signoff/pending` with its figure and cause:
  - static IR drop against 1.5%: 9.65% in that run, 2.05% (VDD) after the
    denser top grid of run top-ir1, worst at `u_slice0` and `u_slice2`, whose
    M6 pin middle falls under a reserved M7 band;
  - setup at the slow corner, -9.3 ps on two endpoints (the fill grant to
    `fill_ready` across the die), fixed in the RTL at `b4b2c73`; the rebuilt
    top (top-ir1) misses by 2.4 ps at the flow's own extraction on the
    `res_tready` input path, and has not been signed off again;
  - 40 partition `scan_in` pins that the equivalence checks see wired through
    the inserted lockup latches and scan gates;
  - the reset crossing entry for shift mode, the DRC deck, the levels and
    goals checks, which are to be rerun.
- **Closed:** the full-size RTL, specification, reference and Murphi models,
  testbench (eleven runs, 100% line and branch coverage, every mutant bar
  met), constraints by mode, and the flow from synthesis through floorplan,
  power grid, scan, placement, clock trees, routing, GDS, views, flat timing
  and equivalence at every level, with every placement target met.
- **Open:** the top's sign-off items above. Since run top-ir1 the RTL ties the
  partitions' scan inputs low and keeps `res_tready` off the result entry's
  clock gate (`31a1e34`), and the top flow gates every partition's scan input
  and moves the west slice column 1.92 um east for the IR drop (`db7f932`).
  On that layout `make equiv-final` proves the top with no restored pins, the
  flow's extraction finds -3.2 ps (fill port register to the command stage),
  and flat timing finds the `res_tready` input path 0.52 ps short of its
  393 ps budget, so the CI target check of the port budgets still fails. No
  whole run has been made on these commits, the partitions' whole runs must be
  repeated on the RTL of `31a1e34`, and RTL freeze is not declared. A
  post-route ECO stage for the top, the revised floorplan's sign-off and a
  hand-off target that collects the views are still to come.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 49.0 cycles per box | 49.00 | testbench run workload |
| First result beat, idle engine | at most 236 cycles (16 to the first tile read) | 228 | testbench run workload |
| Slice cells at `CHANNELS` = 16 | about 62,000 (estimate) | 41,436 | synthesis at 1fe384a |
| Dispatch cells | about 35,000 (estimate) | 26,090 | synthesis at 1fe384a |
| Top logic cells | about 25,000 (estimate) | 17,894 | synthesis at b4b2c73 |
| Starting utilization | 63% slice, 62% dispatch | 63.22%, 61.96% | `make check-utilization` |
| Placed setup, slow corner | no worse than -36 ps | +22.4, +30.9, +44.5 ps | slice-p4-repair, dispatch floorplan record, top-p4 |
| SLVT share | at most 32% of cells | 13.2%, 12.1%, 7.6% | `make check-vt-share` on the routed netlists |
| Die | 2:1, long side east-west | 592.43 x 296.19 um | top-r8 |
| Channels between partitions | at most 12 um | 11.904 um | top-r8, `check_top_floorplan.py` |
| M7 reservation | a third of the tracks | 3,097 of 9,257 tracks blocked | top-r8 |
| Router violations | 0 | 0, 0, 0 | slice-r5, dispatch-r5, top-r8 |
| Routed setup / hold (flow's extraction) | 0 ps or better | slice +11.2 / +5.8, dispatch +14.7 / +6.3, top -2.4 / +3.5 (open) | slice-r5, dispatch-r5, top-ir1 |
| Sign-off setup / hold | 0 ps or better | slice +15.6 / +6.8, dispatch +20.4 / +6.6, top -9.3 ps (open) | slice-s5, dispatch-s3, top-s1 |
| Flat timing, register paths | 0 ps or better | setup 0.0 (lockup latches), hold +5.7 ps | `make flat-timing` on top-r8 |
| Static IR drop | 1.5% per level, 3% together | slice 0.81%, dispatch 0.66%, top 2.05% (open) | slice-s4, dispatch-s2, top-ir1 |
| Power at TT (estimate, typical SRAM model) | none | slice 137.5 mW, dispatch 77.5 mW, whole block 636.8 mW | slice-s4, dispatch-s2, top-ir1 |
| Equivalence, final netlist to RTL | proved | all three levels | `make equiv-final` |
| Sign-off | SIGNOFF PASS | slice PASS, dispatch PASS, top open | see Status |

## Building and testing

The test command is `make ci` (it is what `.ci/run` runs). It checks the
locked limits, runs the model tests and the testbench, its coverage and the
mutants through sign-off at every level, builds all three levels at full size from synthesis to GDS, proves each
final netlist equal to the RTL, and runs the flat timing, four-state, scan
shift, floorplan, target and early sign-off checks. It ends with a line
`N passed, N failed`.

| Command | What it does |
|---|---|
| `make` | Synthesis and layout of every level to GDS, from the committed files |
| `make ci` | The CI checks above, about 30 minutes on this machine |
| `make signoff` | Everything, then a whole `signoff` run on each level (partitions first) and the project's own checks |
| `make bench` | The eleven testbench runs in Verilator |
| `make model`, `make golden` | The Murphi models (outside CI) and the golden vectors of the reference model |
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
