level_slice: clock tree, routing and GDS
========================================

The slice was taken from placement through the clock tree, global and detailed
routing, fill, extraction, the timing views and the GDS, on the netlist that
synthesis made of the slice RTL at ``79ba298`` (41,436 cells, 8,280 registers).
Timing is at the slow corner for setup and the fast corner for hold, with 5%
derate, 21 ps and 8 ps of uncertainty and the SRAM's typical view under a 10%
derate, so paths through the macros are estimates.

Placement repair and repeatability
----------------------------------

The placement stage now repairs setup after legalization and puts a buffer on
every switching port. On the same netlist it went from -88.8 ps to +22.4 ps in
the first trial, and the final run places at +23.4 ps with no failing endpoint.

The whole flow, from floorplan to the extracted timing, was run twice on the
same netlist at four threads and gave byte-identical placed and routed DEF files
and identical reports. Placement alone gave the same DEF at one to four threads
(dispatch partition) and at one and four (slice). The placer and the repairs are therefore repeatable and do not
depend on the thread count. Figures differ between runs only when an input
changes: the netlist was synthesized again four times during this work, and a
0.1 um move of the clock pin earlier moved the placement slack by 37 ps.

Macro clock
-----------

The macros are taken off ``clk`` before the tree is built, so that the tree
balances the 8,280 registers alone. They then get a tree of their own on a net
driven from the clock port beside the register tree's root, and delay buffers
ahead of it are added and sized until the macros' mean arrival lies 50 ps ahead
of the registers' mean at the slow corner.

A first design (``slice-c1``) hung a buffer for each macro on a nearby net of
the register tree. It met the offset (40 to 49 ps) but raised the spread of the registers
from 24.6 ps to 43.8 ps, because the branches loaded weak nets in front of clock
gates (two of them on one ``BUFx4f`` net made the registers behind its gate
17 ps later than any before). A single
buffer for each bank block was no better: the lower macros of a block sit 42 um
down the pin channel, and their clock pins (25 fF each) saw slews of 200 ps. The
separate tree leaves the register tree untouched (its mean moved 2.7 ps, all
registers alike) and keeps the macro pins under 36 ps of slew.

A whole delay stage is a coarse step, and the repair after the tree moves the
registers' mean by a few ps. With whole stages alone (``slice-r3``) the routed offset
was 36.5 to 40.7 ps. Stages of the slowest size are now added only while one more closes
more than it overshoots, and the last is sized to the nearest target both before
and after the repair, which gave 46.7 to 51.7 ps (``slice-r4``).

.. list-table:: Clock after routing (extracted)
   :header-rows: 1

   * - Corner
     - Register mean
     - Register spread
     - Macro offset by bank block
   * - slow
     - 232.7 ps
     - 23.0 ps
     - 51.7, 47.5, 46.7, 50.7 ps
   * - fast
     - 134.7 ps
     - 19.9 ps
     - 24.6, 25.9, 25.3, 24.0 ps

The register tree has 694 buffers, from ``BUFx16f`` at the root down to
``BUFx4f``, with clock wires estimated on M5, and the macro tree 20 buffers and
one delay stage. The offset at the fast corner is about half, because the delays
scale with the corner. In a trial before the port buffers, the hold repair after
the tree found 745 endpoints under its margin: 13 macro inputs, 332 port inputs
and 400 scan inputs.

Routing
-------

The first detailed route (``slice-r1``) left eight M4 spacing markers, one at the lowest pin of
each upper macro, where the two macros of a column abutted:

::

    violation type: Metal Spacing
        srcs: net:_08783_ inst:u_banks.g_tile\[0\].g_row\[0\].g_column\[0\].g_macro\[0\].u_sram.u_macro
        bbox = (18.8560, 44.1600) - (18.8800, 44.2080) on Layer M4

The lower macro's M4 obstruction reaches its top edge, so the upper macro's
``rd_out[0]`` pin had no legal way in. The macros of a column now stand at least
2 um apart with each base on the 2.16 um grid (a pitch of 45.36 um), and the
routes are clean. The die grew to 247.10 x 118.80 um at 63.2% utilization.

The first clean route (``slice-r2``) showed 0.6 ps of hold at the fast corner on
``fill_valid``, which passed through one ``AND2`` into its register: the global
routes had priced that gate 14 ps slower than the extracted wires did. Sign-off
also failed ``electrical`` on three ports (``box_valid``, ``fill_valid``,
``rst_n``) that met logic without a buffer. Port buffers in the placement stage
cured both.

Results
-------

The figures are those of ``slice-r4``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Other
   * - Placement (ideal clocks)
     - +23.4 ps
     - +20.8 ps
     - 479 port buffers
   * - Clock tree and repair
     - +16.1 ps
     - +7.1 ps
     - 2,442 hold buffers
   * - Global route and repair
     - +10.4 ps
     - +9.6 ps
     - overflow 0, 1,333 hold buffers
   * - Detailed route, extracted
     - +11.2 ps
     - +5.8 ps
     - 0 router markers, 433,773 um of wire
   * - Sign-off
     - +15.6 ps
     - +6.8 ps
     - TNS 0 at every corner and mode

Cells cover 7,918 um2 (taps included) of 11,168 um2 of rows, and SLVT is 13.2%
of the cells. The stages took 1, 1, 1, 2, 13, 38, 22, 20 and 8 s (floorplan to
extraction) and 8 s for the two views, at four threads.

``signoff run signoff/level_slice.toml --only slack,electrical,routing,placement,macros,grid``
passed every item of the six checks. Each check still fails on its own row in
``signoff/pending``, which says that the partition is not yet routed; those rows
have to go.

::

    FAIL  slack        36 of 37 items passed, 155 s
            fail pending/*: nothing fails under the pending row level_slice:slack: remove the row
    figures: ... wire_length_um=4.3377e+05 period_ns=0.714 setup_slack_ns=0.015596 hold_slack_ns=0.00679

Not checked
-----------

The clock, power, IR, DRC, LVS, equivalence and gate-level checks of sign-off
were not run. The tree's skew at the port registers is reported here for all
registers only. The hold repair keeps about 5 ps in hand at every stage, and the
routed figure is 5.8 ps; flat timing at the top may read some ps worse.
