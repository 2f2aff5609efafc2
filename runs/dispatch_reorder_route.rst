dispatch_reorder: clock tree, routing and GDS
=============================================

The dispatch partition was taken from placement through the clock tree, global
and detailed routing, fill, extraction, the timing views and the GDS with the
same flow as the slice (``level_slice_route.rst`` gives the reasons for the
macro clock and the placement repair). The final run, ``dispatch-r4``, used the netlist that
synthesis made after ``2ecd47a`` (26,231 cells, 9,822 registers). Paths through
the macros are estimates, since the SRAM views are typical only.

Routing
-------

The first detailed route (``dispatch-r1``) stopped before it began, with no way into 190 pins of
two queue macros:

::

    [ERROR DRT-0073] No access point for u_queue.g_macro\[1\].u_entries.u_macro/rd_out[0] (fakeram_32x46).
    190 pins have none (...). 190 pins of blocks lie on no track of their layer ...

The three ``fakeram_32x46`` macros stood in a column at a pitch of their own
height, 11.2 um, which is no multiple of the 2.16 um grid on which M4 pins meet
M4 tracks, so only the lowest macro was on track. The reorder groups had the
same fault in a milder form: their upper macros abutted the lower ones, which
left the slice with spacing markers at the upper macros' lowest pins. Macros of
a column now stand at least 2 um apart on the grid, at a pitch of 15.12 um for
the queue and 45.36 um for the reorder groups. The strip is 74.41 x 250.02 um at
62.0% utilization, and every later route was clean.

Sign-off's ``electrical`` check on ``dispatch-r2`` then failed on 23 ports that met logic without a
buffer (``cmd_fill``, ``cmd_valid``, ``out_ready``, ``scan_out[4]`` and 19 more).
The placement stage now buffers every switching port: 754 inputs and 526
outputs here.

Clock
-----

.. list-table:: Clock after routing (extracted)
   :header-rows: 1

   * - Corner
     - Register mean
     - Register spread
     - Macro offset (north group, south group, queue)
   * - slow
     - 225.6 ps
     - 26.4 ps
     - 53.0, 58.5, 56.9 ps
   * - fast
     - 133.2 ps
     - 17.4 ps
     - 27.0, 30.4, 29.9 ps

The register tree has 730 buffers and the macro tree 14 and one delay stage,
which the clock-tree stage sized to put the macros' mean 1.6 ps from the target
on estimated wires. After routing, the registers' mean came 6 ps earlier and the
macros' 10 to 11 ps earlier than estimated, so the offset grew to 53 to 59 ps. On
the previous netlist the same flow (``dispatch-r3``) gave 47.1 to 51.7 ps, so the routed offset
lands within about 9 ps of the target either way. Macro clock pins see at most
35 ps of slew.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
   * - Placement (ideal clocks)
     - +30.9 ps
     - +21.0 ps
     - 1,280 port buffers
   * - Clock tree and repair
     - +17.3 ps
     - +6.6 ps
     - 2,715 hold buffers
   * - Global route and repair
     - +27.8 ps
     - +7.6 ps
     - overflow 0, 807 hold buffers
   * - Detailed route, extracted
     - +35.2 ps
     - +6.9 ps
     - 0 router markers, 312,858 um of wire
   * - Sign-off
     - +40.3 ps
     - +6.7 ps
     - TNS 0 at every corner and mode

Cells cover 6,046 um2 (taps included) of 8,617 um2 of rows, and SLVT is 12.1% of
the cells. The stages took 2, 2, 0, 4, 11, 24, 9, 9 and 4 s (floorplan to
extraction) and 5 s for the two views. Two runs from the floorplan on the same
netlist gave identical DEF files and reports.

``signoff run signoff/dispatch_reorder.toml --only slack,electrical,routing,placement,macros,grid``
passed every item of the six checks; each check fails only on its row in
``signoff/pending``, which still says that the partition is not routed.

::

    FAIL  routing      6 of 7 items passed, 123 s
            fail pending/*: nothing fails under the pending row dispatch_reorder:routing: remove the row
    figures: die_area_um2=18604 ... setup_slack_ns=0.040257 hold_slack_ns=0.00667

Not checked
-----------

The clock, power, IR, DRC, LVS, equivalence and gate-level checks of sign-off
were not run. The strip is 1.5 um wider than in the placement record, which the
top's outline has to take up.
