Back end, first route to GDS
============================

The back end ran from the flow's placement of an intermediate netlist, 48,906 cells placed at 53.3% utilization with zero global-route overflow, through stitching, clock trees, repair, routing, fill, the ECO stage and the hand-off views. Every stage ran with 4 threads. Sign-off ran on the ECO stage's DEF with ``--only slack,electrical,clocks,routing,antenna,placement,macros,grid``.

Results
-------

::

    stitch: scan_en reaches 6648 of 6648 scan enables (0 inverted), at most 8 loads a net
    clk      func_slow    6404      1.636      1.377    0.259  u_detector.metric[134]$_DFFE_PP_/CLK
    route: overflow 0 in the last congestion table
    eco: func_slow    setup    0.710  tns      0.000  hold    0.191
    eco: func_fast    setup    2.845  tns      0.000  hold    0.053
    PASS  slack        39 of 39 items passed, 175 s
    PASS  routing      6 of 6 items passed, 351 s
    FAIL  electrical   18 of 19 items passed, 174 s
            fail port_buffers: 208 ports meet logic with no buffer or pad between: fe_bus_in[0], ...

The project's own checks passed on the ECO database: clock insertion 1.677 ns and skew 0.279 ns on ``clk`` at the slow corner (0.779 and 0.045 ns on ``fe_clk``), 249 root and trunk nets at twice the minimum width on Metal4 and Metal5, and the scan shift through all ten chains with zero delays and with the slow and fast delays. Each of the three checks failed on its planted bad input.

Findings and fixes
------------------

Hold repair added 2,865 buffers, nearly three times the plan's 1,000. Almost all of them pad SRAM inputs, which need up to 1.05 ns of hold at the slow corner, and the placement's list of unused cells keeps out the delay cells with the latches, so repair chained ``sg13g2_buf_1`` cells of about 0.15 ns each. Hold repair now frees ``sg13g2_dlygate4sd1_1`` to ``sd3_1``. Repeated on the same clock tree, it added 776 hold cells (618 of them delay cells), and slow-corner setup slack after repair rose from 0.115 to 0.561 ns.

Sign-off found 208 ports that meet logic without a buffer, the front-end bus inputs first. The repair stage now buffers every input and output port before its repairs.

The repair, route and ECO sessions read the constraints before any scene was defined, so the port budgets there had no reference pin and counted from the ideal clock edge. Only the clock tree stage read them again after the tree. Every session now defines its scenes, estimates the wires and then reads the constraints a second time.

The second run repeated every stage from the same placement with these three fixes.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Hold cells in the final layout
     - 2,908
     - 1,071, of them 585 delay cells
   * - Setup slack after repair, slow corner
     - 0.115 ns
     - 0.540 ns
   * - Sign-off setup slack
     - 0.662 ns
     - 0.586 ns
   * - Sign-off hold slack
     - 0.040 ns
     - 0.057 ns
   * - Sign-off ``electrical``
     - 18 of 19, ``port_buffers`` failed on 208 ports
     - 19 of 19
   * - Clock insertion and skew of ``clk``, slow corner (own check)
     - 1.677 and 0.279 ns
     - 1.671 and 0.286 ns

The second run's sign-off took ``--only slack,electrical``. Its cell area and wire length were not taken, and sign-off's layout checks ran on the first run alone.

Not checked
-----------

- The netlist was an intermediate one, before the full detector landed, so none of these figures holds for the final design.
- The router's own final check counted 5,536 markers, all on supply nets (3,345 cut shorts and 2,175 cut spacings on TopVia1, 16 Metal5 spacings). The same markers are on the placed database before any routing, so they come with the grid. Sign-off's routing check passed, but the kit's DRC deck has not run on this GDS, and LVS has not run either.
- Power, IR drop, equivalence and the function checks were not run on this layout.
