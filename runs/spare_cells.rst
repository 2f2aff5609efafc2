Spare cells
===========

The base layers of release 1.2 carry spare cells at every level, with the
function of release 1.1 unchanged ("Implementation", "Spare cells"). This
record gives the spares of each level, the register distances, the timing
before and after, the causes found on the way, and what was not run.

Runs
----

- Before: release 1.1 (``ab20a01``), layouts ``slice-r7``, ``dispatch-r7``,
  ``top-r12`` and ``topb-r4``.
- ``slice-r8`` and ``dispatch-r8``: the first build with spares, covering the
  registers of the first placement alone. ``top-r13`` on their views failed
  the spare check (below).
- ``top-p5`` and ``top-p6``: trials of the top's placement with the field,
  without and with the lock on the counters (below). These, ``slice-r8``,
  ``dispatch-r8``, ``top-r13`` and the clock trials ran on the working tree
  over ``6d8659d``, before the flow was committed.
- ``top-c3`` to ``top-c6``: trials of the top's clock tree on one placement
  with different partition views (below).
- ``slice-r9``, ``dispatch-r9``, ``top-r14`` and ``topb-r5``: the build of
  the flow with the second cover and the partitions' clock root beside the
  pin, on release 1.1's top RTL and with the field's first mix (four NAND4
  and two NOR3 a group).
- ``slice-s12``, ``dispatch-s10`` and ``top-s6``: sign-off's ``slack`` check
  alone (``--only slack``) on those layouts.
- The release 1.2 base, at ``f067513``: the partitions again (the same
  layouts as ``slice-r9`` and ``dispatch-r9``, figure for figure), and
  ``top-r15`` and ``topb-r6``, the top with the eight tie cells of ``ID``'s
  low byte and the field led by NOR3 gates (six NOR3 a group), which the
  mapping of the saturating counters needs, since the count flops give only
  QN. Their sign-off runs, ``slice-s13``, ``dispatch-s11``, ``top-s7`` and
  ``topb-s6``, are whole runs. The tables give these unless a row says
  otherwise.

Spares by level
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells (spare flops)
     - Area
     - Share by count, by area
     - Farthest register, placed and routed
   * - ``level_slice``
     - 41
     - 861 (82)
     - 108.2 um2
     - 2.09%, 1.55%
     - 25.1 um, 25.1 um
   * - ``dispatch_reorder``
     - 33
     - 693 (66)
     - 87.1 um2
     - 2.66%, 1.65%
     - 21.7 um, 21.7 um
   * - ``crop_engine``
     - 73 and 6 field groups
     - 1,725 (158)
     - 217.1 um2
     - 9.67%, 5.37%
     - 26.5 um, 26.5 um (revision B the same)

The whole block holds 552 spare flops, the slice's four times. After
legalization every group's centre lies within 1.27 um of its site. In
``top-r15`` the four counter groups' centres stand at x = 473.4 to 476.1 um,
y = 132.7 to 136.4 um in the spine, among the counters' flops (x = 459 to
487 um, y = 130 to 139 um) and beside their clock gates (486.0, 135.0 and
479.5, 139.1 um); the two read-path groups stand at x = 251.2 and 252.9 um,
y = 123.9 and 125.3 um, beside ``u_registers.u_read_data`` (x = 251 to
257 um, y = 120 to 124 um). The check
finds each counter's change cells within 30 um of all its 33 flops and its
clock gate::

    change at u_core_registers.u_illegal_count: nor3 11/11, nand4 2/2, nand3 1/1, nor2 1/1, nand2 1/1, or2 2/2, inv 1/1, and2 1/1, flop 1/1 within 30.0 um of its 33 flops and gate, the farthest 20.4 um
    change at u_core_registers.u_fill_error_count: nor3 11/11, nand4 2/2, nand3 1/1, nor2 1/1, nand2 1/1, or2 2/2, inv 1/1, and2 1/1, flop 1/1 within 30.0 um of its 33 flops and gate, the farthest 18.2 um

Timing before and after
-----------------------

Setup and hold in ps, the flow's own extraction at both corners unless the row
says otherwise. "First build" is ``slice-r9``, ``dispatch-r9``, ``top-r14``
and ``topb-r5`` (release 1.1's top RTL and the field's first mix); "Release
1.2 base" is the build of ``f067513`` (``top-r15``, ``topb-r6`` and the
whole sign-off runs).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First build
     - Release 1.2 base
   * - Slice placed setup
     - +30.3
     - +20.1
     - +20.1
   * - Slice routed setup / hold
     - +18.0 / +7.1
     - +16.2 / +5.2
     - +16.2 / +5.2
   * - Dispatch placed setup
     - +38.4
     - +24.9
     - +24.9
   * - Dispatch routed setup / hold
     - +16.5 / +4.2
     - +4.4 / +4.3
     - +4.4 / +4.3
   * - Top placed setup
     - +56.9
     - +33.6
     - +39.7
   * - Top A routed setup / hold
     - +9.4 / +10.1
     - +5.5 / +12.3
     - 0.0 / +12.0
   * - Top B routed setup / hold
     - +8.3 / +10.1
     - +4.9 / +12.5
     - 0.0 / +11.7
   * - Flat timing, setup (SS) / hold (FF)
     - +14.26 / +6.78
     - +4.44 / +5.22
     - 0.00 / +5.21
   * - Port budgets, result inputs A / B
     - +9.07 / +6.39
     - +9.37 / +4.70
     - +7.90 / +9.24
   * - Port budgets, fill inputs A / B
     - +7.41 / +7.42
     - +15.46 / +14.80
     - +12.97 / +13.48
   * - Sign-off, slice, setup / hold
     - +20.9 / +5.9 (``slice-s11``)
     - +19.8 / +4.2 (``slice-s12``, slack alone)
     - +19.8 / +4.2 (``slice-s13``)
   * - Sign-off, dispatch, setup / hold
     - +25.7 / +5.6 (``dispatch-s9``)
     - +14.3 / +2.3 (``dispatch-s10``, slack alone)
     - +14.3 / +2.3 (``dispatch-s11``)
   * - Sign-off, top A and B, setup / hold
     - +1.5 / +7.2 (``top-s5``)
     - +3.3 / +12.1 (``top-s6``, slack alone, A)
     - 0.0 / +10.7 (``top-s7``, ``topb-s6``)
   * - Power at TT, whole block A / B
     - 444.60 / 444.66 mW
     - not run
     - 444.29 / 444.35 mW
   * - Static IR drop, slice and top together
     - 1.92% (VSS)
     - not run
     - 2.04% (VSS), top A 1.44%, B 1.21%
   * - Router violations
     - 0 at every level
     - 0 at every level and in revision B
     - 0 at every level and in all four revisions

The worst top path of the release 1.2 base, 0.0 ps in the flow and in
sign-off, runs from ``u_dispatch``'s scan output into its lockup latch, which
takes the time that it needs from its open phase; no flop-to-flop path of
the top is below +10.9 ps (flat timing, "top's own"). The top's power fell
slightly against release 1.1 although 552 spare flops are now clocked every
cycle: the rebuilt partitions read 97.43 mW (slice, 97.67 before) and
45.05 mW (dispatch, 44.86 before).

Every figure stays positive, and the flat worst path is the dispatch
partition's own. The dispatch partition's sign-off hold, +2.3 ps, is the
thinnest margin of the base; the flow repairs hold to 5 ps in hand, and
sign-off reads it 2 ps lower here, where it read release 1.1's 4.2 ps as
5.6. The causes of the larger losses were read from the paths:

- Dispatch, +16.5 to +4.4 ps: the worst path, ``multiply_partial[0][18]`` to
  ``area_value[30]`` in the level assigner, is local (16 um) and lies on two
  gated branches, the multiply gate's and the area gate's. Its launch clock
  comes 42.5 ps after its capture clock (236.7 against 194.2 ps, the launch
  leaf a ``BUFx6f`` with 28 loads and 43 ps of slew). Neither leaf carries a
  spare flop, and the three groups nearest stand at the edges of the
  multiplier's logic, not in it. In ``dispatch-r8``, with the same groups and
  the root where the builder left it, the partition closed at +20.1 ps. The
  loss is the tree's balance of the two gated branches in this build, not a
  spare in the path's way.
- Slice, +18.0 to +16.2 ps: the same register pair as in release 1.1
  (``sum[9]`` to ``bin_sum[23]`` of lane 13), with the same cells and wire
  loads; one majority cell stayed LVT where release 1.1 has SLVT (+5.4 ps)
  and the clock skew gave back part of it.
- Top, +9.4 to +5.5 ps: the top's tree came out 44 ps deeper (register mean
  480.5 ps at SS against 436.1 ps), which narrows the window of the port
  paths. The worst path is now the scan path from ``u_dispatch/scan_out[7]``
  into its lockup latch (+5.5 ps, no time borrowed). See "Top clock tree".

Causes and fixes
----------------

Registers of the top beyond 30 um
    ``top-r13`` failed the spare check: 27 registers lay over 30 um from every
    group, the farthest ``scan_lockup_u_slice0_7`` at 48.4 um, and
    ``u_fill.beat_count[*]`` near x = 137 um at 45 to 47 um. The lockup
    latches are created when the chains are stitched, after the spares, and
    the timing-driven placement moved ``u_fill``'s registers into a stretch of
    the spine between x = 98 and 172 um where the first placement had none.
    A second cover now takes sites until every place on the rows lies within
    26 um of a centre. It added 2 groups in the slice, 1 in the dispatch
    partition and 18 in the top, and the farthest top register came to
    26.7 um.

Counters away from their field
    In ``top-p5`` the field stood at x = 420 to 427 um, where the first
    placement had the counters, and the timing-driven placement then drew the
    counters to x = 384 to 400 um, up to 40 um from the field. Their flops and
    clock gates are now locked where the first placement leaves them, beside
    the field (67 cells). ``top-p6``, with the lock, read +32.9 ps of placed
    setup, on a fill FIFO path 88 um long to its port register, not on the
    counters.

Slice clock root
    In ``slice-r8`` the tree builder left the slice's root buffer at
    (116.0, 88.3) um, 38 um from the clock pin at (123.6, 118.7) um, against
    11 um in release 1.1, and the slice's views gave the clock pin 9.6 fF
    instead of 5.9 fF. The root now moves beside the pin after the tree is
    built; the views give 4.9 fF (slice) and 4.8 fF (dispatch).

Top clock tree
    The top's register mean rose from 436.1 ps (``top-r12``) to 501.6 ps in
    ``top-r13`` and 480.5 ps in ``top-r14``. The trials separate the causes,
    each on one placement with only the views or the top's spares changed:

    .. list-table::
       :header-rows: 1

       * - Trial
         - Top flow
         - Partition views
         - clk register mean, SS
       * - ``top-c3``
         - release 1.1
         - release 1.1
         - 436.1 ps
       * - ``top-c4``
         - release 1.1
         - ``slice-r8``, ``dispatch-r8``
         - 464.3 ps
       * - ``top-c4``, slice clock pin put back to 5.9 fF
         - release 1.1
         - ``slice-r8``, ``dispatch-r8``
         - 427.3 ps
       * - ``top-c5``
         - release 1.1, placed on ``slice-r9`` and ``dispatch-r9``
         - ``slice-r9``, ``dispatch-r9``
         - 492.8 ps
       * - ``top-c5``, release 1.1 slice views
         - release 1.1
         - ``dispatch-r9`` only new
         - 458.9 ps
       * - ``top-c5``, release 1.1 dispatch views
         - release 1.1
         - ``slice-r9`` only new
         - 454.2 ps
       * - ``top-c6``: ``top-r13``'s placement without its spares
         - with spares, then removed
         - ``slice-r8``, ``dispatch-r8``
         - 491.5 ps (501.6 ps with them)

    The top's own spares cost about 10 ps on ``top-r13``'s placement, and
    the release 1.1 top flow on the current views came out deeper without
    them (492.8 ps) than the committed flow with them (480.5 ps); the rest follows the
    partitions' views, which the tree builder reads for its balance of the
    partitions' registers against the top's. No single figure of the views
    accounts for it once the clock pin's load is back under release 1.1's.
    The deeper tree is left as it is: every limit holds, and sign-off's slack
    check reads the top at +3.3 ps, above release 1.1's +1.5 ps.

Checks
------

All on the layouts of ``slice-r9``, ``dispatch-r9``, ``top-r14`` and
``topb-r5``:

- ``make check-floorplans``, ``make check-floorplan-LEVEL`` at every level and
  ``make check-floorplan-crop_engine_revb``: pass, with the spare check.
- ``make check-utilization``: 63.04% and 62.04%, measured before the spares.
- ``make check-vt-share``: SLVT 14.1%, 6.9% and 7.9%.
- ``make check-port-budgets`` and ``make check-port-budgets-revb``: pass.
- ``make flat-timing`` and ``make flat-timing-revb``: pass.
- ``make equiv-final`` (every level) and ``make equiv-final-crop_engine_revb``:
  EQUIVALENT. The checker leaves registers free, and the spare flops, which
  feed only the next flop's ``SI``, are no compare point with ``scan_en`` held
  at 0 (the slice's netlist holds 8,472 registers against the RTL's 8,392). No
  exemption was needed.
- ``make scan-shift`` and ``make scan-shift-crop_engine_revb``: pass, every
  chain with its spare flops (slice chains of 1,045 flops, dispatch 1,235 and
  1,236, top 6,538 to 6,756 bits).
- ``make four-state``: pass on RTL, synthesized and routed netlists at every
  level; the spare flops load 0 from their tie at the first edge.
- ``make check-revb-changes``: 0 cells added, moved, resized or removed, 558
  clock cells the same.
- ``make early-LEVEL``: SIGNOFF PARTIAL at every level, its five checks
  passing, so the tied spare inputs leave no unconstrained endpoint.
- ``make check-spares-fault``: passes, since the check fails on all three
  cases. Its output on the cleared copy of the routed slice::

      clear_spares: 84 spare cells of 4 groups within 40.0 um of u_interpolator.g_lane\[0\].u_lane.low_part\[18\]$_DFF_P_ left out
      spare groups 37, complete 37 (37 group), 777 cells, 97.6 um2
      registers 8280, the farthest u_banks.g_tile[1].g_row[0].g_column[1].captured_word[100]$_DFF_P_ at 47.8 um from spare_g009 (limit 30.0 um)
      FAIL 354 registers lie over 30.0 um from every complete group, the farthest u_banks.g_tile[1].g_row[0].g_column[1].captured_word[100]$_DFF_P_ at 47.8 um
      level_slice: FAIL, 1 faults

  A copy of the routed slice without ``spare_g000_nand4_0`` alone reports
  ``incomplete spare_g000: 1 of 1 nand4 (NAND4xp75_ASAP7_75t_R) missing`` and
  still passes at 28.6 um, since the neighbouring groups overlap.

Trial of the change on the rebuilt revision A
---------------------------------------------

Before the base was accepted, the change order (``eco/eco1.tcl``) ran on a
copy of the rebuilt revision A's routed database (run ``topa1-r1``, the A1
build): mapped, routed and extracted.

.. code-block:: text

    eco1: base revision, worst setup 0.00 ps, worst hold 11.17 ps
    eco1: 1725 spare cells, 1081 free of the kinds the change takes
    eco1: 38 spare cells used, the farthest spare_f003_nor3_2 (fill_error_count_ones_27) 11.34 um from the pins it joins
    eco1: 126 nets changed, 90 of them lose their wires
    eco1: 0 markers
    eco1: metal revision, worst setup 0.00 ps, worst hold 11.17 ps

The change's own paths on extracted wires with 5% derates
(``eco/eco1_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - Counter
     - Flag setup (SS)
     - Flag hold (FF)
     - Enable setup (SS)
     - Enable hold (FF)
     - Count net slew (SS / FF)
   * - ``ILLEGAL_COUNT``
     - 381.7 ps
     - 41.2 ps
     - 51.3 ps
     - 102.0 ps
     - 131.5 / 61.4 ps
   * - ``FILL_ERROR_COUNT``
     - 368.9 ps
     - 44.3 ps
     - 123.2 ps
     - 105.4 ps
     - 135.0 / 62.8 ps

The enable path of ``ILLEGAL_COUNT`` is the tightest: it launches from the
event register, passes the old enable logic and the new AND2, and must settle
before the gate's own clock pin. An earlier trial, on a scratch base whose field
held two NOR3 gates a group and with the script's distance limit lifted, took
NOR3 gates up to 69 um away and still met timing (enable setup +73.6 ps at
SS, count nets up to 229 ps of slew). The field was then given six NOR3 gates
a group, and the script refuses any spare beyond 30 um.

The mapped logic passes the saturation test (``make check-saturation-eco1``):
the counter logic extracted from the final netlist, with the spare flop as the
flag, counts from 0xFFFFFFFD to 0xFFFFFFFF, holds, clears on ``rst_n`` and
counts again, for both counters. The same change on revision B (run
``topb1-r1``) takes the same spares at the same places and gives the same
figures.

Not run
-------

- The checks listed above under "Checks" ran on ``slice-r9``, ``dispatch-r9``,
  ``top-r14`` and ``topb-r5``; on the release 1.2 base (``top-r15``,
  ``topb-r6``) they run in ``make signoff`` with the sign-off runs.
- The spares' share was set by area; the count share that the plan gives
  (about 1.5%) is exceeded at every level, most in the top.
- Only the saturating counters have been mapped onto the spares. Other
  changes of function were not tried.
