Power grid, first estimate
==========================

The grid (``flow/pdn.tcl``, ``flow/taps.tcl``) was built on the flow's floorplan, with the outline set for 550,000 um2 of cells (core 2,089.92 x 1,307.88 um, twelve SRAMs in their slots). The drop was then solved on both rails with the block pins as sources, under an assumed load of 60 mW of cells spread evenly over the rows and each SRAM at its datasheet power times 4/3 (102.7 mW). The load script and its outputs stayed in the build folder and are not part of the repository.

Cause and fixes
---------------

The first grid used 10 um TopMetal1 straps at a 60 um pitch. The spine rows, about 20 um wide between the macro halos, met a strap of one net only, so the grid step removed 133 of them (PDN-0253) and the spine lost its rows. Narrow strap pairs added for the spine were dropped by the grid step, so the straps became 8 um at a 40 um pitch, which reaches a 20 um row with both nets, and the script now picks the offset that reaches the most rows.

Metal5 straps laid over a followpin of their own net left that followpin without a stack (PDN-0178, unable to repair channels). The straps now sit beside the other rail's followpin.

=========================================  ==================  ==================
Figure                                     10 um at 60 um      8 um at 40 um
=========================================  ==================  ==================
Rows reached by both nets                  346 of 491          491 of 491
Rows removed by the grid step              133                 0
check_power_grid, VDD and VSS              pass                pass
=========================================  ==================  ==================

Results
-------

::

    pdn: TopMetal1 straps from 2.0 um, reaching 491 of 491 rows
    taps: north: VDD bar 10.0 um on TopMetal1, VSS bar 8 strips 53.0 um on Metal5 over 61.6 um with 51 jumpers
    taps: south: VSS bar 10.0 um on TopMetal1, VDD bar 9 strips 50.9 um on Metal5 over 73.0 um with 2 jumpers
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    Net VDD  Total power 1.63e-01 W  Worstcase IR drop 5.71e-03 V  Percentage drop 0.48 %
    Net VSS  Total power 1.63e-01 W  Worstcase IR drop 5.32e-03 V  Percentage drop 0.44 %

The highest current shares of the allowed 0.42 of the LEF limit were 0.50 on Metal5 (2.64 mA on a 6.34 um strip of the south bar), 0.27 on TopMetal1 (16.7 mA on the south bar), 0.23 on the followpins and 0.12 on the stack cuts.

Global routing of the flow's placed design (49,864 nets) lost 5.5% of Metal2 and Metal4 capacity and 23.1% of Metal5 to the grid, with zero overflow with and without it.

Not checked
-----------

- The load is assumed. No workload power, sign-off ``ir`` run or grid report exists yet.
- TopVia1 and Via4 arrays were not checked cut by cut, and only the highest-current pieces of each layer were held to the limit.
- Detailed routing and DRC of the bars, pads and jumpers have not run.
