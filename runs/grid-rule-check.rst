Power grid rule check
=====================

The router's final check on the first routed design counted 5,536 markers, all on the supply nets, and the same markers stood on the placed database before any routing. We rebuilt the floorplan stage from clean exports of commit ``545b67c`` (the grid as it was) and ``f8f267b`` (the fixed grid), each with its own synthesis of the same RTL (1,310,971 um2 of cells, core 2,590.56 x 1,617.84 um). On each floorplan database we ran the router's checker, and we streamed a GDS of the grid and the twelve SRAMs for the kit's DRC deck (main rules, 4 parts, density left out). The deck ran in full on the fixed grid (9.4 minutes) and with its Metal2 to Metal5, Via2 to Via4, TopVia1 and TopMetal1 tables on the old one. No cell is placed at this stage, so the GDS holds no cells.

Cause
-----

Each overlap of a Metal5 bar strip with a TopMetal1 strap of the same net took a TopVia1 array centered on the overlap. pdngen had already put its own TopVia1 cuts there, from the followpin stacks of that net (two cuts 0.42 um either side of the strap's center) and from the SRAM straps (one row of nine). The two sets of cuts sat off each other's pitch, so they overlapped or came closer than 0.42 um. A pad over a strap also took a second array on top of the strap's.

::

    violation type: Cut Short
        srcs: net:VSS
        bbox = (26.5900, 1604.1900) - (27.0100, 1604.4300) on Layer TopVia1
    violation type: Metal Spacing
        srcs: net:VDD
        bbox = (1689.4300, 26.7700) - (1690.8900, 26.7800) on Layer Metal5

The Metal5 markers are at the south edge. A VSS strap over the south SRAMs bounds the first VDD strip along the whole edge, and east of those SRAMs the strip starts 0.01 um above the Metal5 landing of the VDD followpin stacks.

The strips were split into equal pieces and the arrays centered at the overlap's midpoint, which can fall off the 5 nm manufacturing grid. On the netlist that the back end routed (core 2,599.20 x 1,625.40 um) this gave 5,916 more markers (Off Grid, on TopVia1 and Metal5). On the floorplan of this run none were off the grid.

Fix
---

The taps script now draws each bar array in place of every pdngen TopVia1 via within 0.42 um of it, and keeps that via's Metal5 landing as a plain shape. A strap under a pad takes the pad's array alone. Strips, jumpers, pads and array centers are placed on the manufacturing grid. A Metal5 shape of a strip's net that ends less than 0.3 um from a strip without touching it is bridged to it. The jumpers went from 2 to 4 um, because the one beside a north pad carried 0.93 of its allowed current at 2 um. The floorplan stage now runs the router's checker on the grid and stops on any marker on a supply net. With the taps script of ``5851af3`` that check stopped the stage with 6,370 markers.

.. list-table::
   :header-rows: 1

   * - Figure (floorplan of ``f8f267b``)
     - Grid of ``545b67c``
     - Grid of ``f8f267b``
   * - Router markers on supply nets
     - 7,410 (4,292 cut shorts and 3,094 cut spacings on TopVia1, 24 Metal5 spacings)
     - 0
   * - Kit deck, TV1.a, TV1.b and M5.b
     - 3,163, 3,532 and 24
     - 0
   * - TopVia1 arrays to the bars
     - 993
     - 978, replacing 719 pdngen vias
   * - Metal5 bridges
     - 0
     - 24
   * - check_power_grid, VDD and VSS
     - pass
     - pass
   * - Worst static drop, VDD and VSS (162.7 mW estimate)
     - 7.03 and 6.24 mV
     - 7.03 and 6.23 mV
   * - Highest current share, VSS jumper beside a pad
     - 0.93 (2 um)
     - 0.59 (4 um)
   * - Wires or vias over 0.42 of the LEF limit
     - 0
     - 0

The drop and current figures come from the same uniform load as *Power grid, first estimate*, solved on the floorplan database and read by the grid report. The limit is 19.2 mV.

Two earlier floorplans were checked the same way with the router's checker. The floorplan of commit ``5851af3`` (core 2,611.68 x 1,632.96 um) went from 6,370 markers to 0, and the kit's deck on it went from 2,638 TV1.a, 3,156 TV1.b and 24 M5.b markers to none. That deck run had the bar fix with 2 um jumpers. The netlist that the back end routed went from 11,994 markers with the taps script of ``5851af3`` to 0 with that of ``f8f267b``.

Routed design
-------------

From a clean export of commit ``2182524``, which holds the fixed grid, the flow ran from synthesis through placement, stitching, clock trees, repair and routing in 5.2 minutes with 4 threads, and the finish stage streamed its GDS. The router's final report on that design was empty, and its checker run afresh on the routed database found no marker on any net, where the first routed design had 5,536 on the supply nets. The kit's deck ran on the finish stage's GDS with its metal, via and top-metal tables (Metal1 to TopMetal2, 8.6 minutes) and found only the 2,918 M2.b markers at the SRAM abutments described below.

====================================  ==============
Figure (route stage, ``2182524``)     Value
====================================  ==============
Setup slack, slow corner              0.549 ns
Hold slack, fast corner               0.075 ns
Global-route overflow                 0
Router markers, all nets              0
Cell area in the route stage          1,440,200 um2
Utilization                           55.6%
====================================  ==============

Not checked
-----------

- On the floorplans the kit's deck read the grid and the SRAMs alone. On the routed design it ran only its metal and via tables, since a full run did not finish in the time given (twelve front-end tables had completed with no marker when it was stopped). Its density rules and its extra rules were not run, and sign-off's drc did not run on the fixed grid.
- In every deck run, with either grid, 2,918 M2.b markers lie where SRAMs abut (``u_dec1_win0`` and ``u_fwd_lo`` among three pairs). The SRAM layouts reach 0.225 um past their LEF outlines, so the Metal2 of two abutting macros stands 0.05 um apart. This is a floorplan matter, not the grid's. The router's checker only warns about it.
- In each of the three full deck runs, 7,168 metal1_pin_Offgrid markers lie on pin shapes inside the kit's SRAM layouts. Whether sign-off's drc counts them was not checked.
- The load is the plan's estimate, not the workload's power.
