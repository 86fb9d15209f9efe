Placement congestion at the macro mouths
========================================

These runs took the flow through global placement and global routing for the first time on the units then written. The branch-metric unit did not exist yet, so a register stand-in of its ports took its place in the build folder alone. The figures therefore rate the floorplan and the flow settings, not the detector's timing. The RTL of other units also changed between runs, which moved the worst path from run to run.

First placement
---------------

The first run used 1-track bus pins (0.42 um), a 90.72 um corridor, a placement density of 0.65, global-route adjustments of 0.65 on Metal2 and 0.5 on Metal3, and no repair after placement. Global routing ended with an overflow of 24. Two places overflowed:

- the west and east die edges at the bus pins, where every Metal3 track carried a pin and the 0.5 adjustment left half of them to routing,
- the mouth of the spine just south of the burst buffers.

The worst setup path ran from ``u_detector.capture_gamma[410]`` to ``u_detector.metric[120]`` at -0.314 ns. Its start drove 0.46 pF unbuffered, with a 2.7 ns slew and 1.9 ns of clock-to-output, above the library's 2.5 ns slew limit.

We spread the bus pins to two Metal3 tracks (0.84 um, 107 um for 128 bits), made the corridor 128.52 um (34 rows) to hold them, and added the repair of slew and load after global placement.

Logic in the channels
---------------------

The second run met setup (+0.095 ns) but overflowed by 138, all of it on Metal2 in the spine between ``u_bb0`` and ``u_bb1``. The placer had filled the corridor over the two macro columns and the 20 um of rows left in the spine with detector cells, and their nets ran north and south through the 60 um spine. We put soft placement blockages over the spine, the two LLR channels and the corridor over the columns, leaving the two bus stage regions and the corridor over the street open. Global placement keeps out of soft blockages, and buffers of later steps may still use them.

The third run routed with no overflow. After the next RTL change the same settings overflowed by 6, at the mouth of the street east of ``u_bb1`` and in the corridor over the job input, and the worst path was -0.441 ns (``u_detector.relative[8]`` to ``u_detector.quadrant[6]``).

Density and adjustments
-----------------------

On that floorplan we placed four variants side by side:

.. list-table::
   :header-rows: 1

   * - Variant
     - Density
     - Adjustment Metal2 / Metal3
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Overflow
   * - as before
     - 0.65
     - 0.65 / 0.5
     - -0.441
     - -10.35
     - 6
   * - A
     - 0.60
     - 0.65 / 0.5
     - -0.104
     - -0.55
     - 2
   * - C
     - 0.65
     - 0.5 / 0.4
     - -0.441
     - -10.35
     - 1
   * - D
     - 0.60
     - 0.5 / 0.4
     - -0.104
     - -0.55
     - 0
   * - E
     - 0.55
     - 0.65 / 0.5
     - -0.596
     - -4.57
     - 2

We took D. The lower adjustments give global routing more of Metal2 and Metal3 than the values that speed up detailed routing, so detailed routing time must be watched. With D and the RTL of the next change, placement met setup with +0.229 ns of slack at the slow corner with scan flops, ideal clocks, 5% derates and 0.26 ns uncertainty, and global routing ended without overflow. Hold was -0.53 ns before any hold repair, which the clock tree stage takes up.

Not checked here: detailed routing, hold repair, and the timing of the real branch-metric unit.
