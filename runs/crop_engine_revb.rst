crop_engine revision B: the change order
========================================

Revision B is the SoC's revised floorplan: the result stream (``res_tvalid``,
``res_tready``, ``res_tdata[127:0]``, ``res_tlast``, ``res_tuser[33:0]``,
165 pins) moves from the east edge to the east half of the north edge, above
the north-east pocket that holds the stream's port registers, with 393 ps of
input and output delay, and the fill port's delay rises to 357 ps. The SDC
already carried those budgets in revision A, so only pins and wires change.

``make layout-crop_engine_revb`` runs the change order on revision A's
routed top database (``build/crop_engine/route/route.odb``, run ``top-r9``)
into ``build/crop_engine_revb``:

#. ``eco/revb_pins.py`` reads revision A's routed DEF and gives each moved
   port a free M5 track on the north edge above the pocket, clear of the top
   grid's M5 straps, with the pin spacing of the settings: ``res_tready``, the
   moved port with the least setup slack, takes the track nearest its port
   buffer; the others take the free tracks nearest the cells that their nets
   reach, the nearest cells first.
#. ``eco/revb.tcl`` copies the pocket's last M5 strap pair, with its vias to
   the rails and to the M6 straps, 6 um east (see the runs below), moves the
   pins, takes the wires off the 165 nets that reach them, routes those nets
   again (incremental global route, then the detailed router, which keeps the
   wires that stand and mends those that the new strap met), checks the
   design rules (0 markers) and writes the database, DEF and netlist.
#. Revision A's own timing, view and stream scripts then write the
   parasitics, the timing in both modes, the Liberty and abstract views and
   the GDS with the partitions merged, and the make rules draw the picture
   and run the checks below.

The RTL, the netlist and the partitions are unchanged. Layout of ``9eb80be``
(run ``topb-r3``).

.. image:: crop_engine_revb_route.png
   :width: 640
   :alt: Revision B routed: the result stream's pins on the north edge above the pocket at the north-east corner

Change count and clock tree
---------------------------

``make check-revb-changes`` (``eco/compare_revisions.py``) compares revision
B's routed DEF with revision A's:

.. code-block:: text

    instances: top 191213 before, 191213 after; cells other than fill and taps: top 41472, partitions counted 34796; budget base 76268
    added 0, removed 0, moved 0, resized 0
    added and moved: 0 of 76268 cells, 0.000 % (budget 2.0 %)
    clock cells: 562 before, 562 after, driving 9652 sinks before
    moved cells on clock leaves: 0, each on its leaf unless listed below
    revisions: PASS, 0 faults

The budget base is every cell of the top and of the dispatch partition that
is not fill, a decap or a tap (LEF classes CORE SPACER and CORE WELLTAP), the
stricter of the two readings of "instances": 2% is 1,525 cells, and 6,350 if
fill and taps counted. The specification's estimate of about 1,419 came from
the cell counts of earlier runs. Each clock cell (every instance that drives a clock
net: buffers, inverters and clock gates) keeps its name, master, place,
orientation and the sinks it drives. On a copy of revision B's DEF with one
clock buffer moved by 0.216 um, the script fails as it should:

.. code-block:: text

    added 0, removed 0, moved 1, resized 0
      moved clkbuf_0__10137_ BUFx16f_ASAP7_75t_L
    FAIL clock cell clkbuf_0__10137_ moved from (251154, 123930) FS to (251370, 123930) FS
    revisions: FAIL, 1 faults

Sign-off's ``frozen`` check compares the same two layouts and keeps the
ports, netlist, clock tree, cell places and outline of revision A
(``signoff/crop_engine_revb.toml``); it passed in every whole run below, with
0 cells added, removed, resized or moved and 313 nets routed again (the 165
moved ports' nets and those that the added strap pair met).

Revision B is a metal-only change: the same cells, fillers and taps stand in
the same places, so the SoC can reuse revision A's base masks and change only
metal and via masks. Since ``dac880e`` the ``frozen`` check also keeps
``base_layers``. On the signed layout (the GDS of ``topb-s2`` and
``release-1``), ``signoff run signoff/crop_engine_revb.toml --only frozen -j 2
--out build/extra/frozen_revb`` (run ``topb-f1``) passed 6 of 6 items in 64 s:

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 64 s
            pass ports: 0 changes
            pass netlist: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
            pass base_layers: 0 changes
            pass outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=313

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - What changed
     - Result
   * - ``topb-r1``, ``topb-s0``
     - ``fa76d18``
     - pins spread evenly from 5% to 95% of the pocket's width (521.8 to
       588.6 um), ``res_tready`` nearest its buffer
     - routed with 0 markers, flow timing as revision A; the whole sign-off
       run was stopped after its ``ir`` check failed: 1.564% VDD, 1.609% VSS
       (at most 1.5%) at a result output buffer on the east edge
   * - ``topb-r2``, ``topb-ir2``
     - the pin step of ``9eb80be`` alone
     - each pin on the free track nearest its cells (571.8 to 588.6 um),
       which shortens the new wires
     - ``--only power,ir``: 1.521% VDD, 1.542% VSS, same place
   * - ``topb-r3``, ``topb-ir3``
     - ``9eb80be``
     - and an M5 strap pair 6 um east of the pocket's last one
     - ``--only power,ir``: 1.117% VDD, 0.984% VSS, worst point back at the
       west clock root
   * - ``topb-s1``
     - ``9eb80be``
     - whole sign-off, ``--record`` (its figures were not kept)
     - every check passed but ``levels``: the partitions' own runs
       (``slice-s6``, ``dispatch-s4``) had judged their GDS files before the
       stream script stopped writing time stamps, so the files differed; the
       top's power then left the partitions out (9.23 mW)
   * - ``slice-s7``, ``dispatch-s5``
     - ``9eb80be``
     - the partitions' whole runs again, on their present GDS
     - SIGNOFF PASS, every figure as recorded
   * - ``topb-s2``
     - ``9eb80be``, bench of ``287e8f4``
     - whole sign-off, ``--record``
     - ``SIGNOFF PASS crop_engine_revb``, 30 checks passed, 29 min 53 s
       (``-j 8``); setup +2.3 ps, hold +8.2 ps, static drop 1.117% VDD (west
       clock root) and 1.414% VSS (at ``u_slice0``'s supply pins), power
       636.91 mW, mutants 30 of 30 and 20 of 20, coverage 100% / 100%, DRC 0
       violations in 360 windows, 313 nets routed again, 0 cells changed

The drops of ``topb-s0``, ``topb-ir2``, ``topb-ir3`` and ``topb-s1`` leave
out the partitions' currents: a run with ``--only``, or one whose ``levels``
check fails, counts the top's own cells alone (9.23 mW). They compare the
pin places and the strap with each other at the pocket's east end, which the
partitions do not feed; ``topb-s2`` counts every partition with its own run,
and its VSS drop (1.414%) lies at a slice's supply pins, not at the pocket.

Why the drop rose, and the fix. Revision A's worst drop (1.44%, run
``top-s2``) already lay at the pocket's east end, where the rails run 8.9 um
past the top grid's last M5 strap pair (at 583.4 um) to the die edge, and the
port registers and port buffers of the result stream stand in a column there.
Moving the pins to the north edge lengthens the 165 nets from those buffers
to their pins, and the extra switched capacitance drew more current through
the same rail ends. Shorter wires (``topb-r2``) recovered a third of the rise;
the added strap pair, which meets the rails 2.9 um from the edge and both M6
straps, removes the rail-end drop. Revision A's grid is unchanged.

Timing and drop, before and after
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Flow timing, extracted, worst setup / hold
     - +1.08 / +10.40 ps
     - +1.08 / +10.40 ps (the same paths)
   * - Flow timing, moved ports' worst setup path
     - +7.0 ps (``res_tready``)
     - +3.9 ps (``res_tready``)
   * - Port budgets on the top alone, slow corner: ``res_tready``, fill
       inputs, result outputs
     - +5.13, +15.08, +53.12 ps
     - +2.69, +15.70, +45.76 ps
   * - Flat timing, register paths, setup / hold
     - +2.4 / +5.7 ps
     - +2.4 / +5.7 ps
   * - Static drop in the top grid, VDD / VSS
     - 1.437% / 1.444% (``top-s2``)
     - 1.117% / 1.414% (``topb-s2``)
   * - Sign-off setup / hold
     - +4.1 / +8.1 ps (``top-s2``)
     - +2.3 / +8.2 ps (``topb-s2``)
   * - Power at the typical corner, workload
     - 636.85 mW (``top-s2``)
     - 636.91 mW (``topb-s2``)
   * - Signal wire length
     - 595,388 um
     - 599,071 um
   * - Router markers
     - 0
     - 0

The port-budget and flat-timing figures come from ``make
check-port-budgets``, ``make check-port-budgets-revb``, ``make flat-timing``
and ``make flat-timing-revb`` on the layouts above; the flow timing from the
change order's log (``build/crop_engine_revb/route/route.log``).

Other checks on revision B
--------------------------

- Equivalence: ``make equiv-final-crop_engine_revb`` proves the routed
  netlist equal to the RTL (EQUIVALENT, exit 0).
- Scan: ``make scan-shift-crop_engine_revb`` shifts all eight chains through
  the partitions' netlists (6,688 and 6,470 to 6,472 bits).
- Floorplan: ``make check-floorplan-crop_engine_revb`` holds the routed DEF
  to revision B's pin groups (``eco/revb_config.tcl``) and to every other
  floorplan target (PASS, 0 faults); against revision A's pin groups it
  fails with 330 faults, as it should.
- IR split: ``make check-ir-split-revb`` on the whole run ``topb-s2``: 1.849%
  on VDD and 2.222% on VSS through the slice and the top, against 3% (PASS).

Not checked: the DRC deck of sign-off samples windows, as for revision A, and
the change order's added strap pair was checked by the router's rule check and
by sign-off's ``grid``, ``ir`` and ``drc`` checks only.
