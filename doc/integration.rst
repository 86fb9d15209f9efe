Marengo-TJD integration notes
=============================

These notes are for the chip team that places Marengo-TJD. The block's function and ports are in *Marengo-TJD interface*, its floorplan and budgets in *Marengo-TJD plan*.

Placement and pins
------------------

The block is a 1.6:1 rectangle with its long side west to east. Its pins are on the edges that face their partners:

- job input ``s_axis_*`` on the north edge, where the staging buffer abuts,
- results ``m_axis_*`` on the south edge,
- ``fe_bus_in`` on the west edge and ``fe_bus_out`` on the east edge, bit ``i`` of both at the same height in bit order from the north, inside the north corridor,
- ``clk`` and ``rst_n`` on the south edge under the spine channel,
- ``fe_clk``, ``scan_in[9:8]`` and ``scan_out[9:8]`` at the corridor, west and east,
- the other test ports on the south edge.

Pins on the north and south edges are on Metal4, those on the west and east edges on Metal3, except ``fe_clk``, which is on Metal5 so that its root net leaves the edge on its trunk layer. Signals use Metal1 to Metal5 only. TopMetal2 is free for the chip over the whole block.

Supply
------

Each rail takes five taps from the chip's TopMetal2: three along the north edge near W/6, W/2 and 5W/6, and two along the south edge near W/4 and 3W/4. The taps are block pins on TopMetal1. The chip's grid must bring each tap its share of the block's current with its own drop inside the chip's budget, because the block's 2% at 1.25 times peak power is its own share of the limit and the drops add.

Timing at the boundary
----------------------

Budgets count from the mean clock arrival at the block's registers, so the chip can time the block from its Liberty view without knowing the tree.

- ``s_axis_*``: 3.4 ns in and out of the 8.55 ns period, for a staging buffer that abuts.
- ``m_axis_*``: 4.3 ns in and out, for a consumer across the die. The outputs drive 50 fF.
- ``fe_bus_*``: 4.3 ns in and out of the 9.615 ns ``fe_clk`` period.
- Test and BIST ports: half the period.
- ``rst_n`` is asynchronous and synchronized inside.

``fe_clk`` and ``clk`` are asynchronous, and no path joins them inside the block.

Test
----

Scan has 8 chains on ``clk`` and 2 on ``fe_clk``, with ``scan_en`` and ``test_mode`` held at 1 in shift at 25 MHz. In ``test_mode`` the reset synchronizer is bypassed and the SRAMs are disabled. Each ``clk`` chain ends on a flop whose value is known from reset on, so ``scan_out[7:0]`` are known in functional mode once the core reset has been released; ``scan_out[9:8]`` follow the bus registers and are known two ``fe_clk`` cycles after ``fe_bus_in`` is. Memory BIST is started by a rising edge of ``mbist_start`` in functional mode, at speed, and reports on ``mbist_done`` and ``mbist_fail``.
