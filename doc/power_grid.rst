Marengo-TJD power grid
======================

The grid has two rails, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins join ``VDD`` and their ``VSS!`` pins join ``VSS``. Metal1 followpins feed the rows and are stacked straight up to TopMetal1 straps that run north-south. Metal5 straps run east-west across every SRAM's Metal4 supply pins and, sparsely, over the rows. Each rail is fed by five block pins on TopMetal1, where the chip's TopMetal2 lands: three on the north edge near W/6, W/2 and 5W/6, and two on the south edge near W/4 and 3W/4. Edge bars carry the tap current east and west. TopMetal2 is left to the chip.

The scripts are ``flow/pdn.tcl`` (rails, straps and macro grids) and ``flow/taps.tcl`` (bars, pads and block pins). They run after macro placement and find the rows, the macros and their supply pins by query, so they follow the floorplan.

Load and limits
---------------

We size the grid for the peak workload of *Marengo-TJD plan*, section Power grid, with the SRAMs counted twice as that section asks.

=====================================  =========  ===========================================
Part                                   Power      Source
=====================================  =========  ===========================================
Standard cells, bus toggling at 50%    60.0 mW    estimate, upper end of 40 to 60 mW
12 SRAMs at one access per cycle       77.0 mW    datasheet, typical corner
SRAMs' simulated share                 25.7 mW    estimate, a third of the datasheet power
Total                                  162.7 mW   135.6 mA per rail at 1.2 V
=====================================  =========  ===========================================

Both estimates are replaced by the workload's own power once it exists. The limits then give, per rail:

- Static drop at most 1.6% of 1.2 V, which is 19.2 mV at this load (2% at 1.25 times).
- Current at most 0.42 of the technology LEF's DC limit (``DCCURRENTDENSITY``) on every supply wire and via.

==========  ===============  ===============  ==================
Layer       Sheet or via     LEF DC limit     Allowed (x 0.42)
==========  ===============  ===============  ==================
Metal1      0.135 ohm        1.0 mA/um        0.42 mA/um
Metal5      0.103 ohm        2.0 mA/um        0.84 mA/um
TopMetal1   0.021 ohm        15 mA/um         6.3 mA/um
Via1-Via4   20 ohm a cut     0.4 mA a cut     0.168 mA a cut
TopVia1     4 ohm a cut      1.4 mA a cut     0.588 mA a cut
==========  ===============  ===============  ==================

Straps
------

**TopMetal1 straps** are 8 um wide at a 40 um pitch per rail, VSS and VDD 20 um apart. With the core's mean current density J (135.6 mA over 4.19 mm2) and straps fed from both edges, the drop to the middle of the core is J p R H^2 / (8 w) = 1.1 mV for p/w = 5 and H = 1,618 um. The pitch is set by the spine instead. Its rows are about 20 um wide between the macro halos, and they are removed unless a strap of each net crosses them with 2 um to spare, which needs p/2 - w at most 15.7 um. The script then picks the offset that reaches the most rows (all of them on the current floorplan). The straps cover 40% of TopMetal1, which meets its 25% minimum density without fill.

**Followpin stacks** take two cuts on each level. A crossing feeds at most 0.04 mA (0.02 mA a cut, against 0.168), and the narrow stack blocks fewer Metal2 and Metal4 tracks.

**Metal5 over the rows** runs parallel to the followpins, so it cannot feed them. The straps are 1.6 um wide at 83.16 um (22 rows), each placed beside the other rail's followpin, because a Metal5 strap over a followpin of its own net stops the stack of that followpin. They add a little east-west spreading and nothing else.

**SRAM grids** have 1.6 um Metal5 straps at a 15 um pitch per pair over each macro, joined to the Metal4 pins below and the TopMetal1 straps above. The pitch puts at least one strap of each net inside the shortest pin span, the 18.9 um of ``VDDARRAY!`` on the 64x64 macros. A 512x64 macro draws 11.9 mA (14.3 mW) over 64 pins of each rail.

Edge bars and taps
------------------

At the north edge the ``VDD`` bar is on TopMetal1 and the ``VSS`` bar on Metal5 under it. At the south edge the roles swap. The other rail's TopMetal1 straps stop 2 um short of the bar, so no strap crosses a bar of the other net on its own layer.

- A north tap feeds about a fifth of the rail current (27 mA), half of it each way over W/6 = 438 um of the 2,631 um die. A 10 um TopMetal1 bar drops 0.0136 A x 219 um x 0.0021 ohm/um = 6.3 mV by hand, with 1.36 mA/um against 6.3 allowed. The same current over the south taps' span of W/4 gives 9.4 mV. The full solution below is lower, because the straps and the SRAM grids share the east-west current.
- The Metal5 bar has the same resistance when it is 0.103 / 0.021 = 4.9 times wider, so the script draws 50 um of Metal5. It is cut into east-west strips of at most 9.9 um (the wide-metal spacing starts at 10 um) between the other rail's via stacks and macro straps, and 4 um jumpers join the strips under the TopMetal1 bar to those further in. The jumper beside a north pad carries the most, 2.0 mA against 3.36 mA allowed. At the first width of 2 um it carried 1.6 mA against 1.68. In the run recorded as *Power grid rule check* the bars are 55.0 um of Metal5 over 61.6 um (north) and 50.9 um over 73.0 um (south).
- The rail whose bar is on TopMetal1 has its pins on the bar. The other rail has 24 x 24 um TopMetal1 pads between the straps just inside the bar, with TopVia1 arrays down to its Metal5 strips. Pads stay under the 35 um plate size that needs slits.

Bar vias and rules
------------------

Each overlap of a Metal5 strip with a TopMetal1 strap or pad of the same net takes one TopVia1 array, at the LEF's 0.84 um cut pitch with 0.42 um of TopMetal1 and 0.1 um of Metal5 around the cuts. A pad covers the strap beneath it, so that stretch of the strap takes the pad's array alone. Strips, jumpers, pads and array centers are placed on the 5 nm manufacturing grid.

pdngen has already put TopVia1 cuts into many of these overlaps, from the followpin stacks of the strips' own net and from the SRAM straps. They are off the array's pitch and would short or crowd its cuts, so the script removes every one that comes within 0.42 um of an array and keeps its Metal5 landing as a plain shape. Where a Metal5 shape of the strips' net ends less than 0.3 um from a strip without touching it, a bridge joins the two. On the south edge this is a followpin stack 0.01 um below the first strip beyond an SRAM strap.

The floorplan stage then runs the router's checker on the grid and stops on any marker on a supply net. Its report is ``reports/grid_drc.rpt`` in the stage's folder.

Results
-------

The run recorded as *Power grid rule check* built the grid on the floorplan of commit ``f8f267b`` (1,310,971 um2 of cells, core 2,590.56 x 1,617.84 um), placed a uniform cell load of 60 mW on the rows and gave each SRAM its datasheet power times 4/3. The sources were the block pins at 1.2 V and 0 V. The grid report read every supply wire and via of the solution.

=====================================  ==================  ==================  ========
Figure (162.7 mW, estimate)            VDD                 VSS                 Limit
=====================================  ==================  ==================  ========
Worst static drop                      7.03 mV             6.23 mV             19.2 mV
Worst static drop                      0.59%               0.52%               1.6%
Same, scaled to 1.25 times             0.73%               0.65%               2%
Highest wire share of allowed current  0.26, north bar     0.59, jumper        1
Highest via share of allowed current   0.11, stack cuts    0.13, TopVia1       1
Wires or vias over the limit           0                   0                   0
=====================================  ==================  ==================  ========

These are estimates, since the load is uniform and the SRAM currents are datasheet figures. The run recorded as *Power grid, first estimate* read an earlier floorplan (core 2,089.92 x 1,307.88 um) and gave 5.71 and 5.32 mV.

The routed design's drop and current density at the workload's own power are recorded in *Marengo-TJD supply electromigration and static drop*.

Global routing of the placed design of the first estimate (49,864 nets, adjustment 0.3 on Metal2 to Metal5) with and without the grid:

=========  ===================  ================  ========
Layer      Capacity, no grid    With the grid     Change
=========  ===================  ================  ========
Metal2     470,342              444,678           -5.5%
Metal3     518,322              515,946           -0.5%
Metal4     466,719              441,055           -5.5%
Metal5     709,736              546,027           -23.1%
=========  ===================  ================  ========

Overflow was zero in both, and usage rose from 21.8% to 24.4%. Most of the Metal5 loss is the two bars and the SRAM grids.

Open points
-----------

- The figures rest on an assumed load. The floorplan now holds 1.31 mm2 of cells, against the 550,000 um2 of the one that the first estimate read, so the true load is likely higher. Sign-off's own drop and current files replace these figures once the workload's power exists.
- pdngen reports Metal5 straps that end at a macro halo without a TopVia1 (PDN-0110). These ends are joined by the rest of their strap and carry no current of their own.
- Over the south SRAMs the Metal5 strips under the ``VSS`` bar are joined only east of the macros (3 jumpers), since the SRAM straps block the others.
