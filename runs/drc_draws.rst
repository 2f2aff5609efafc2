DRC draws
=========

Sign-off's DRC deck judges a sample of windows of each die in every run; the
whole runs draw with the default seed. Two further draws ran on the signed
layouts of every level (layouts of ``f7c97fc``, the same files as the whole
runs ``slice-s6``, ``dispatch-s4``, ``top-s2`` and ``clean-1`` judged, but for
the GDS time stamps that ``eb79ce4`` removed):

::

    signoff run signoff/LEVEL.toml --only drc --seed N -j J --out build/extra/drc_LEVEL_seedN

A marker in any rule outside the classes that stock blocks also break would be
a violation. Distinct windows over the draws are counted by
``scripts/drc_windows.py`` from the clips that each run keeps.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Windows judged
     - Violations
     - Markers in stock classes (rules)
     - Time
   * - ``level_slice``
     - default (``clean-1``)
     - 60 of 300
     - 0
     - 25,213 (11)
     -
   * - ``level_slice``
     - 2
     - 60 of 300
     - 0
     - 24,521 (11)
     - 17 min 7 s, ``-j 2``
   * - ``level_slice``
     - 3
     - 60 of 300
     - 0
     - 25,317 (12)
     - 20 min 28 s, ``-j 2``
   * - ``dispatch_reorder``
     - default (``clean-1``)
     - 42 of 208
     - 0
     - 21,326 (12)
     -
   * - ``dispatch_reorder``
     - 2
     - 42 of 208
     - 0
     - 20,713 (11)
     - 13 min 12 s, ``-j 2``
   * - ``dispatch_reorder``
     - 3
     - 42 of 208
     - 0
     - 22,398 (13)
     - 15 min 28 s, ``-j 2``
   * - ``crop_engine`` (revision A)
     - default (``top-s2``, ``clean-1``)
     - 360 of 1,800
     - 0
     - 690,387 (17)
     -
   * - ``crop_engine`` (revision A)
     - 2
     - 360 of 1,800
     - 0
     - 690,028 (17)
     - 48 min 7 s, ``-j 4``
   * - ``crop_engine`` (revision A)
     - 3
     - 360 of 1,800
     - 0
     - 688,328 (17)
     - 61 min 8 s, ``-j 3``
   * - ``crop_engine_revb``
     - default (``topb-s1``)
     - 360 of 1,800
     - 0
     - 690,951 (17)
     -
   * - ``crop_engine_revb``
     - 2
     - 360 of 1,800
     - 0
     - 690,994 (17)
     - 42 min 24 s, ``-j 4``
   * - ``crop_engine_revb``
     - 3
     - 360 of 1,800
     - 0
     - 688,952 (17)
     - 44 min 45 s, ``-j 4``

Distinct windows over the three draws of each level: ``level_slice`` 118 of
300 (39.3%), ``dispatch_reorder`` 88 of 208 (42.3%), ``crop_engine``
690 of 1,800 (38.3%), ``crop_engine_revb`` 690 of 1,800 (38.3%). Revision B's
draws of seeds 2 and 3 (``build/extra/drc_crop_engine_revb_seed2`` and
``seed3``, on the GDS of ``topb-s2`` and ``release-1``, run at ``07130a4``)
added 193 and 137 windows to its default draw. The draws overlap more than independent draws would, so the
deck seems to favour some windows. No draw found a violation, so nothing was
changed in the flow. The windows never drawn, more than half of each die,
stay unchecked; the README lists this as open.

Revision B's change at the pocket
---------------------------------

Revision B changes metal in two places: the 165 result-stream pins on the
north edge between x = 571.8 and 588.6 um (each 0.024 x 0.084 um on M5, from
y = 296.106 um to the edge) with their nets' new wires, and the M5 strap pair
copied 6 um east at the pocket's east end (x = 589.5 and 589.7 um, from
y = 266.7 to 295.9 um). ``scripts/drc_windows.py --near`` lists the drawn
windows that reach into a box, each placed at the median of its layers'
edges, since most layers in a clip are cut to its window:

::

    python3 scripts/drc_windows.py --windows 1800 \
        --near 571.5,280,592.38,296.19 --near 583,266,592.38,296.19 \
        build/signoff_crop_engine_revb build/extra/drc_crop_engine_revb_seed2 \
        build/extra/drc_crop_engine_revb_seed3

.. code-block:: text

    near 571.5,280,592.38,296.19: 5 windows drawn
      window at 562.17,275.89 to 573.39,286.88 um
      window at 568.50,285.73 to 583.42,295.93 um
      window at 568.50,275.84 to 583.60,286.88 um
      window at 581.61,275.84 to 592.33,286.96 um
      window at 581.78,285.71 to 592.33,295.93 um
    near 583,266,592.38,296.19: 8 windows drawn
      window at 568.50,285.73 to 583.42,295.93 um
      window at 568.50,266.75 to 583.87,277.05 um
      window at 568.50,275.84 to 583.60,286.88 um
      window at 570.11,256.08 to 583.39,267.18 um
      window at 581.61,275.84 to 592.33,286.96 um
      window at 581.66,256.09 to 592.33,267.19 um
      window at 581.66,266.75 to 592.33,277.10 um
      window at 581.78,285.71 to 592.33,295.93 um

The added strap pair was drawn over its whole length (windows from 266.75 to
295.93 um at x = 581.7 to 592.3 um), and so were the moved pins' wires below
about 295.9 um over the whole span of the pins (x = 568.5 to 592.3 um), all
three draws without a violation; the default draw alone already held the
three strap windows and the pin window at the east end. The pins' own shapes,
in the last 0.084 um below the edge, lie just above the windows' estimated
top edges, so the deck may not have judged them. What covers them is the
router's rule check of the whole final database, which the change order runs
after its routing (``drt::check_drc`` in ``eco/revb.tcl``, which stops the
stage on any marker): 0 markers, in every build of revision B including the
release runs.
