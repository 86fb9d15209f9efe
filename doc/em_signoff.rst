Marengo-TJD supply electromigration and static drop
===================================================

The block has two rails, ``VDD`` and ``VSS``, each fed from the chip's TopMetal2 through five taps on TopMetal1: three on the north edge and two on the south edge. The grid that carries the current from the taps to the cells and SRAMs is described in *Marengo-TJD power grid*. *Marengo-TJD plan*, section Power grid, sets two targets at the peak workload:

- every supply wire and via carries less than 0.42 of the technology LEF's DC limit (70% of the limit derated by 0.6, for a 125 C junction and 15 years of continuous service),
- the static drop on each rail is at most 1.6% of 1.2 V at the workload's power, and 2% at 1.25 times that power.

This note records how the currents are found and what the grid report gives for them. The sign-off command judges the drop. The current density is judged by the project's grid report (``scripts/grid_report.py``), which reads the sign-off command's own solution of the grid.

Load
----

The currents come from the sign-off command's ``power`` and ``ir`` checks. We read their scripts and logs in the run folder, and the command's help.

- The ``power`` check simulates the testbench's ``workload`` run on the final netlist, with ``clk`` at the level's period (7.69 ns from release 2.0, 8.55 ns before) and ``fe_clk`` at 9.616 ns. That run feeds four different four-iteration jobs back to back with the result sink always ready, and the testbench drives ``fe_bus_in`` with new random data at every ``fe_clk`` edge, so each bus bit toggles at 50%. The activity of every pin (all of them annotated in runs ``signoff-15``, ``signoff-17`` and ``signoff-19``) is averaged over the whole run, 666 us at 7.69 ns, in which the four jobs take 85,732 of the 86,567 ``clk`` cycles. The simulation has no cell delays, so glitch power is not counted.
- Power is computed with the typical corner's Liberty (``typ_1p20V_25C``) and the parasitics extracted at that corner. The project's sign-off configuration names no corner, and the typical one is the command's default.
- Each SRAM instance gets its datasheet power at one access per cycle at 130 MHz on top of its simulated power: 11.89, 3.35, 7.39 and 9.44 mW for the 512x64, 512x16, 64x64 and 256x64 macros, 85.6 mW for the 12 (10.70, 3.01, 6.65 and 8.49 mW, 77.0 mW, at 117 MHz up to release 1.3). These are the ``power.macro_mw`` figures of the locked limits. In runs ``signoff-15`` and ``signoff-17`` the simulated power of the 12 SRAMs is only 1.9 mW (87.5 mW with the datasheet figures), so the double count that the plan keeps as margin is about 2 mW, not the third that it expected.
- The ``ir`` check turns each instance's power into a current at 1.2 V, sets each layer's resistance to the kit's sheet and via values, and solves each rail on its own with OpenROAD's static analysis (``analyze_power_grid``). The rail is held at an ideal 1.2 V or 0 V over the five tap shapes. The solver writes the current of every resistor of its grid (``ir/NET.current.csv``) and the voltage at every cell and SRAM supply pin (``ir/NET.voltage.csv``). The command judges only the drop from the voltages.

The grid report reads those two files with the routed DEF that the check solved and the LEFs of the kit and the SRAMs. It gives every resistor the width of the layout shape that it lies on and sums the via resistors of each via or via array of the layout.

Corner
------

Electromigration wears a wire by the mean current that it carries over its service life. A block spends that life at the nominal supply, and a die of typical process is the expected case, so we judge the current of the typical corner. Temperature enters through the bound. The kit's limits hold for fewer than 0.01% failures after 11 years at 105 C (*SG13G2 Process Specification*, Rev. 1.2, section 2.15 and appendix A.v), and the specification's factor of 0.6 carries them to 125 C and 15 years.

The other corners change the current little. Switching current scales with the supply, so the slow corner's 1.08 V draws about 10% less and the fast corner's 1.32 V about 10% more. The fast corner stands for a fast die at the top of the supply tolerance and at -40 C, which is not the mean of a life. Leakage rises with temperature, but at 125 C the slow corner's Liberty gives 0.083 mW for all standard cells of the block and 0.012 mW for the 12 SRAMs, against 181.4 mW of workload power in run ``signoff-8``.

Taps
----

The five taps of each rail are the ports of its block pin in the DEF, all on TopMetal1. At the north edge ``VDD`` has 24 x 10 um pins on its TopMetal1 bar, and ``VSS`` has 24 x 24 um pads just inside the bar, each with TopVia1 arrays down to the ``VSS`` Metal5 strips beneath. At the south edge the roles swap.

The solver holds every node inside a tap shape at the supply, so the chip's TopMetal2 and TopVia2 above the tap are not part of the solution. The report takes a tap's current as the sum over the resistors that cross the tap's outline, which are the TopMetal1 segments that leave the pin and the TopVia1 segments from the pin down to Metal5. For each tap it gives the most loaded of those TopMetal1 segments and the TopVia1 arrays inside the pin.

The report fails when a rail does not have exactly three taps within 50 um of the north edge and two within 50 um of the south edge, when a tap carries no current, and when the taps of a rail together differ by more than 2% from the workload's power over 1.2 V. The last check catches a DEF whose taps are not where the solution was fed. It needs the run's ``report.json`` beside the ``ir`` folder, and the report says so when that file is missing.

Bounds
------

The bound of every layer is 0.42 times its ``DCCURRENTDENSITY AVERAGE`` in the technology LEF:

- On a routing layer the LEF value is in mA per um of width, and the bound of a segment is 0.42 times the value times the width of its shape.
- On a cut layer the report reads the LEF value per cut, because the kit's process specification gives the via limits in mA per via (*SG13G2 Process Specification*, section 2.15). The bound of a via is 0.42 times the value times its number of cuts. Read per square micron instead, the Via1 to Via4 limits would be 28 times lower.
- The process specification gives narrow Metal1 lines (0.16 to 0.36 um) a fixed 0.36 mA and narrow Metal2 to Metal5 lines (0.2 to 0.3 um) 0.6 mA. The width rule gives no more than that on such lines, and the followpins are 0.44 um wide.

A solver resistor has two end points. Its width is that of the layout shape that holds both ends and runs the resistor's way. A resistor across a shape, such as a hop from a via to the middle of a strip, takes the shape's width. A resistor whose ends lie on two shapes that meet takes the narrower one. A special wire ends at its DEF points unless the DEF gives an extension, as OpenROAD writes them.

Before this record the report extended every special wire by half its width at both ends, and took the widest shape that held a resistor's ends even where the resistor crossed it. The DEF gives two of the south ``VDD`` Metal5 strips, 2,626 um long and 9.9 um high, as paths 2,626 um wide, so the report stretched them over most of the core and gave the ``VDD`` Metal5 resistors there a width of 2,636 um. It also gave the TopMetal1 strap leaving the south ``VDD`` pad near W/4 the pad's 24 um. On run ``signoff-5`` the most loaded ``VDD`` Metal5 segment read 0.211 of the bound and the most loaded supply wire 0.643, where the corrected report reads 0.763 for both.

Results
-------

.. include:: generated/em_tables.rst

In run ``signoff-19`` (release 3.0, at 149.3 mW and 130 MHz, on the 2594.40 x 1621.62 um die with the same five taps a rail) nothing lies above 0.67 of the bound, and the static drop is 0.602% on ``VDD`` and 0.471% on ``VSS``. The most loaded places are at the south ``VDD`` tap near W/4 and at the north ``VSS`` taps:

- The ``VDD`` tap on the south edge near W/4 carries 33.4 mA, 27% of the rail. The ``VDD`` Metal5 strips beside its TopVia1 arrays reach 0.666 of the bound, the Via4 arrays beneath them 0.515, the Metal4 supply pins 0.469, and the TopMetal1 leaving the tap 0.287.
- The Metal5 of ``VSS`` at the north tap near W/2 reaches 0.604, and the most loaded followpin, on ``VDD`` Metal1, 0.523.

On the compact die of run ``signoff-17`` (148.4 mW) the drop was 0.611% and the most loaded wire, at the same south ``VDD`` tap, 0.579 of the bound; the causes of the difference were not analyzed. Release 2.0 (run ``signoff-15``, at 154.7 mW) had 0.433% and 0.663.

.. figure:: images/grid_drop.png
   :width: 100%

   Worst drop in each 10 um square of the core in run ``signoff-19``, ``VDD`` above and ``VSS`` below. Boxes are the SRAMs, black marks the taps.

.. figure:: images/grid_em.png
   :width: 100%

   Current on Metal5, the most loaded wire layer, as a share of its bound in run ``signoff-19``, with each rail's most loaded place magnified below.

Not covered
-----------

- Signal and clock nets. Only the supply nets are judged. The clock trunks' width is a separate check (``make check-trunks``).
- AC limits. The report judges the average current against the LEF's DC limit. RMS limits for self-heating and peak limits are not checked, and the LEF gives none.
- The inside of the SRAMs. Their LEF supply pins are part of the grid and are judged, but each SRAM's power enters at its pins, and its own grid is not modeled.
- The chip's TopMetal2 and TopVia2. The taps are ideal sources over their whole TopMetal1 shape, so crowding inside a tap and in the chip's via to it are not in the figures. The TopVia2 cuts that each tap needs are given in *Marengo-TJD integration notes*, section Supply.
- The short Metal1 links from a followpin into a cell's own pin shape. The DEF does not give the width of the cell's pin, so the report counts these links and gives the largest current without judging it.
- Dynamic drop, and current at other corners or activities than the ``workload`` run.

Checks of the report
--------------------

``make grid-report-bad`` runs the report on the cases in ``tests/cases/grid``. Two of them must pass. Each of the others must fail with its own messages: a drop and a current over the limit, an unreadable number, a missing file, a missing tap, an extra tap that carries nothing, and narrowed straps and a thinned via array at the taps, one of them a strap that the report before this record judged on the pad's width. The cases are listed in that folder's README.

Regeneration
------------

The generated tables and both pictures come from one command on the run's own files:

.. code-block:: sh

   make grid-em-record GRID_RUN=NAME GRID_DEF=build/backend/eco.def GRID_IR=build/signoff/marengo_tjd_130/ir

It writes ``doc/generated/em_tables.rst``, ``doc/images/grid_drop.png`` and ``doc/images/grid_em.png``, and keeps the full report in ``build/checks/grid_record``. The pictures need the KLayout Python module (``GRID_PYTHON``, by default ``$PYTHON_EXE``). The figures quoted in the text above are from run ``signoff-17`` and must be read again from the tables after a new run.
