Release 1.0.1
=============

Release 1.0.1 is commit ``9e3a0c0``. It changes no layout, no logic and no
limit of release 1.0 (``adfb717``): the layouts are those of revision A as of
``f7c97fc`` and of revision B as of ``9eb80be``, and the RTL's logic is that of
``31a1e34``. The commits after ``9e3a0c0`` change records and documents only.

What changed since release 1.0
------------------------------

- The testbench's ``core_reset`` runs all sixteen one-cycle ``rst_n`` pulses,
  with assertions on and no plusarg narrowing it, each followed by a tile, a
  box and a register read in the first cycle after the reset (``99f6db9``).
  The slice's latency assertion already allowed for a reset (since
  ``1fe384a``); a cycle trace and a scratch build with a late first read show
  both ("Verification", Core resets and the slice's latency assertion).
- The sample generator asserts that its bin column holds except after the
  last sample of a bin (``645d53a``), the invariant behind the top's seed-2
  survivor, which is an equivalent mutant ("Verification", the survivors'
  table and the paragraphs after it).
- Revision B's ``[frozen]`` keep list has ``base_layers`` (``dac880e``):
  revision B is a metal-only change. Two more DRC draws on revision B found
  no violation ("DRC draws").
- Documents: the design review's inputs stated without attributing the
  review to anyone, one figure for the top's cells (18,166 standard cells),
  and a short README.

The RTL files changed only in an assertion. Synthesis of every level at
``9e3a0c0`` gave netlists identical byte for byte to the signed ones
(``synth.v`` MD5 ``ecbbe2045208...`` slice, ``133032c70c9c...`` dispatch,
``9f92dc805459...`` top), so no layout was redone. Before the release run,
``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants,gatesim
-j 4`` at ``9e3a0c0`` passed at every level (``build/extra/func_LEVEL``):
coverage 100% of lines and branches, gate simulation 24 of 24 runs, mutants
93.3% / 90% (slice), 100% / 100% (dispatch and top).

Run release-2
-------------

On a fresh clone of ``9e3a0c0`` with an empty ``build/`` folder:

::

    make -j2 signoff SIGNOFF_FLAGS=--release

built every level and revision B's change order from the committed files and
ran a whole ``signoff`` run with the release bars on all four configurations
(``SIGNOFF_JOBS`` = 6 cores each), then every own check of both revisions.
It ended with exit 0 after 5,216 s (87 min; release-1 took 82 min on the same
machine). The GDS files are the same bytes as those of release 1.0's build
(SHA-256 ``77925bd4...`` slice, ``61c42838...`` dispatch, ``f7eaa330...`` top
A, ``7f420276...`` top B).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--release``)
     - Wall time
     - Setup / hold
     - Static drop
     - Power
     - Mutants, all / control
   * - ``level_slice``
     - SIGNOFF PASS, 29 checks
     - 19 min 34 s
     - +15.6 / +6.8 ps
     - 0.81%
     - 137.54 mW
     - 93.3% / 90%
   * - ``dispatch_reorder``
     - SIGNOFF PASS, 29 checks
     - 23 min 12 s
     - +20.4 / +6.6 ps
     - 0.66%
     - 77.53 mW
     - 100% / 100%
   * - ``crop_engine`` (revision A)
     - SIGNOFF PASS, 30 checks
     - 41 min 20 s
     - +4.1 / +8.1 ps
     - 1.44%
     - 636.85 mW
     - 100% / 100%
   * - ``crop_engine_revb`` (revision B)
     - SIGNOFF PASS, 31 checks
     - 41 min 42 s
     - +2.3 / +8.2 ps
     - 1.41%
     - 636.91 mW
     - 100% / 100%

Wall times run from the first file in each output folder to its report. Every
slack, drop, power, coverage and mutant figure equals release-1's, as it
should with the same netlists and layouts; none moved. The ``record`` check
compared the figures with ``runs/signoff.csv`` and passed in every run, and
``goals`` passed. Revision B's ``frozen`` check kept ports, netlist, clock
tree, placement, base layers and outline with 0 changes (0 cells added,
removed, resized or moved; 313 nets routed again). The own checks all passed:
scan shift through every chain of every level and of revision B, the
four-state reset runs, flat timing of both revisions, utilization, SLVT share,
floorplans, the IR split of both revisions (2.25% and 2.22% of 3%), the port
budgets of both revisions, revision B's change count and its equivalence proof
(EQUIVALENT).

Closed and open
---------------

Closed in this release: the reset runs narrowed for an assertion (all pulses
now run), the survivor without a reason (an equivalent mutant, with an
assertion on its invariant), revision B's DRC draws and its metal-only
statement, and the review and README documents.

Open at release, each for a reason outside the design:

- The DRC deck judges a sample of windows in each run: three draws cover
  118 of 300, 88 of 208 and 690 of 1,800 windows (690 for revision B too);
  the rest of each die is checked only by the router's rule check.
- LVS traces metal to the cells' pins, since ASAP7 has no device extraction
  here.
- The SRAM views are typical only, so power, IR drop and the paths through a
  macro are estimates.
