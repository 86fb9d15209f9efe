Back end on the committed design
================================

This run took the whole flow from a clean copy of commit 7085494: synthesis (78,176 cells), floorplan, placement (88,435 cells at 53.7% utilization, setup slack +0.005 ns, 4 tracks of global-route overflow in the placement's estimate) and the back end to GDS and views. The first pass failed the trunk check. The clock tree stage was then changed as committed in 2669b44, and every stage from the tree on ran again. Every stage ran with 4 threads.

Trunks under the supply bar
---------------------------

::

    check_trunks: FAIL clknet_8_187__f_clk_band_u20194: 19.7 um on Metal3 below Metal4
    check_trunks: FAIL clknet_8_187__f_clk_band_u20194: 26.9 um on Metal3 below Metal4
    check_trunks: FAIL clknet_8_187__f_clk_band_u20194: 56.4 um of pin access for 5 pins
    check_trunks: 5 faults

Three trunk nets of band U's tree ran east and west on Metal3, near (2,140, 1,630) um. At the north edge the VSS bar covers Metal5 from edge to edge between 1,599.5 and 1,661.2 um, and Metal4 runs north and south, so a trunk whose buffers sit in that band has no upper layer for its horizontal runs. The clock tree stage now finds the bars' bands from the grid's full-width Metal5 shapes and moves every clock buffer that a trunk feeds out of them before legalizing (39 buffers here). The leaf nets still reach the flops inside the band on any layer. After the change the trunk check passed, and insertion and skew after the tree were unchanged (1.680 and 0.336 ns at the slow corner).

Results
-------

::

    route: overflow 0 in the last congestion table
    [INFO DRT-0199]   Number of violations = 0.
    eco: func_slow    setup    0.477  tns      0.000  hold    0.243
    eco: func_fast    setup    2.869  tns      0.000  hold    0.064
    check_clocks: clk     func_slow  10513 sinks, insertion 1.687 ns, skew 0.348 ns: pass
    check_clocks: clk     func_fast  10513 sinks, insertion 0.727 ns, skew 0.161 ns: pass
    check_trunks: 465 root and trunk nets (clk 456, fe_clk 9), 109382 um at 2 times the minimum width on Metal4 and Metal5, 1122 um of pin access
    scan_shift: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - After the trunk fix
   * - Trunk check
     - 5 faults on 3 nets
     - pass
   * - Worst setup and hold slack after extraction (ECO stage)
     - 0.312 and 0.070 ns
     - 0.477 and 0.064 ns
   * - Router markers at the end of detailed routing
     - 0
     - 0

The final layout has 92,562 cells with 1,419,028 um2 of cell area, 54.6% of the core with the macros. Of its 1,432 hold cells, 886 are delay cells. The router's final check found no marker on any net, supply nets included, so the grid markers of the earlier runs are gone with the grid of this commit. The scan shift passed through all ten chains with zero delays and with the slow and fast delays.

Sign-off
--------

Sign-off ran on the layout after the trunk fix with ``--only slack,electrical,clocks,routing,antenna,placement,macros,grid,equiv,structure,crossings``. Ten checks passed and ``electrical`` failed::

    FAIL  electrical   17 of 19 items passed, 291 s
            fail slew/func/slow_1p08V_125C: 7 pins over; worst u_bb0.rdata[28]$_DFF_P_/RESET_B 2.56 ns (at most 2.507), ...
    PASS  slack        39 of 39 items passed, 292 s
    PASS  routing      6 of 6 items passed, 696 s
    figures: ... cell_area_um2=1.4396e+06 wire_length_um=5.7984e+06 period_ns=8.55 setup_slack_ns=0.36838 hold_slack_ns=0.051721

Seven reset pins of ``u_bb0``'s read-data flops had 2% more slew with extracted wires than the limit, which the estimated wires of the repair stages had met. The repair stage now keeps 10% of every slew and load limit in hand, and the ECO stage repairs limits on the extracted wires before it repairs timing. A 5% margin in the route stage's repair as well left 1 track of overflow after that repair, so the route stage stopped before detailed routing, and that margin was dropped.

The next sign-off passed the slew limits and found one load over its limit, ``rebuffer8320/Y`` at 318.3 fF against 300, which the ECO stage's nominal extraction had passed. Sign-off's slow corner takes the maximum RC, about 11% over the nominal rules, so the ECO stage now repairs limits with 12% in hand. It also holds the clock buffers fixed during its repairs, because the first limit repair there resized clock buffers and rerouted their trunks. The last layout passed ``slack``, ``electrical``, ``clocks``, ``routing`` and ``antenna``::

    PASS  electrical   19 of 19 items passed, 354 s
    PASS  slack        39 of 39 items passed, 356 s
    PASS  clocks       16 of 16 items passed, 628 s
    PASS  routing      6 of 6 items passed, 636 s
    figures: wire_length_um=5.79e+06 period_ns=8.55 setup_slack_ns=0.3587 hold_slack_ns=0.050574

It has 92,613 cells with 1,421,370 um2 of cell area (54.7% of the core with the macros) and 1,485 hold cells, 885 of them delay cells. Its clock check gave 1.687 ns of insertion and 0.347 ns of skew on ``clk`` at the slow corner (0.727 and 0.156 ns at the fast one), and the scan shift passed with zero delays and with both corners' delays. ``placement``, ``macros``, ``grid``, ``equiv``, ``structure`` and ``crossings`` ran on the layout before the limit fixes and passed there, and were not run again.

The trunk check failed on that last layout, and this stands as a miss::

    check_trunks: FAIL fe_clk: 5.0 um on Metal4 at the minimum width
    check_trunks: FAIL fe_clk: 7.0 um of pin access for 2 pins

The root net of ``fe_clk`` leaves its Metal3 pin on the west edge through 5.0 um of Metal4 at the minimum width before it widens, where the check allows 3 um of pin access. The route stage made this route when it ran again after the repair margin changed. The run before it routed the same net within the allowance. No fix has been tried yet. Two are open: the ``fe_clk`` pin on Metal4 instead of Metal3, or a root buffer placed against the pin.

Not checked
-----------

- The kit's DRC deck and LVS have not run on any GDS of this run. A DRC run on an earlier run's GDS was stopped before it ended, to leave the cores to these runs.
- Power, IR drop, the function checks and the equivalence job against the RTL were not run on this layout.
- The run's clean copy holds commit 7085494 with the back end's scripts as of commit 1cf2ebf, and its build folder is not kept in the repository.
