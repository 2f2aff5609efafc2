Release 1.2 (not yet released)
==============================

Release 1.2 is to hold spare cells in the base layers of every level, the
register block's ``ID`` low byte from eight kept tie cells, and the first
change of function as a metal-only change order on both base revisions
(records "Spare cells" and "Metal revisions A1 and B1: the change order"),
with four revisions of the top on the same base masks:

- A and B: the function of release 1.1, ``ID`` 0x524F4931;
- A1 and B1: ``ILLEGAL_COUNT`` and ``FILL_ERROR_COUNT`` saturate at
  0xFFFFFFFF, ``ID`` reads 0x524F4932; 38 spare cells wired, no cell added,
  moved, resized or removed.

Its first release run failed on a fault of the make rules, fixed in
``21e0a5b``. Release 1.1 (``ab20a01``) is still the latest release.

Run release-5 (failed)
----------------------

On a fresh clone of ``0a2055e`` with an empty ``build/`` folder:

::

    make -j2 signoff SIGNOFF_FLAGS=--release

built every level, revision B's change order and the change order of A1 and
B1 from the committed files (about 17 minutes), and ran ``signoff`` with the
release bars, seven cores a run, two side by side. It ended with exit 2 after
12,901 s (215 min), before the own checks.

The GDS files are the same bytes as those of the release 1.2 build judged by
runs ``slice-s13``, ``dispatch-s11``, ``top-s7``, ``topb-s6``, ``topa1-s2``
and ``topb1-s2`` (SHA-256 ``e4943a20...`` slice, ``82dbf51e...`` dispatch,
``a288f963...`` A, ``a424c5f8...`` B, ``ac9ca814...`` A1, ``352d63ba...``
B1).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict (``--release``)
     - Setup / hold
     - Static drop
     - Power at TT, workload
     - Mutants, all / control
   * - ``level_slice``
     - SIGNOFF PASS, 29 checks
     - +19.8 / +4.2 ps (+20.9 / +5.9)
     - 0.60% (0.56%)
     - 97.43 mW (97.67)
     - 93.3% / 90%
   * - ``dispatch_reorder``
     - SIGNOFF PASS, 29 checks
     - +14.3 / +2.3 ps (+25.7 / +5.6)
     - 0.33% (0.39%)
     - 45.05 mW (44.86)
     - 100% / 100%
   * - ``crop_engine`` (A)
     - SIGNOFF PASS, 30 checks
     - 0.0 / +10.7 ps (+1.5 / +7.2)
     - 1.44% (1.36%)
     - 444.29 mW (444.60), goal 480
     - 100% / 100%
   * - ``crop_engine_revb`` (B)
     - SIGNOFF PASS, 31 checks
     - 0.0 / +10.7 ps (+1.5 / +7.3)
     - 1.21% (1.00%)
     - 444.35 mW (444.66), goal 480
     - 100% / 100%
   * - ``crop_engine_eco1`` (A1)
     - SIGNOFF FAIL: size, equiv, gatesim, record; 28 checks passed
     - 0.0 / +10.8 ps
     - 1.44%
     - 444.30 mW, goal 480
     - 100% / 100%
   * - ``crop_engine_revb_eco1`` (B1)
     - SIGNOFF FAIL: size, equiv, gatesim, record; 28 checks passed
     - 0.0 / +10.7 ps
     - 1.21%
     - 444.36 mW, goal 480
     - 100% / 100%

Figures in brackets are release 1.1's (run release-4). A top's setup figure
of 0.0 ps is at a scan lockup latch that borrows time, as on every build of
release 1.2; its flop-to-flop paths keep positive slack ("Flat timing").

Why A1 and B1 failed: their configurations name the patched RTL's synthesis
(``build/crop_engine_eco1/synth.v``) as ``files.synth``, and no rule of
``make signoff`` made it before their runs. On the working build it had been
made by ``make equiv-final-crop_engine_eco1`` earlier, so the fault showed
only on an empty ``build/``. The failed checks say so:

.. code-block:: text

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/crop_engine_eco1/synth.v
    ERROR equiv        0 of 1 items passed, 74 s
    ERROR gatesim      12 of 13 items passed, 1065 s
            error synth/build: files.synth: there is no file build/crop_engine_eco1/synth.v
    FAIL  record       15 of 16 items passed, 0 s
            fail measured: 1 recorded figures were not measured: synth_cells
    SIGNOFF FAIL crop_engine_eco1 (not signed off): 28 passed; failed: gatesim, size, equiv, record; not applicable: antenna, rebuilt

Every other check of A1 and B1 passed with the release bars, DRC, mutants,
frozen, goals and the planted fault among them. Since make stopped there, the
own checks of ``make signoff`` did not run in release-5.

``21e0a5b`` makes the two sign-off rules depend on that file.

After the fix, on the same clone (the fixed ``Makefile`` copied in, so not a
release run):

- ``make build/crop_engine_eco1/synth.v`` made the file (17,788 cells, as on
  the working build).
- ``signoff run signoff/crop_engine_eco1.toml --only size,equiv,gatesim`` and
  the same for ``crop_engine_revb_eco1`` (runs ``release-5a1``,
  ``release-5b1``): size 2 of 2, equiv 6 of 6 and gatesim 24 of 24 passed in
  both, SIGNOFF PARTIAL as ``--only`` gives. The record check was not run
  again, since it needs every figure of a whole run.
- The own checks of ``make signoff`` for revision A and the levels (``make
  -j2 scan-shift four-state flat-timing check-targets``) passed: scan shift
  through every chain, four-state, flat timing and the port budgets (result
  inputs +7.90 ps, fill inputs +12.97 ps at SS), the targets.
- Revision B's own checks (floorplan, change count, equivalence, scan shift,
  flat timing, port budgets: result inputs +9.24 ps, fill inputs +13.48 ps at
  SS, IR split 1.81% together) passed in one make call. A second copy of the
  same make call, started by mistake into the same folders at the same time,
  failed its flat timing ("shift FF: totals.txt is missing"), since each call
  empties the other's corner folders; that failure is of the duplicate call,
  not of the design.
- The own checks of A1 and B1 (``ECO1_SIGNOFF_CHECKS``: flat timing, scan
  shift, port budgets, IR split, change counts, equivalence, saturation) were
  not run again on this clone: the call was given a wrong target list and
  only printed make's usage. They passed on the working build (record "Metal
  revisions A1 and B1").

A weakness seen on the way: ``flat-timing-revb`` and
``check-port-budgets-revb`` both empty and write
``build/flat_timing_revb/crop_engine_func_*``, and so do their revision A
counterparts, so under ``make -j2`` one may read a folder that the other is
rewriting. No run has failed from it so far; it is listed as open.

Still open
----------

- Release 1.2's release run: ``make -j2 signoff SIGNOFF_FLAGS=--release`` on
  a fresh clone of a commit at or after ``21e0a5b``, with ``build/`` empty;
  about four hours on this machine (release-5 took 215 minutes up to the
  sign-off of A1 and B1), most of it in the DRC windows of the four tops.
- The corner folders that the flat timing and port budget targets both write
  (above).
- The spares exceed the plan's "about 1.5%" of each level's cells by count:
  2.09% (slice), 2.66% (dispatch) and 9.67% (top, with its field); by area
  1.55%, 1.65% and 5.37%.
- The settings and status copies (about 0.6 mW) and the slices' small
  register groups are clocked without a load change and not gated.
- The static drop with every macro clocked every cycle and the power of runs
  other than the workload were not measured.
- Outside the design: the DRC deck samples windows (360 of each top's 1,800,
  "DRC draws"); LVS traces metal to the cells' pins, since ASAP7 has no device
  extraction here; the SRAM views are typical only, so power, IR drop and
  macro paths are estimates.
