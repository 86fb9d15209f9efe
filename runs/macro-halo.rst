Macro halo of 30 um at 8 detector units
=======================================

After the detector's relative-metric path was cut (commit ``5bd29dc``), placement at 8 units reached a setup slack of -0.250 ns at the slow corner, with a global-route overflow of 1:

::

    violation type: Horizontal congestion
        comment: capacity:22 usage:23 congestion:1
        bbox = (1634.4000, 1303.2000) - (1641.6000, 1310.4000) on Layer -

The overflowing edge lies at the south-east corner of ``u_bb1``, where the burst buffer's south-facing pins meet the street. The 20 um halo left too few tracks around the corner for the nets that turn there into the street. We widened every macro halo to 30 um, inside the plan's range of 20 to 40 um. The outline is set by utilization and did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Halo 20 um (``5bd29dc``)
     - Halo 30 um (``3d7e1aa``)
   * - Worst setup slack, slow corner
     - -0.250 ns
     - -0.099 ns
   * - Total negative slack
     - -3.497 ns
     - -0.172 ns
   * - Global-route overflow
     - 1
     - 0
   * - Cells after placement
     - 92,195
     - 92,322
   * - Utilization after placement
     - 53.6%
     - 53.6%

The worst path now runs from the branch-metric unit's hypothesis sums into the detector's ``capture_gamma`` register, which is inside the 5% of the period that the placement stage aims at. Both runs rebuilt synthesis from a clean export of their commit. Hold was not repaired at this stage.
