Back end on the full design
===========================

The back end ran on the flow's first placement of the full design, 89,644 cells placed at 53.6% utilization with 8 detector units. At placement the worst setup slack was -1.062 ns, and the global route had 1 track of overflow. Every stage ran with 4 threads.

Placement and repair
--------------------

The worst path at placement started at ``u_detector.peak_partial[31]``, whose output drove 470 fF with a 2.75 ns slew and took 1.965 ns. The repair stage's limit repair mends such drivers first, and setup slack after repair was +0.246 ns at the slow corner with the tree builder's own tree. So the placement's figure was a slew and load fault, not the detector's loop.

Global route overflow
---------------------

::

    route: global route overflow 3 in route_congestion.rpt
    Error: route.tcl, 50 route: global route overflows by 3 tracks, so detailed routing does not start
    violation type: Horizontal congestion
            comment: capacity:22 usage:24 congestion:2
            bbox = (1634.4000, 1310.4000) - (1641.6000, 1317.6000) on Layer -

The route stage stopped before detailed routing, as it must. The overflow sat under the south-east corner of ``u_bb1``, where the pin edge meets the street, on Metal3 and Metal5. The nets there run east and west between band U and the street, some of them from ``u_bb0``'s wrapper. A trial run past the stop, kept in the build folder, routed in detail in 21 s with no marker on any signal net. That showed the reserve of the placement's global-route settings to be larger than detailed routing needs there. The route stage now keeps 0.25 of Metal3 and 0.10 of Metal5 in reserve instead of 0.3 and 0.15, and its global route has no overflow.

Clock trunk
-----------

The tree builder's own tree put its root buffer at (990, 314) um, east of the spine, and did not follow the planned trunk. The clock tree stage now places a root buffer under the ``clk`` pin and three taps in the spine, for band L, band U and the SRAM clock gates, and builds the trees from the taps. A first try hung the gates on the bands' trees, which left the SRAM pins up to 0.4 ns behind the flops and the skew at 0.644 ns, so the gates got their own tap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree builder's own tree
     - Spine trunk
   * - ``clk`` insertion and skew, slow corner, after extraction (own check)
     - 1.928 and 0.314 ns
     - 1.619 and 0.258 ns
   * - ``clk`` insertion and skew, fast corner
     - 0.822 and 0.126 ns
     - 0.696 and 0.094 ns
   * - Setup slack after repair, slow corner, estimated wires
     - 0.246 ns
     - 0.055 ns
   * - Worst setup and hold slack after extraction (ECO stage)
     - 0.399 and 0.050 ns
     - 0.273 and 0.095 ns
   * - Hold cells in the final layout
     - 1,165
     - 1,578, of them 814 delay cells
   * - Root and trunk nets, and their wire on Metal4 and Metal5 at twice the width
     - 368 and 100,621 um
     - 388 and 112,058 um

A try at advancing the SRAM clocks, as the plan allows, took the gates' tap ahead of the root buffer, straight off the ``clk`` pin. The port's driver then charged the 835 um wire to that tap as well, and the root buffer's slower input put every flop 0.35 ns later: insertion rose from 1.607 to 1.886 ns and skew from 0.240 to 0.440 ns after the tree. The try was dropped, and the SRAM clocks stay within the flops' spread (1.362 to 1.619 ns against 1.431 to 1.607 ns at the slow corner).

The spine trunk costs 0.126 ns of extracted setup slack and 413 hold cells, and it gives the plan's clock structure with 0.3 ns less insertion. Both layouts route with zero overflow and no signal marker.

Final figures
-------------

The spine-trunk layout has 94,057 cells with 1,428,022 um2 of cell area, 54.4% of the core with the macros, including 383 port buffers and 2,374 clock buffers. The project's checks passed on it: the clock check above, the trunk check, and the scan shift through all ten chains (chains of about 1,320 flops on ``clk`` and 128 on ``fe_clk``) with zero delays and with both corners' delays.

Sign-off ran on the spine-trunk layout with ``--only slack,electrical,clocks,routing,antenna,placement,macros,grid``, and every one of these checks passed::

    PASS  electrical   19 of 19 items passed, 329 s
    PASS  slack        39 of 39 items passed, 330 s
    PASS  clocks       16 of 16 items passed, 726 s
    PASS  routing      6 of 6 items passed, 739 s
    figures: die_area_um2=4.41e+06 core_area_um2=4.2247e+06 cell_area_um2=1.451e+06 wire_length_um=5.7959e+06 period_ns=8.55 setup_slack_ns=0.17298 hold_slack_ns=0.087042

Sign-off's ``equiv`` check then proved the netlist of this layout equal to the synthesized netlist of the placement, with ``scan_en`` and ``test_mode`` at 0 (6 of 6 items). The back end's own equivalence job against the RTL ended inconclusive (exit 2, 1,070 points that differ), because the detector, branch-metric unit, decoder and re-estimator RTL had changed in the checkout after that synthesis. It compared unlike designs and says nothing of the layout, so it is listed here and must be run again on a checkout whose RTL and placement agree.

Not checked
-----------

- The router's final check counted 12,013 markers on the supply nets (TopVia1 off-grid, cut shorts and cut spacings, Metal5 off-grid and spacing), all from the grid. Signal nets had none.
- The kit's DRC deck and LVS have not run on this GDS.
- Power, IR drop and the function checks were not run on this layout.
