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

**Release 1.1** is commit `ab20a01` (RTL `8a9441f`): `make -j2 signoff
SIGNOFF_FLAGS=--release` on a fresh clone of it, with `build/` empty, gave
SIGNOFF PASS for both partitions and both revisions of the top, with every
own check passing (run release-4, record "Release 1.1" in `runs/`, 94 min).
Each SRAM macro is clocked through a clock gate in its wrapper, whose enable
opens it only in cycles in which the macro may be accessed, and the box
queue's list state has a gate of its own. The whole block draws 444.60 mW at
TT on the workload (revision B 444.66 mW) against 636.85 mW in release 1.0.1
and the goal of 480 mW, with the same function cycle for cycle (records
"Power breakdown of release 1.0.1" and "Power recovery"). Later commits
change records and documents only. An earlier build of release 1.1, commit
`3685337` (run release-3, 456.06 mW), gated the macros with looser enables.

**Release 1.0.1** is commit `9e3a0c0` (run release-2, record "Release 1.0.1"):
`git checkout 9e3a0c0` in a fresh clone, with `build/` empty, and `make -j2
signoff` rebuilds and judges it.

- **Closed:** both revisions of the top (A: result stream on the east edge;
  B: on the north edge, a metal-only change order rebuilt on release 1.1's
  revision A) and both partitions give SIGNOFF PASS; the power goal of
  480 mW is met in both revisions; hand-off views of both revisions
  (`make handoff`, "Integration").
- **Open:** the settings and status copies (about 0.6 mW) and the slices'
  small register groups (0.12 mW a slice) are clocked without a load change
  and not gated; the dispatch partition's macros lead its registers by 33 to
  35 ps at the slow corner, short of the 50 ps target; the IR drop with every
  macro clocked every cycle and the power of runs other than the workload
  were not measured at release 1.1.
  For reasons outside the design: the DRC deck samples windows ("DRC
  draws"); LVS traces metal to the cells' pins (ASAP7 has no device
  extraction); the SRAM views are typical only, so power, IR drop and macro
  paths are estimates.

Figures below come from the runs named in the table; `runs/runs.csv` gives
each run's commit.

## Targets and results

Where a figure is the same for both revisions of the top, one value is given.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 49.0 cycles per box | 49.00 | testbench run workload |
| First result beat, idle engine | at most 236 cycles (16 to the first tile read) | 228, exactly, for every box that meets no contention | testbench runs workload and binding |
| Slice cells at `CHANNELS` = 16 | about 62,000 (estimate) | 41,203 standard cells | `synth_cells` of slice-s11 (synthesis at 8a9441f; its report adds the 16 SRAM macros) |
| Dispatch cells | about 35,000 (estimate) | 26,042 standard cells | `synth_cells` of dispatch-s9 (synthesis at 8a9441f; its report adds the 11 SRAM macros) |
| Top logic cells | about 25,000 (estimate) | 18,166 standard cells | `synth_cells` of top-s2 (synthesis at 31a1e34; its report adds the five partition instances) |
| Starting utilization | 63% slice, 62% dispatch | 63.04%, 62.04% | `make check-utilization` on slice-r7, dispatch-r7 |
| Placed setup, slow corner | no worse than -36 ps | slice +23.4, dispatch +44.1, top +44.7 ps | place stage of slice-r5, dispatch-r5, top-r9 (release 1.0.1; not measured again for release 1.1) |
| SLVT share | at most 32% of cells | slice 15.4%, dispatch 5.7%, top 8.1% | `make check-vt-share` on slice-r7, dispatch-r7, top-r12 |
| Die | 2:1, long side east-west; at most 175,460 um2 (goal) | 592.33 x 296.19 um (175,441 um2), both revisions: the width follows the partitions and channels, the height is the row nearest half of it (ratio 1.9998) | top-r12, top-s5, topb-s5 |
| Partition outlines | at most 29,360 and 18,595 um2 (goals) | 29,356 and 18,577 um2 | slice-s11, dispatch-s9 |
| Channels between partitions | at most 12 um | 9.984 um between the slice columns, 11.904 um beside the dispatch partition | top-r12, `check_top_floorplan.py` |
| Result stream pins | A: east edge, north end; B: east half of the north edge | A: 267.66 to 294.67 um on the east edge; B: 571.79 to 588.59 um on the north edge | top-r9, topb-r3, `make check-floorplans`, `make check-floorplan-crop_engine_revb` |
| M7 reservation | a third of the tracks | 3,095 of 9,255 tracks blocked, left open in the abstract | top-r12, `make check-floorplans` |
| Router violations | 0 | 0 at every level and in both revisions | slice-r7, dispatch-r7, top-r12, topb-r4 |
| Routed setup / hold (flow's extraction) | 0 ps or better | slice +18.0 / +7.1, dispatch +16.5 / +4.2, top A +9.4 / +10.1, top B +8.3 / +10.1 | slice-r7, dispatch-r7, top-r12, topb-r4 |
| Sign-off setup / hold | 0 ps or better | slice +20.9 / +5.9, dispatch +25.7 / +5.6, top A +1.5 / +7.2, top B +1.5 / +7.3 | slice-s11, dispatch-s9, top-s5, topb-s5 |
| Port budgets, top alone, slow corner | A: 285 ps (the specification), B: fill 357 ps and result 393 ps; both constrained at 357 and 393 ps | result inputs A +9.07, B +6.39 ps; fill inputs A +7.41, B +7.42 ps | `make check-port-budgets`, `make check-port-budgets-revb` on top-r12 |
| Flat timing, all paths | 0 ps or better | setup +14.26 ps (SS; revision B +12.50), hold +6.78 ps (FF) | `make flat-timing`, `make flat-timing-revb` on top-r12 |
| Static IR drop | 1.5% per level, 3% together | slice 0.56%, dispatch 0.39%; top A 1.36% (1.92% together), top B 1.00% (1.56% together) | slice-s11, dispatch-s9, top-s5, topb-s5, `make check-ir-split`, `make check-ir-split-revb` |
| Power at TT on the workload (estimate, typical SRAM model) | whole block at most 480 mW (goal, release 1.1) | release 1.1: slice 97.67 mW, dispatch 44.86 mW, whole block 444.60 mW (B 444.66 mW); first build of 1.1 (3685337): 97.67, 56.29 and 456.06 mW; release 1.0.1: 137.54, 77.53 and 636.85 mW | slice-s11, dispatch-s9, top-s5, topb-s5; release-3; release-2 |
| Change order (B) | at most 2% of the top and dispatch cells added or moved; clock tree frozen; slices untouched | 0 added, moved, resized or removed; 714 top clock cells the same; `base_layers` unchanged | `make check-revb-changes`, topb-s5 (`frozen`) |
| Equivalence, final netlist to RTL | proved | all three levels and revision B | `make equiv-final`, `make equiv-final-crop_engine_revb` |
| Mutants caught, default draw | the limits' bars | slice 93%, dispatch 100%, top 100% | slice-s11, dispatch-s9, top-s5; draws at seeds 2 and 3 in "Verification" |
| Sign-off | SIGNOFF PASS | PASS at every level and for revision B | slice-s11, dispatch-s9, top-s5, topb-s5, release-4 (first build of 1.1: release-3; release 1.0.1: release-2) |

## Building and testing

The test command is `make ci` (it is what `.ci/run` runs). It checks the
locked limits, runs the model tests and the testbench, its coverage and the
mutants through sign-off at every level, builds all three levels at full size
from synthesis to GDS and revision B by its change order, proves each final
netlist (revision B's too) equal to the RTL, runs the flat timing, four-state,
scan shift, floorplan, target and early sign-off checks, and collects the
hand-off views of both revisions. Revision B's flat timing, scan shift, port
budgets and IR split run in `make signoff`. It ends with a line
`N passed, N failed`.

| Command | What it does |
|---|---|
| `make` | Synthesis and layout of every level to GDS, from the committed files |
| `make ci` | The CI checks above, about 30 minutes on this machine |
| `make -j2 signoff` | Everything, then a whole `signoff` run on each level and on revision B (partitions first, pinned at `SIGNOFF_JOBS` = 6 cores each) and the project's own checks for both revisions; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make bench` | The twelve testbench runs in Verilator |
| `make model`, `make golden` | The Murphi models (outside CI) and the golden vectors of the reference model |
| `make handoff` | The hand-off views of both revisions under `build/handoff/revision_a` and `build/handoff/revision_b` |
| `make layout-crop_engine_revb` | Revision B: the change order on revision A's routed top, its GDS, timing, picture, floorplan check and change count |
| `make LEVEL-TARGET` | Single steps: `synth-LEVEL`, `layout-LEVEL`, `equiv-final-LEVEL`, `early-LEVEL`, `four-state-LEVEL`, `scan-shift-LEVEL`, `check-floorplan-LEVEL`, `flat-timing`, `check-targets`; for revision B `equiv-final-crop_engine_revb`, `scan-shift-crop_engine_revb`, `check-floorplan-crop_engine_revb`, `check-revb-changes`, `flat-timing-revb`, `check-port-budgets-revb`, `check-ir-split-revb` |

`build/` holds every result and is never committed; a link to a cache folder
works too. Results and short report excerpts that decided something are kept
in `runs/` (the table `runs/runs.csv`, a record for each run, and pictures).

## Tools needed

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS
is signed off. Synthesis, the router, the simulator and the equivalence
checker are named, with their versions and steps, in the tools' own notes in
`tools/`; the open tools and the ASAP7 platform that the build reads are
listed in "Implementation". The documents are in `doc/`.
