Integration
===========

``crop_engine`` is a hard block of 592.38 x 296.19 um on ASAP7 with 75 SRAM
macros inside (run ``top-r9``). The SoC carries one. These notes say what the
chip team must provide and observe around it. The ports, registers, formats and rules are
defined in "Crop engine interface", and the design in "Crop engine
specification".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
   * - Core clock and reset
     - ``clk``, ``rst_n``
     -
     - west, centre of the spine
   * - Descriptor
     - ``desc_valid``, ``desc_ready``, ``desc_data[95:0]``
     - ``clk``
     - west
   * - Fill
     - ``fill_valid``, ``fill_ready``, ``fill_data[255:0]``, ``fill_last``,
       ``fill_user[51:0]``
     - ``clk``
     - west
   * - Result stream
     - ``res_tvalid``, ``res_tready``, ``res_tdata[127:0]``, ``res_tlast``,
       ``res_tuser[33:0]``
     - ``clk``
     - east, north end (revised floorplan: north edge, east half)
   * - Register port
     - AXI4-Lite, 12-bit address, 32-bit data, every signal prefixed ``axil_``
     - ``lite_clk``
     - south
   * - Register clock and reset
     - ``lite_clk``, ``lite_rst_n``
     -
     - south
   * - Scan
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - both
     - south

Every port is registered inside the block near its pin.

.. list-table:: Input and output delay that the SoC may use outside the block
   :header-rows: 1

   * - Interface
     - First revision
     - Revised floorplan
   * - Descriptor
     - 300 ps
     - 300 ps
   * - Fill
     - 285 ps
     - 357 ps
   * - Result stream
     - 285 ps
     - 393 ps
   * - AXI4-Lite
     - 714 ps
     - 714 ps

The block is constrained with the revised budgets in the first revision as
well, and its own paths meet them there (run ``top-r7``, with at least
12.75 ps of setup slack on the fill and result ports). The revised floorplan
itself is not built yet.

Clocks
------

- ``clk`` has a period of 714 ps (1.40 GHz).
- ``lite_clk`` is ``clk`` divided by two in the SoC, 1428 ps, with its rising
  edges aligned to those of ``clk`` at the block's pins. The block times the
  two as one synchronous pair and has no synchronizer between them, so the SoC
  must keep that alignment. The AXI4-Lite master must run on the same
  ``lite_clk``.
- In scan shift both clocks run at 10 ns with ``scan_en`` and ``test_mode``
  held at 1. In functional use both are held at 0.

Resets
------

- Both resets are active low and synchronized inside the block by two flops of
  their own clock. Every flop resets synchronously, so the clock must run
  while its reset is low.
- Each reset can be asserted alone. ``rst_n`` clears the core and leaves the
  registers as they are. ``lite_rst_n`` returns the registers to their reset
  values and leaves the core running.
- While ``rst_n`` is low, ``desc_ready``, ``fill_ready`` and ``res_tvalid``
  are low. While ``lite_rst_n`` is low, the AXI4-Lite port accepts nothing.
- At start-up we release both, program ``THRESHOLD0`` to ``THRESHOLD2`` and
  ``LEVEL_SHIFT`` if the reset values do not suit, load the tiles and then send
  descriptors. A new setting applies to boxes assigned from the third core
  cycle after the write response.
- ``rst_n`` empties every tile buffer and drops every box that has not left
  in full, so software loads the tiles again and resends those boxes. A tile
  cut by the reset is sent again from its first beat.

Result stream consumer
----------------------

Packets leave in descriptor order, 49 beats for a legal box and one beat with
the error bit (``res_tuser[33]``) for an illegal one. ``res_tvalid`` never
waits for ``res_tready``, so a consumer may wait for valid before it raises
ready.

The consumer must watch the first-beat bit (``res_tuser[32]``). When it sees a
first beat while its current packet is unfinished, it discards the unfinished
packet. This happens only after ``rst_n`` cut a packet, and the resent box can
carry the same sequence number.

Fill protocol
-------------

A tile is 512 beats, framed by the first-beat flag in ``fill_user`` and
``fill_last`` on beat 511. Level, buffer, tag and origin are read on the first
beat. Tiles into free buffers load at one beat a cycle.

A tile aimed at a buffer that boxes still reference is held until the
references clear, and while it waits the fill port stops for every level
(``STATUS[2]`` set). Software avoids this with the buffer's close bit:

#. Set the buffer's bit in ``TILE_CLOSE``. Boxes that arrive from then on wait
   unbound.
#. Read ``BUFFER_STATE[b]`` until it shows zero references.
#. Send the tile.
#. Clear the bit once ``BUFFER_STATE[b]`` reads loading or resident.

A tile replaced while boxes still need it must be loaded again for those
boxes. A box that no tile contains stops its level, and in time the whole
stream, until software loads that tile.

Routing and power
-----------------

- The block routes on M1 to M7. A third of the M7 tracks over the whole block
  is left to the SoC as 20 free tracks in every 60 (1.28 um in every 3.84 um at
  the 64 nm pitch), counted from the west edge. The routed DEF holds them as
  M7 routing blockages, and no wire or supply strap of the block lies on
  them. The block's abstract LEF, which must leave them open, is not written
  yet.
- M8 and M9 carry power. The SoC feeds the block through its M9 straps. The
  static drop budget of 3% on each rail is spent inside the block, 1.5% in the
  top grid and 1.5% in the partitions, and assumes an ideal supply at the M9
  straps.
- The power at the typical corner is 636.85 mW in the workload (run
  ``top-s2``), with each slice at 137.5 mW and the dispatch partition at
  77.5 mW from their own runs. It rests on a typical-only SRAM model, with each
  256x64 macro counted at 3 mW and each 32x46 macro at 1 mW on top of its
  Liberty power. The static drop is 1.44% in the top grid and at most 0.81%
  inside a partition, 2.25% together.

Hand-off views
--------------

``make handoff`` collects the views of the first revision under
``build/handoff``, with ``SHA256SUMS`` over every file. It builds what is
missing first.

.. list-table:: Views of the first revision
   :header-rows: 1

   * - View
     - File in ``build/handoff``
     - Made from
   * - Layout, with the partitions' layouts merged in
     - ``crop_engine.gds``
     - ``build/crop_engine/final.gds``
   * - Routed layout
     - ``crop_engine.def``
     - ``build/crop_engine/route/final.def``, after the top's ECO stage
   * - Abstract of the block
     - ``crop_engine.lef``
     - the routed database, M1 to M9 obstructed where used
   * - Timing models, slow, typical and fast corner
     - ``crop_engine_slow.lib``, ``crop_engine_typical.lib``,
       ``crop_engine_fast.lib``
     - the routed database and its extraction, each corner in a session of
       its own, from the functional constraints without their driving cells
   * - Routed netlists of the top and of each partition
     - ``crop_engine.v``, ``level_slice.v``, ``dispatch_reorder.v``
     - the levels' route stages
   * - Parasitics of the top and of each partition
     - ``crop_engine.spef``, ``level_slice.spef``, ``dispatch_reorder.spef``
     - the levels' timing stages
   * - Constraints, functional and scan shift
     - ``constraints/crop_engine_func.sdc``, ``crop_engine_shift.sdc``,
       ``common.sdc``
     - kept in the repository

The constraints source ``common.sdc`` and the SDC procedures of the sign-off
command, which set the port delays from the mean clock arrival, so a flow that
reads them elsewhere must provide those procedures. The timing models count
from the ``clk`` and ``lite_clk`` pins and carry the block's clock insertion
as ``max_clock_tree_path`` arcs (484 ps slow, 381 ps typical, 321 ps fast at
the smallest slew), so setup, hold and clock-to-output are large numbers at
the pin; the SoC's clock tree balances the block by those arcs. The partitions'
own views (``build/LEVEL/views/``) serve only the top's layout.

Floorplan revisions
-------------------

Both revisions are delivered. The first has the result stream on the east
edge at the north end. The revised floorplan moves the result stream to the
east half of the north edge and raises the fill and result budgets as in the
table above. It is made by an ECO on the first revision's routed database with
the RTL, the clock tree and the slices unchanged, and it is signed off on its
own. The SoC uses whichever revision matches its floorplan. Only the first
revision is built so far, and neither revision is signed off yet.
