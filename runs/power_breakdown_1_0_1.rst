Power breakdown of release 1.0.1
================================

Release 1.0.1 (commit ``9e3a0c0``) draws 636.85 mW at TT on the workload. This
record splits that figure for each level by part, by macro group and by
register unit, as the base of the release 1.1 power changes. Every figure is
an estimate, since the SRAM views are typical only, and the activity comes
from a run without cell delays, so glitch power is left out.

What was read
-------------

The sign-off folders of runs ``slice-s7`` and ``dispatch-s5`` (the partitions'
layouts of ``9eb80be``) and ``top-s2`` (the top's layout of ``f7c97fc``), kept
outside ``build/`` in ``/var/cache/rel101`` because ``build/`` now holds later
runs. They judged the ``synth.v`` and ``final.def`` files of the build whose
GDS files are those of release 1.0.1 (run ``release-2``: ``f7eaa330...`` for
the top, ``77925bd4...`` and ``61c42838...`` for the partitions), and the
partitions' runs judged those GDS files themselves. They are not ``--release``
runs. Their power figures are those recorded for release 1.0.1 in
``runs/signoff.csv`` and those of ``release-2`` (137.536, 77.5314 and 636.85
mW). The top's run used an earlier testbench file, and its workload run is the
same as the partitions' (124 boxes, 9,517 bench cycles, 6,794.782 ns). Nothing
was rerun for this record.

Each folder gives ``report.json`` (the power figures), ``power/instances.tsv``
(internal, switching and leakage power of every leaf instance),
``power/macro0.lib`` and ``macro1.lib`` (the SRAM Liberty views),
``activity/activity.tcl`` (toggle rate and duty of every pin in the workload
run) and ``activity/run.log``.

How the parts are formed
------------------------

- Fixed allowance: 3 mW for each ``fakeram_256x64`` and 1 mW for each
  ``fakeram_32x46`` on top of its Liberty power (Crop engine specification,
  "Budgets", "Power and IR drop"), set as ``power.macro_mw`` in
  ``signoff/level_slice.limits.toml`` and
  ``signoff/dispatch_reorder.limits.toml``. The sign-off figures
  ``macro_power_mw`` and ``power_mw`` include it, and ``internal_``,
  ``switching_`` and ``leakage_power_mw`` do not. At the top, each partition
  counts as a macro with its own run's power (4 x 137.536 + 77.531 =
  627.674 mW, the top's ``macro_power_mw``).
- Macro Liberty part: the macro's row of ``instances.tsv``. Its clock-pin part
  is the Liberty energy of ``clk`` (1.345 pJ for a rise and for a fall, the
  same at every slew) times the pin's 2.80112e9 toggles/s, 3.768 mW a macro.
  The rest of its internal power belongs to the other pins.
- Clock network: instances named ``clkbuf_*``, ``clkload*``,
  ``macro_clock_*`` or ``lite_clk_*`` (the top's divided-clock root and delay
  cells), and every ICG cell. With this rule the sums of clock, register and
  combinational cells equal the sign-off figures; without ``lite_clk_*`` the
  top's clock network would be 6.1 uW short.
- Registers: ``DFF*``, ``SDF*``, ``DLL*`` and ``DHL*`` cells, grouped by the
  first component of the instance name. Registers without a hierarchical name
  form the level's own module, and the top's scan lockup latches a group of
  their own. Combinational logic is every other cell.
- Cycles with ``ce_in``: the duty of each macro's ``ce_in`` pin times the
  run's 9,516 cycles, which is the count of the sign-off clock probe in
  ``run.log`` (``SIGNOFF clock clk 0.714000 9516``). The run lasts
  6,794.782 ns, 9,516.5 periods, so both give the same whole cycles. The
  clock-pin power spent in the other cycles is what a gate enabled exactly by
  ``ce_in`` would save.
- The workload runs ``clk`` at 0.714 ns, not 714.29 ps, so every figure holds
  at 1.4006 GHz.
- A register is clocked without a load change when its ``CLK`` pin toggles at
  ``clk``'s rate (within 0.01%) and its ``Q`` or ``QN`` in under 1% of cycles
  (at most 95 toggles). ``instances.tsv`` gives internal power per
  instance, so the whole internal power of such a register is taken as its
  clock-pin power. Registers of the same cells whose clock pin alone toggles
  draw the same 1.69 to 1.79 uW (scan flops) and 1.29 to 1.32 uW (lockup
  latches), so the data pins add little. Their share of the clock tree's
  switching power is not counted.

The script stops with exit 1 on a missing file, figure or column, on a line
that it cannot parse and on a residual above 0.001 mW: a copy of the dispatch
folder in ``/tmp`` with ``instances.tsv`` cut in mid-line at line 79,610 made
it exit 1 with "line 79610: 3 fields, expected 6".

Reading
-------

- Of 636.85 mW, the 75 macros draw 512.4 mW: 219.0 mW fixed, which no design
  change recovers, and 293.4 mW of Liberty power, of which 282.6 mW is
  clock-pin energy. Only 90.1 mW of that falls in cycles with ``ce_in``, and
  192.4 mW is spent on idle macros.
- In each slice the eight macros of tile buffer 1 never see ``ce_in`` in the
  workload (30.1 mW), and those of tile buffer 0 are idle in 33.5% of the run
  (10.1 mW): 40.2 mW a slice, 160.9 mW for the four copies.
- In the dispatch partition each level's reorder bank sees ``ce_in`` in 31.9%
  of the run and the box queue in 2.4%: 31.5 mW is spent on idle macros.
- Macro clock gates enabled exactly by ``ce_in`` would thus save up to
  192.4 mW (to about 444 mW, before the gates' own power). Gates enabled by a
  registered superset of ``ce_in``, as in the dispatch partition, save less.
- Macro gates cannot recover the fixed 219.0 mW, the 90.1 mW of clock-pin
  energy in cycles with ``ce_in``, the macros' other 10.8 mW, or the
  124.5 mW of logic, registers and clock networks of all levels.
- Registers draw 42.6 mW over the block and the clock networks 22.3 mW.
  Registers clocked without a load change draw 0.12 mW in a slice, 1.39 mW in
  the dispatch partition (mostly 406 in ``u_queue``, 0.66 mW, and 201 in the
  partition's own module, 0.34 mW) and 0.50 mW in the top (mostly 183 in
  ``u_core_registers``, 0.31 mW): 2.4 mW for the whole block.
- Leakage is 2.1 mW a slice, 1.5 mW in the dispatch partition and 0.06 mW in
  the top (10.1 mW for the block), most of it the macros' 0.129 mW each.

Generated tables
----------------

The text below is the output of ``scripts/power_breakdown.py``, unedited:

::

    python3 scripts/power_breakdown.py \
        --run level_slice=/var/cache/rel101/signoff_level_slice \
        --run dispatch_reorder=/var/cache/rel101/signoff_dispatch_reorder \
        --run crop_engine=/var/cache/rel101/signoff_crop_engine

.. Generated by scripts/power_breakdown.py from the run folders /var/cache/rel101/signoff_level_slice, /var/cache/rel101/signoff_dispatch_reorder, /var/cache/rel101/signoff_crop_engine.

Run length: 9,516 cycles of ``clk`` at 0.714 ns, the clock count in ``activity/run.log`` (6,794.782 ns simulated, 9,516.5 periods). Cycles with ``ce_in`` are its duty times that count, rounded.

.. list-table:: ``level_slice``: power by part at TT on the workload (mW)
   :header-rows: 1

   * - Part
     - Instances
     - Internal
     - Switching
     - Leakage
     - Total
   * - Fixed macro allowance, ``fakeram_256x64``
     - 16
     - 
     - 
     - 
     - 48.000 (16 x 3, power.macro_mw)
   * - Macro Liberty part
     - 16
     - 60.280 clock pin, 0.001 other pins
     - 0.221
     - 2.062
     - 62.565
   * - Clock network, tree buffers and inverters
     - 716
     - 1.699
     - 2.477
     - 0.003
     - 4.179
   * - Clock network, clock gates
     - 96
     - 0.117
     - 0.080
     - 0.000
     - 0.196
   * - Registers
     - 8,280
     - 7.649
     - 1.428
     - 0.005
     - 9.082
   * - Combinational logic
     - 42,668
     - 5.684
     - 7.757
     - 0.072
     - 13.513
   * - Fill and tap cells
     - 121,225
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Total
     - 
     - 75.430
     - 11.963
     - 2.142
     - 137.536

.. list-table:: ``level_slice``: report.json against instances.tsv plus the fixed allowance (mW)
   :header-rows: 1

   * - Figure
     - report.json
     - Recomputed
     - Residual
   * - ``power_mw``
     - 137.536
     - 137.536
     - -1.71e-13
   * - ``internal_power_mw``
     - 75.430
     - 75.430
     - +1.42e-14
   * - ``switching_power_mw``
     - 11.963
     - 11.963
     - +8.88e-15
   * - ``leakage_power_mw``
     - 2.142
     - 2.142
     - +0.00e+00
   * - ``clock_power_mw``
     - 4.376
     - 4.376
     - +0.00e+00
   * - ``sequential_power_mw``
     - 9.082
     - 9.082
     - +0.00e+00
   * - ``combinational_power_mw``
     - 13.513
     - 13.513
     - -1.85e-13
   * - ``macro_power_mw``
     - 110.565
     - 110.565
     - -2.84e-14

.. list-table:: ``level_slice``: macro groups, ``ce_in`` over the run of 9,516 cycles
   :header-rows: 1

   * - Group
     - Macros
     - Cycles with ``ce_in``
     - % of run
     - Clock-pin power (mW)
     - Of it in cycles without ``ce_in`` (mW)
   * - tile 0 banks
     - 8 ``fakeram_256x64``
     - 6,332
     - 66.5
     - 30.140
     - 10.086
   * - tile 1 banks
     - 8 ``fakeram_256x64``
     - 0
     - 0.0
     - 30.140
     - 30.140

.. list-table:: ``level_slice``: registers by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Power (mW)
     - Clock pin toggling every cycle
     - Of those, output toggling in under 1% of cycles
     - Their internal power (mW)
   * - ``u_interpolator``
     - 2,793
     - 5.296
     - 9
     - 3
     - 0.005
   * - ``u_banks``
     - 1,628
     - 1.072
     - 92
     - 42
     - 0.070
   * - ``u_swap``
     - 512
     - 0.856
     - 0
     - 0
     - 0.000
   * - ``u_accumulator``
     - 385
     - 0.757
     - 1
     - 0
     - 0.000
   * - ``u_results``
     - 2,196
     - 0.552
     - 20
     - 4
     - 0.006
   * - ``u_weights``
     - 206
     - 0.382
     - 26
     - 4
     - 0.006
   * - ``u_generator``
     - 92
     - 0.096
     - 46
     - 7
     - 0.012
   * - ``u_fill``
     - 270
     - 0.066
     - 12
     - 9
     - 0.015
   * - ``u_box_setup``
     - 198
     - 0.007
     - 3
     - 3
     - 0.005
   * - All
     - 8,280
     - 9.082
     - 209
     - 72
     - 0.119

Registers whose clock pin alone toggles (2 in ``level_slice``) draw 1.70 to 1.75 uW of internal power each.

.. list-table:: ``dispatch_reorder``: power by part at TT on the workload (mW)
   :header-rows: 1

   * - Part
     - Instances
     - Internal
     - Switching
     - Leakage
     - Total
   * - Fixed macro allowance, ``fakeram_256x64``
     - 8
     - 
     - 
     - 
     - 24.000 (8 x 3, power.macro_mw)
   * - Fixed macro allowance, ``fakeram_32x46``
     - 3
     - 
     - 
     - 
     - 3.000 (3 x 1, power.macro_mw)
   * - Macro Liberty part
     - 11
     - 41.443 clock pin, 0.054 other pins
     - 0.193
     - 1.418
     - 43.107
   * - Clock network, tree buffers and inverters
     - 820
     - 0.936
     - 1.448
     - 0.004
     - 2.388
   * - Clock network, clock gates
     - 124
     - 0.071
     - 0.010
     - 0.000
     - 0.081
   * - Registers
     - 9,822
     - 3.081
     - 0.215
     - 0.003
     - 3.300
   * - Combinational logic
     - 24,019
     - 0.513
     - 1.108
     - 0.035
     - 1.656
   * - Fill and tap cells
     - 91,519
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Total
     - 
     - 46.097
     - 2.974
     - 1.460
     - 77.531

.. list-table:: ``dispatch_reorder``: report.json against instances.tsv plus the fixed allowance (mW)
   :header-rows: 1

   * - Figure
     - report.json
     - Recomputed
     - Residual
   * - ``power_mw``
     - 77.531
     - 77.531
     - +7.11e-14
   * - ``internal_power_mw``
     - 46.097
     - 46.097
     - -2.13e-14
   * - ``switching_power_mw``
     - 2.974
     - 2.974
     - -1.33e-15
   * - ``leakage_power_mw``
     - 1.460
     - 1.460
     - +0.00e+00
   * - ``clock_power_mw``
     - 2.469
     - 2.469
     - +0.00e+00
   * - ``sequential_power_mw``
     - 3.300
     - 3.300
     - +4.44e-16
   * - ``combinational_power_mw``
     - 1.656
     - 1.656
     - +1.44e-13
   * - ``macro_power_mw``
     - 70.107
     - 70.107
     - -1.42e-14

.. list-table:: ``dispatch_reorder``: macro groups, ``ce_in`` over the run of 9,516 cycles
   :header-rows: 1

   * - Group
     - Macros
     - Cycles with ``ce_in``
     - % of run
     - Clock-pin power (mW)
     - Of it in cycles without ``ce_in`` (mW)
   * - level 0 reorder bank
     - 2 ``fakeram_256x64``
     - 3,038
     - 31.9
     - 7.535
     - 5.130
   * - level 1 reorder bank
     - 2 ``fakeram_256x64``
     - 3,038
     - 31.9
     - 7.535
     - 5.130
   * - level 2 reorder bank
     - 2 ``fakeram_256x64``
     - 3,038
     - 31.9
     - 7.535
     - 5.130
   * - level 3 reorder bank
     - 2 ``fakeram_256x64``
     - 3,038
     - 31.9
     - 7.535
     - 5.130
   * - box queue
     - 3 ``fakeram_32x46``
     - 232
     - 2.4
     - 11.303
     - 11.027

.. list-table:: ``dispatch_reorder``: registers by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Power (mW)
     - Clock pin toggling every cycle
     - Of those, output toggling in under 1% of cycles
     - Their internal power (mW)
   * - ``u_stream``
     - 1,155
     - 0.772
     - 12
     - 11
     - 0.018
   * - ``u_queue``
     - 1,000
     - 0.674
     - 408
     - 406
     - 0.662
   * - (the level's own module)
     - 201
     - 0.339
     - 201
     - 201
     - 0.339
   * - ``g_level[2]``
     - 804
     - 0.296
     - 36
     - 13
     - 0.021
   * - ``g_level[1]``
     - 804
     - 0.282
     - 36
     - 13
     - 0.021
   * - ``g_level[3]``
     - 804
     - 0.280
     - 36
     - 13
     - 0.021
   * - ``g_level[0]``
     - 804
     - 0.275
     - 36
     - 13
     - 0.021
   * - ``u_directory``
     - 920
     - 0.158
     - 94
     - 94
     - 0.157
   * - ``u_release``
     - 95
     - 0.138
     - 58
     - 48
     - 0.078
   * - ``u_arrival``
     - 2,295
     - 0.037
     - 20
     - 17
     - 0.027
   * - ``u_assigner``
     - 656
     - 0.033
     - 8
     - 8
     - 0.014
   * - ``u_issue``
     - 284
     - 0.016
     - 8
     - 8
     - 0.013
   * - All
     - 9,822
     - 3.300
     - 953
     - 845
     - 1.392

Registers whose clock pin alone toggles (260 in ``dispatch_reorder``) draw 1.69 to 1.76 uW of internal power each.

.. list-table:: ``crop_engine``: power by part at TT on the workload (mW)
   :header-rows: 1

   * - Part
     - Instances
     - Internal
     - Switching
     - Leakage
     - Total
   * - Partition ``dispatch_reorder``, counted by its own run
     - 1
     - 
     - 
     - 
     - 77.531 (1 x 77.5314, its own run's power)
   * - Partition ``level_slice``, counted by its own run
     - 4
     - 
     - 
     - 
     - 550.143 (4 x 137.536, its own run's power)
   * - Macro Liberty part
     - 0
     - 0.000 clock pin, 0.000 other pins
     - 0.000
     - 0.000
     - 0.000
   * - Clock network, tree buffers and inverters
     - 503
     - 1.056
     - 1.228
     - 0.003
     - 2.286
   * - Clock network, clock gates
     - 59
     - 0.036
     - 0.007
     - 0.000
     - 0.043
   * - Registers
     - 9,087
     - 2.729
     - 0.191
     - 0.003
     - 2.924
   * - Combinational logic
     - 31,818
     - 1.688
     - 2.184
     - 0.052
     - 3.923
   * - Fill and tap cells
     - 149,741
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Total
     - 
     - 5.509
     - 3.610
     - 0.058
     - 636.850

.. list-table:: ``crop_engine``: report.json against instances.tsv plus the fixed allowance (mW)
   :header-rows: 1

   * - Figure
     - report.json
     - Recomputed
     - Residual
   * - ``power_mw``
     - 636.850
     - 636.850
     - +2.27e-13
   * - ``internal_power_mw``
     - 5.509
     - 5.509
     - +0.00e+00
   * - ``switching_power_mw``
     - 3.610
     - 3.610
     - -1.33e-15
   * - ``leakage_power_mw``
     - 0.058
     - 0.058
     - +0.00e+00
   * - ``clock_power_mw``
     - 2.329
     - 2.329
     - +0.00e+00
   * - ``sequential_power_mw``
     - 2.924
     - 2.924
     - +0.00e+00
   * - ``combinational_power_mw``
     - 3.923
     - 3.923
     - +2.28e-13
   * - ``macro_power_mw``
     - 627.674
     - 627.674
     - +0.00e+00

.. list-table:: ``crop_engine``: registers by unit
   :header-rows: 1

   * - Unit
     - Registers
     - Power (mW)
     - Clock pin toggling every cycle
     - Of those, output toggling in under 1% of cycles
     - Their internal power (mW)
   * - ``u_fill``
     - 4,810
     - 0.938
     - 30
     - 17
     - 0.028
   * - ``u_stream``
     - 331
     - 0.561
     - 7
     - 4
     - 0.007
   * - ``u_broadcast``
     - 1,297
     - 0.400
     - 5
     - 5
     - 0.008
   * - ``u_core_registers``
     - 730
     - 0.320
     - 186
     - 183
     - 0.310
   * - ``g_link[1]``
     - 338
     - 0.148
     - 13
     - 9
     - 0.015
   * - ``g_link[3]``
     - 338
     - 0.147
     - 13
     - 9
     - 0.015
   * - ``g_link[2]``
     - 338
     - 0.145
     - 13
     - 9
     - 0.015
   * - ``g_link[0]``
     - 338
     - 0.142
     - 13
     - 9
     - 0.015
   * - ``u_command``
     - 306
     - 0.056
     - 18
     - 17
     - 0.029
   * - scan lockup latches
     - 41
     - 0.053
     - 40
     - 40
     - 0.052
   * - ``u_registers``
     - 216
     - 0.011
     - 0
     - 0
     - 0.000
   * - ``u_core_reset``
     - 2
     - 0.003
     - 2
     - 2
     - 0.003
   * - ``u_lite_reset``
     - 2
     - 0.002
     - 0
     - 0
     - 0.000
   * - All
     - 9,087
     - 2.924
     - 340
     - 304
     - 0.500

Registers whose clock pin alone toggles (159 in ``crop_engine``) draw 1.29 to 1.79 uW of internal power each.

.. list-table:: Whole block at TT on the workload: ``crop_engine`` with 4 x ``level_slice``, 1 x ``dispatch_reorder`` (mW)
   :header-rows: 1

   * - Part
     - Power
   * - Fixed macro allowance (75 SRAM macros)
     - 219.000
   * - Macro clock pins, cycles with ``ce_in``
     - 90.115
   * - Macro clock pins, cycles without ``ce_in``
     - 192.448
   * - Macro Liberty, other pins, switching and leakage
     - 10.803
   * - Clock networks
     - 22.301
   * - Registers
     - 42.552
   * - Combinational logic
     - 59.631
   * - Total
     - 636.850
   * - ``crop_engine`` report.json ``power_mw``
     - 636.850
   * - Residual
     - -2.27e-13
