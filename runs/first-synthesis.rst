First synthesis and placement of all units
==========================================

The first runs with every unit written took synthesis at the slow corner with the func constraints, the floorplan from the scan-swapped cell area, and timing-driven placement with slew repair. The RTL moved between runs, first at 16 and then at 8 ACS units, so each row of ``runs.csv`` names the build it came from. Run full-4 is commit 95997cd, rebuilt from a clean export with the same figures, and the layout picture comes from it. Synthesis keeps every register by name, which costs about 5% of cells.

Cells per unit
--------------

Counts are cells per top-level instance in the synthesized netlist, each SRAM counted with its wrapper (one macro and about 80 to 380 cells).

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan at 16 units
     - Run full-2, 16 units
     - Run full-4, 8 units
   * - ``u_detector`` (with ``u_bmu`` and the re-estimator)
     - 23,200
     - 61,003
     - 52,404
   * - of it ``u_detector.u_bmu``
     - 7,000
     - 32,717
     - 31,620
   * - ``u_decoder0`` and ``u_decoder1``
     - 10,000
     - 20,160
     - 20,263
   * - ``u_sequencer``
     - 2,000
     - 1,639
     - 1,617
   * - ``u_job_input``
     - 1,500
     - 1,100
     - 1,096
   * - ``u_mbist``
     - 1,200
     - 946
     - 941
   * - ``u_result_output``
     - 800
     - 780
     - 802
   * - ``u_passthrough``
     - 256
     - 256
     - 256
   * - SRAM wrappers, reset synchronizer and top
     - 450
     - 1,922
     - 1,893
   * - Total
     - 39,400
     - 87,818
     - 79,284

Registers were 10,366 at 16 units and 10,807 at 8. At 8 units the design stands at 2.5 times the planned 32,000 cells, within the limits' ceiling of 64,000 plus half, but far from the plan. The branch-metric unit is 4.5 times its estimate and the decoders twice theirs, so the planned size must be corrected in the specification from these counts.

Floorplan
---------

The outline follows the cell area. At 8 units the scan-swapped cells take 1.33 mm2 and the core is 2,599 x 1,625 um, so the street between the columns and the LLR stores is 733 um wide instead of the plan's 220. The macro slots, halos and channels are as planned, and the floorplan check (utilization 52.0%, keep-outs, pin sides, orientations, pin edges, 10 chains, layers) passed on run full-3.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
   * - full-1, adjustments 0.5 / 0.4
     - -0.356
     - -1.11
     - -0.631
     - 15
   * - full-2, adjustments 0.4 / 0.3
     - -0.350
     - -7.60
     - -0.611
     - 0
   * - full-3, later RTL
     - -0.689
     - -8.25
     - -0.591
     - 0
   * - full-4, 8 units (95997cd)
     - -1.062
     - -100.14
     - -0.547
     - 1

Timing is at the slow corner with scan flops, ideal clocks, 5% derates and 0.26 ns uncertainty. Hold is before any hold repair. At 16 units the worst paths ran from the branch-metric unit into the detector's capture register, about 40 cells deep (``u_detector.u_bmu.energy[24][8]`` to ``u_detector.capture_gamma[458]``, -0.350 ns in full-2; ``u_detector.u_bmu.hypothesis_sum[28][14]`` to ``u_detector.capture_gamma[269]``, -0.689 ns in full-3). At 8 units the worst path runs from ``u_detector.peak_partial[31]`` to ``u_detector.relative[80]`` at -1.062 ns, over the -0.43 ns target, and the detector's output path needs another register stage or a shorter compare.

With run full-1's overflow at two macro corners beside the street, the global-route adjustments came down to 0.4 on Metal2 and 0.3 on Metal3. The placement of full-2 was the same, and its overflow fell to zero. Run full-4 still overflowed by one at the same kind of corner.

The placed netlist of full-4 (89,644 cells, scan chains stitched) was proved equal to the RTL with ``scan_en`` held at 0 and the scan outputs left out. Crossings and glitches are not judged by that proof.

Not run: clock tree, hold repair, detailed routing and DRC.
