dispatch_reorder: floorplan and placement
=========================================

The dispatch partition was taken through floorplan, power grid, taps, scan and
placement on the first netlists of its RTL: a synthesis made for the layout in
runs ``dispatch-p1`` and ``dispatch-p2`` (26,033 cells, 9,818 registers), and
the project's own synthesis in ``dispatch-p3`` (26,338 cells) and, after an RTL
change, ``dispatch-p4`` (25,994 cells, 9,822 registers). Setup figures
are at the slow corner with estimated wires, scan flops, clock gates, 5% derate
and 21 ps of uncertainty, and with ideal clocks. The SRAM model is typical
only, so the macro arcs are estimates.

Outline
-------

The plan gives the strip as about 63 x 250 um. Two things move it off that.

- A 2x2 reorder group is 2 x 16.72 + 10 = 43.46 um wide, and its halo takes
  2 um more. In a 63 um die (58.7 um of core) the rows beside the groups are
  13.2 um wide, under the 14 um that a row piece needs for a tap, so they are
  dropped. The narrowest strip that keeps a logic column of 14 um or more beside
  the groups is 64.8 um.
- The channels inside the groups and the halos cost about 2,500 um2 of the
  strip, which the plan's outline left out.

In ``dispatch-p1`` the strip was held at 64.8 um wide and grew to 282.7 um
tall, which leaves no room for the 30 um pocket above it in a die of 296 um.
From ``dispatch-p2`` on the height is held at 250 um and the width follows
from the utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Rows (um2)
     - Cells, scan, taps (um2)
     - Utilization
     - Setup WNS
   * - ``dispatch-p1``
     - 64.80 x 282.69
     - 8,588
     - 4,542 + 716 + 71
     - 62.05 %
     - -10.5 ps
   * - ``dispatch-p2``
     - 72.79 x 250.02
     - 8,575
     - 4,542 + 716 + 61
     - 62.02 %
     - +1.1 ps
   * - ``dispatch-p3``
     - 72.95 x 250.02
     - 8,615
     - 4,563 + 716 + 61
     - 61.98 %
     - +10.7 ps
   * - ``dispatch-p4``
     - 72.90 x 250.02
     - 8,602
     - 4,554 + 716 + 61
     - 61.98 %
     - -11.1 ps

The wider strip still fits the top's die: two slices of 244.3 um and two
12 um channels leave 77 um of the 590 um. It will not fit once the partition
reaches the planned 35,000 cells. With the cell mix of ``dispatch-p3`` scaled to
that count, the strip would need 84.4 x 250 um (or 64.8 x 330 um), so the top's
outline has to take this up before the partition grows much further.

Placement
---------

``dispatch-p3`` meets setup with 10.7 ps to spare. ``dispatch-p4`` has one
failing endpoint at -11.1 ps, inside the 36 ps budget:
``u_stream.u_group_description.q[32]`` selects the read data of the south
group for the stream output. Its net passes seven buffers and inverters
(390 ps of the path, with 53 and 18 loads on the last two) before the one gate
of logic, and two more inverters carry the result 150 ps to
``u_stream.u_south.q[28]``. A copy of that select for each half of the read
word, beside its half, would take the buffer tree off the path.

The same database placed again (``dispatch-p4-rerun``, after an edit of the
flow that does not touch the design) gave -4.9 ps on another path, from
``u_release.active`` to the completion flags of the level 3 bank. Placement with
four threads is not exactly repeatable, so figures a few ps apart are one
result.

Neither run has global-route overflow. The tightest gcell of ``dispatch-p4``
(118% of what detailed routing fills with ease) is on the west edge beside the
top of the south group, where the result pins of slices 2 and 3 enter, and
1.2% of the die is above 100%. ``dispatch_reorder_congestion.png`` shows the
same place as the busiest of the demand map (0.9 of the tracks). Hold with ideal clocks
is -6.4 ps on the configuration and slice inputs that go straight into their
port registers. ``scripts/check_floorplan.py`` passed: 11 macros in R0 or MY,
1,285 pins on their edges, eight chains over all 9,822 scan flops.

Not checked
-----------

No clock tree, hold repair or detailed route was run, and the views written
from this placement are for bring-up of the top only.
