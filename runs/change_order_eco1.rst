Metal revisions A1 and B1: the change order
===========================================

The first change of function is made in metal alone, on both base revisions
of release 1.2: ``ILLEGAL_COUNT`` and ``FILL_ERROR_COUNT`` saturate at
0xFFFFFFFF, and ``ID`` reads 0x524F4932. ``make layout-crop_engine_eco1`` and
``make layout-crop_engine_revb_eco1`` run the same script, ``eco/eco1.tcl``,
on revision A's and revision B's routed databases (runs ``topa1-r1`` and
``topb1-r1``, on ``top-r15`` and ``topb-r6``):

#. Each counter's 32 count flops, its clock gate and the core reset's buffer
   tree are found by name. Free spares (every input on a spare tie, no output
   net) of the kinds that the mapping needs are found by query, and each gate
   of the mapping takes the free spare of its kind nearest the cells that
   drive it. A spare beyond 30 um is refused.
#. Ten NOR3 gates over the QN of count bits 31:1 in threes and an INV for the
   last bit give eleven partial ANDs, NAND4, NAND4 and NAND3 then NOR3 give
   the flag's D, and a spare flop, already on an ungated leaf of the register
   tree and on a chain, becomes the flag. NOR2 of the flag's QN and
   ``count[0]``'s QN, NAND2 with the core reset released, and AND2 with the
   old enable drive the gate's ``ENA``.
#. The loads of ``ID`` bits 0 and 1 trade their tie cells.
#. The changed nets lose their wires and are routed again (incremental global
   route, then the detailed router, which keeps every other wire), the design
   rules are checked, and the database, DEF and netlist are written. The
   top's timing, view and stream scripts then run as for the base.

Spares and nets
---------------

.. code-block:: text

    illegal_count: flag spare_f000_flop_0, enable spare_f000_and2_0 into u_core_registers.u_illegal_count.u_gate.u_icg, reset net net4672 (asserted low)
    fill_error_count: flag spare_f003_flop_0, enable spare_f003_and2_0 into u_core_registers.u_fill_error_count.u_gate.u_icg, reset net net4665 (asserted low)
    revision code: 1 loads of u_registers.u_revision.g_bit\[0\].g_high.u_tie and 1 of u_registers.u_revision.g_bit\[1\].g_low.u_tie trade ties
    eco1: 38 spare cells used, the farthest spare_f003_nor3_2 (fill_error_count_ones_27) 11.34 um from the pins it joins
    eco1: 126 nets changed, 90 of them lose their wires
    eco1: 0 markers

Both revisions take the same 38 spares (18 gates and one flop a counter),
since their cells stand in the same places. 36 of the new nets are the
spares' outputs; the other 90 are the count nets that gain a load, the spare
ties that lose one, the old and new enables, the flag's QN and the reset net.

Change count
------------

``make check-eco1-changes-crop_engine_eco1`` (``eco/compare_revisions.py
--metal-only``) against revision A:

.. code-block:: text

    added 0, removed 0, moved 0, resized 0
    clock cells: 543 before, 543 after, driving 9791 sinks before
    revisions: PASS, 0 faults

Sign-off's ``frozen`` check compares each metal revision's routed DEF with its
base's (``[frozen]``: ports, clock tree, placement, base layers, outline) and
passes in both runs (``topa1-s1``, ``topb1-s1``)::

    PASS  frozen       5 of 5 items passed

Timing before and after
-----------------------

On the flow's extraction the change moves neither worst figure; the change's
own paths (``eco/eco1_paths.tcl``, extracted wires, 5% derates) are the same
in A1 and B1:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (A / B)
     - Metal revision (A1 / B1)
   * - Worst setup / hold, flow's extraction
     - 0.00 / +12.00 ps, 0.00 / +11.72 ps
     - 0.00 / +12.00 ps, 0.00 / +11.72 ps
   * - Flag D, ``ILLEGAL_COUNT``: setup SS / hold FF
     - (no such path)
     - +381.7 / +41.2 ps
   * - Flag D, ``FILL_ERROR_COUNT``
     - (no such path)
     - +368.9 / +44.3 ps
   * - Gate enable, ``ILLEGAL_COUNT``: setup SS / hold FF
     - not reported
     - +51.3 / +102.0 ps
   * - Gate enable, ``FILL_ERROR_COUNT``
     - not reported
     - +123.2 / +105.4 ps
   * - Count nets' worst slew, SS / FF
     - (one load fewer)
     - 135.0 / 62.8 ps
   * - Sign-off setup / hold
     - 0.0 / +10.7 ps (``top-s7``, ``topb-s6``)
     - sign-off not finished on the release 1.2 build

The enable gains one AND2 stage. The illegal counter's enable, whose event
register lies farthest from its gate, keeps +51.3 ps at SS; the base's enable
paths were not reported on their own.

Equivalence and tests
---------------------

- ``make equiv-final-crop_engine_eco1`` and ``-crop_engine_revb_eco1``: the
  final netlists against the patched RTL, EQUIVALENT. The checker first found
  no relation for the flags (no answer), since an unreset register of another
  name has no counterpart; the spare flop that became each flag now takes the
  flag register's name in the checker's copy of the netlist.
- ``make check-saturation-eco1`` and ``-revb_eco1``: the counter logic
  extracted from each final netlist passes the saturation test for both
  counters (206 cycles, 12 steps held at 0xFFFFFFFF); the base netlist fails
  it at cycle 11 (``check-saturation-base-fails``).
- ``make bench-eco1``: the patched testbench, twelve runs, all pass (228
  cycles to the first result, 49.00 cycles per box).

Not checked
-----------

- The partitions are untouched and serve all four revisions; their GDS files
  are the same files.
- The saturation itself is only simulated on the extracted counter logic; the
  top-level testbench cannot reach it.
