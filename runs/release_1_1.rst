Release 1.1
===========

Release 1.1 is commit ``3685337``: power recovery by a clock gate in every
SRAM wrapper (record "Power recovery"), with the same function cycle for
cycle. The testbench and the golden vectors are those of release 1.0.1.

Run release-3
-------------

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

Still open: register groups clocked without a load change (2.4 mW) are not
gated; the box queue's gate is open in 57.8% of the run for 2.4% of accesses;
the static drop with every macro clocked every cycle was not run at release
1.1; the DRC deck samples windows; LVS traces metal only; the SRAM views are
typical only, so power, IR drop and macro paths are estimates.

Release 1.0.1 (``9e3a0c0``) is rebuilt by the same command on a fresh clone
checked out at that commit.
