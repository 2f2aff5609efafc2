level_slice: floorplan and placement
====================================

The slice was taken through floorplan, power grid, taps, scan and placement on
the first netlists of its RTL. Run ``slice-p1`` used a synthesis of the RTL made
for the layout (39,968 cells, 8,270 registers), and ``slice-p3`` the project's
own synthesis of the same RTL (41,755 cells), as did ``slice-p4``. Setup
figures are at the slow
corner with estimated wires, scan flops, clock gates, 5% derate and 21 ps of
uncertainty, and with ideal clocks. The SRAM model is typical only, so the
macro arcs are estimates.

Floorplan
---------

The outline came out close to the plan's estimate of 245 x 118 um, and the
utilization that ``scripts/utilization.py`` measured after the scan swap met
the target.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Rows (um2)
     - Cells, scan, taps (um2)
     - Utilization
   * - ``slice-p1``
     - 243.16 x 116.91
     - 10,868
     - 6,147 + 603 + 73
     - 62.80 %
   * - ``slice-p3``
     - 244.30 x 117.45
     - 11,126
     - 6,336 + 603 + 73
     - 63.04 %

The four parity-bank blocks stand along the south edge with gaps of 22 um,
which keeps every row piece beside them above 14 um. The pin channels of 10 um
hold no rows. All 16 macros are R0 or MY, and ``scripts/check_floorplan.py``
passed on both runs.

Setup after placement
---------------------

``slice-p1`` ended at -33.9 ps, inside the 36 ps budget. The same netlist
placed again with two other seeds gave -75.0 and -63.9 ps, so the first figure
was a lucky draw. Letting the repair resize the scan flops (``slice-p2``, three
seeds) gave -71.4, -66.9 and -87.1 ps, worse on average, so the scan flops
keep their synthesized drive.

``slice-p3`` misses the budget at -52.0 ps (TNS -1,245 ps, 28 failing
registers). The failing paths, grouped by start and end register:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Logic (ps)
     - Buffers (ps)
     - Wire (ps)
     - Gates
     - Distance (um)
   * - ``u_banks.captured_tiles``
     - ``u_swap.neighbours``
     - -52.0
     - 172
     - 260
     - 203
     - 3
     - 99
   * - ``u_weights.weights``
     - ``u_lane.high_part``
     - -44.3
     - 435
     - 121
     - 93
     - 17
     - 187
   * - ``u_swap.neighbours``
     - ``u_lane.high_part``
     - -34.9
     - 489
     - 38
     - 87
     - 16
     - 39
   * - ``u_weights.weights``
     - ``u_lane.low_part``
     - -30.9
     - 440
     - 89
     - 68
     - 16
     - 49

Each of the two worst groups starts at a single register that drives every
lane or every bank. ``captured_tile`` selects the tile for all 512 bits of the
neighbour swap, and its tree of eleven buffers and inverters across 99 um
costs more than the logic. The weights of one sample reach all 16 lanes of the
interpolator, 187 um apart. The flow cannot copy these registers, because the
registers must stay one to one with the RTL, so the fix is in the RTL: a copy of
the tile select beside each parity bank, and a copy of the weights for each
group of four lanes. The multiply stage itself (16 gates, 440 to 490 ps of
logic) leaves about 90 ps for wire, which the lanes meet once their operands
are local.

How much of the miss is placement
---------------------------------

``slice-p4`` differs from ``slice-p3`` only in the clock pin, which moved
0.1 um to the track nearest the middle of the north edge. The worst slack went
from -52.0 to -88.8 ps (TNS -4,719 ps), and two more seeds gave -90.2 and
-104.5 ps, all on the weights paths. The worst path of ``slice-p4`` spends
133 ps in a BUFx2 that ``repair_design`` put on the weights net for slew,
behind an inverter that drives 23 fF.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - TNS
     - Cell area
   * - ``slice-p4``, as the stage runs
     - -88.8 ps
     - -4,719 ps
     - 7,428 um2
   * - ``slice-p4-repair``, with ``repair_timing -setup`` after legalization
     - +22.4 ps
     - 0 ps
     - 7,444 um2

The trial shows that sizing and buffering alone recover the miss, for 0.2% of
cell area and an SLVT share of 15.4%. The placement stage still leaves timing
repair to the clock-tree stage, as the plan's 36 ps allowance assumes, so the
placement figure stands at -89 ps and the RTL changes above remain the fix.
Two further changes in the RTL would help the swap: selecting the tile at the
capture registers beside each bank, since only one tile is read in a cycle,
so that the swap muxes by parity alone, and a copy of the parity selects for
each of the four neighbours.

Hold and routing
----------------

Hold with ideal clocks is -6.5 ps, on the fill inputs that go straight
into their port registers, which the hold repair after the clock tree takes
care of. Global routing of the placed design has no overflow in either run.
The tightest gcell (121% of what detailed routing fills with ease) lies over
the pin edge of the lower left macro of the third block, where its M4 pins
leave for the channel, and 3.3% (``slice-p3``) or 4.1% (``slice-p4``) of the
die is above 100%. ``level_slice_congestion.png`` maps the demand of the
``slice-p4`` routes over the tracks in 2.16 um squares (blue under 0.4, green
0.7, yellow 0.9, red 1.2). Its highest square, at 1.08 of the tracks, lies on
the top edge of the upper right macro of the second block, where only M6 runs
east-west.

Not checked
-----------

No clock tree, hold repair or detailed route was run, and the views written
from this placement are for bring-up of the top only.
