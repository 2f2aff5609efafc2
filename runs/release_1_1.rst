Release 1.1
===========

Release 1.1 is commit ``ab20a01`` (RTL ``8a9441f``): power recovery by a
clock gate in every SRAM wrapper, opened only in cycles in which its macro
may be accessed, and a gate on the box queue's list state (record "Power
recovery"), with the same function cycle for cycle. The testbench and the
golden vectors are those of release 1.0.1.

Run release-4
-------------

On a fresh clone of ``ab20a01`` with an empty ``build/`` folder:

::

    make -j2 signoff SIGNOFF_FLAGS=--release

built every level and revision B's change order from the committed files, ran
a whole ``signoff`` run with the release bars on all four configurations
(``SIGNOFF_JOBS`` = 6 cores each) and every own check of both revisions, and
ended with exit 0 after 5,624 s (94 min). The GDS files are the same bytes as
those judged by runs ``slice-s11``, ``dispatch-s9``, ``top-s5`` and
``topb-s5`` (SHA-256 ``673bad60...`` slice, ``61a35862...`` dispatch,
``4dbd1611...`` top A, ``1c14d418...`` top B).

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
     - +20.9 / +5.9 ps
     - 0.56%
     - 97.67 mW (137.54)
     - 93.3% / 90%
   * - ``dispatch_reorder``
     - SIGNOFF PASS, 29 checks
     - +25.7 / +5.6 ps
     - 0.39%
     - 44.86 mW (77.53)
     - 100% / 100%
   * - ``crop_engine`` (revision A)
     - SIGNOFF PASS, 30 checks
     - +1.5 / +7.2 ps
     - 1.36%
     - 444.60 mW (636.85), goal 480
     - 100% / 100%
   * - ``crop_engine_revb``
     - SIGNOFF PASS, 31 checks
     - +1.5 / +7.3 ps
     - 1.00%
     - 444.66 mW (636.91), goal 480
     - 100% / 100%

Figures in brackets are release 1.0.1's (run release-2). The own checks that
the run made all passed: scan shift through every chain at every level and of
revision B, four-state, flat timing (setup +14.26 ps at SS, revision B
+12.50; hold +6.78 ps at FF) and port budgets of both revisions, the
floorplan, utilization, SLVT and IR split checks (1.92% and 1.56% together),
revision B's change count and equivalence of its netlist.

Still open: the settings and status copies (about 0.6 mW) and the slices'
small register groups are clocked without a load change and not gated; the
dispatch partition's macros lead its registers by 33 to 35 ps at the slow
corner against the 50 ps target; the static drop with every macro clocked
every cycle and the power of runs other than the workload were not measured;
the DRC deck samples windows; LVS traces metal only; the SRAM views are
typical only, so power, IR drop and macro paths are estimates.

First build of release 1.1
--------------------------

Commit ``3685337`` was the first build of release 1.1, with looser registered
gate enables in the dispatch partition (the reorder bank's ``word_valid |
ready | reading``, the box queue's any ready head). Run release-3 below judged
it; release 1.1 replaces it.

Run release-3
~~~~~~~~~~~~~

On a fresh clone of ``3685337`` with an empty ``build/`` folder:

::

    make -j2 signoff SIGNOFF_FLAGS=--release

built every level and revision B's change order from the committed files, ran
a whole ``signoff`` run with the release bars on all four configurations
(``SIGNOFF_JOBS`` = 6 cores each) and every own check of both revisions, and
ended with exit 0 after 4,465 s (74 min). The GDS files are the same bytes as
those judged by runs ``slice-s9``, ``dispatch-s7``, ``top-s4`` and
``topb-s4`` (SHA-256 ``673bad60...`` slice, ``5e2e15c2...`` dispatch,
``36ac9d2b...`` top A, ``f84d64d8...`` top B).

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
     - +20.9 / +5.9 ps
     - 0.56%
     - 97.67 mW (137.54)
     - 93.3% / 90%
   * - ``dispatch_reorder``
     - SIGNOFF PASS, 29 checks
     - +29.8 / +6.9 ps
     - 0.45%
     - 56.29 mW (77.53)
     - 100% / 100%
   * - ``crop_engine`` (revision A)
     - SIGNOFF PASS, 30 checks
     - +3.4 / +8.6 ps
     - 1.30%
     - 456.06 mW (636.85), goal 480
     - 100% / 100%
   * - ``crop_engine_revb``
     - SIGNOFF PASS, 31 checks
     - +3.3 / +8.6 ps
     - 1.00%
     - 456.12 mW (636.91), goal 480
     - 100% / 100%

Figures in brackets are release 1.0.1's (run release-2). The own checks that
the run made all passed: scan shift through every chain at every level and of
revision B, four-state, flat timing and port budgets of both revisions, the
floorplan, utilization, SLVT and IR split checks, revision B's change count
and equivalence of its netlist.

Release 1.0.1
-------------

Release 1.0.1 (``9e3a0c0``) is rebuilt by the same command on a fresh clone
checked out at that commit.
