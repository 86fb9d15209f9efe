Closure on the 1.6:1 outline
============================

Run ``signoff-5`` passed sign-off, but reading it as the block's owner found five points: the die was not 1.6:1, 1,937 buffers and inverters carried constants, synthesis kept constant and equal registers, the reset in scan shift was listed and not shown, and the corrected planned size was not entered per unit. Each was fixed at its cause. The figures below come from trial builds in a scratch folder, with the same scripts, and from the whole runs ``signoff-6`` to ``signoff-8``, whose records are in *Whole sign-off runs on the frozen RTL*. ``signoff-8`` is release 1.0. The RTL is unchanged (``d8e1c63``).

Outline
-------

The floorplan stage applied the aspect ratio to the core and then added the supply margins, so the die, which is what the chip sees in the LEF and the DEF, came out 1.581:1. It now solves for the die height that gives a 1.6:1 die around a core at 52% starting utilization, and rounds the core to whole rows and sites (``flow/floorplan.tcl``). The floorplan check prints both aspect ratios and fails a die that is off 1.6:1 by more than one site of width and one row of height (6.53 um). It failed on the ``signoff-5`` floorplan and on the planted bad floorplan, and passes on the new one.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-5``
     - ``signoff-8``
   * - Die
     - 2,629.92 x 1,663.20 um, 1.5812:1
     - 2,637.12 x 1,648.08 um, 1.6001:1
   * - Die area (goal at most 4,390,000 um2)
     - 4,374,083 um2
     - 4,346,185 um2
   * - Core
     - 2,589.60 x 1,617.84 um, 1.601:1
     - 2,596.80 x 1,602.72 um, 1.620:1
   * - Street, band U, band L
     - 723.7, 629.7, 415.6 um
     - 730.9, 618.3, 411.8 um
   * - Job input and results areas beside the LLR stores
     - 362.9, 237.3 um
     - 306.2, 198.9 um

The core is 0.7% smaller than before because synthesis now gives 12,600 um2 fewer cells (see Registers below). The macro slots, channels, corridor, bus stages and taps are computed from the outline, so they follow it.

Tie-off
-------

Synthesis ties 10,482 pins to a constant through one tie cell (``sg13g2_tiehi``), and 10 scan outputs through their own ``sg13g2_tielo``, which the stitching takes over:

.. list-table::
   :header-rows: 1

   * - Tied pins
     - Count
     - Why they are tied
   * - Reset pins of flops without a reset
     - 9,505
     - every SG13G2 flop has a reset pin, so a register without a reset gets it tied inactive
   * - SRAM BIST bit masks
     - 576
     - the wrappers tie every macro's ``A_BIST_BM`` high, so the memory test writes whole words
   * - SRAM write masks
     - 384
     - the forward-metric and window stores always write whole words
   * - SRAM delay pins
     - 12
     - ``A_DLY`` tied high, as the SRAM's datasheet asks
   * - Top address bit of the four LLR stores
     - 4
     - a word holds a pair of the 456 code bits, so 228 words are used and the top address bit is 0
   * - Data pin of the reset synchronizer's first stage
     - 1
     - the synchronizer shifts in a constant 1

No constant is left in the logic that synthesis should have propagated. With the register policy below, the 35 constant register bits are gone (``signoff-5`` had 28 flop data pins tied), and each tied pin left is one that the design must hold at a constant.

Placement and repair had buffered the one net into trees: 1,937 buffers and inverters behind 910 tie cells in ``signoff-5``, which the repair stage then raised to four times the drive. Now the flow holds the synthesized tie nets out of buffering during global placement, takes every tied pin off them with their 156 repeaters afterwards, and once the cells are legal gives each cluster a tie cell of its own beside it (``flow/ties.tcl``). A cluster is a 40 um square, or the pins of one macro within such a square, split into groups of at most 8 pins, the fanout limit that Liberty gives the tie cell. The tie nets are ``dont_touch``, so no later buffering step reaches them, and the repair stage's upsizing behind tie cells is dropped. A tie cell has no timing arc, so its net carries no slew of its own. With 8 pins within about 40 um, a net holds about 30 fF against the tie cell's 300 fF limit.

Two other ways were tried first. Taking the tied pins off before global placement left the placer free of the large net, and it put decoder 1 north of its window stores (mean y 963 um against 369), whose buses then ran round the west end of the window and forward-store stack, and global routing overflowed by 240 tracks. Holding both decoders in band L by a region then overflowed by 3,381 tracks and missed setup by 2.9 ns at placement, with the global router's use of the routing resource up from 25% to 35%. Keeping the net whole but unbuffered during global placement put the decoders where the plan has them, with no overflow at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-5``
     - ``signoff-8``
   * - Tie cells
     - 910
     - 2,078
   * - Pins per tie cell, largest and mean
     - 9,698 and 11.7, counted through the repeaters
     - 8 and 5.04
   * - Repeaters on constant nets
     - 1,937
     - 0
   * - Reach of a tie cell, mean and largest
     - 1,346 um and 3,090 um
     - 20.0 um and 139.8 um
   * - Worst slew on a tied pin, sign-off's database, slow corner
     - 1.192 ns, ``u_bb0.rdata[12]`` reset pin
     - 0.014 ns, ``u_passthrough.stage1[79]$_DFF_P_/RESET_B``
   * - Cells after placement
     - 88,377
     - 86,584
   * - Setup slack after placement
     - -0.322 ns
     - -0.718 ns

The largest reach is now a reset pin of the front-end bus's first stage, whose registers are held in their corridor region while the tie cell stood outside it. Before the LLR channels were widened (see below), it was a pin of ``u_llr_apr1`` at 270 um. The placement slack is that of the placement stage's report, which is taken after the first scan stitching. In the trial builds its worst paths started at flops whose outputs the stitching had just loaded with long scan wires, one of them the wire to a ``scan_out`` port across the block, ahead of any repair. After the repair stage ``signoff-8`` read +0.479 ns.

``make tie-report`` counts the tie cells, the tied pins by kind, the repeaters on constant nets and the reach of each tie cell in the routed layout, and fails on any repeater or on a tie cell with more than 8 pins. It failed on its planted netlist (one buffer behind a tie cell, one tie cell with 9 pins). ``make tie-slew`` reads the worst slew on a tied pin from the sign-off run's own database and parasitics.

Registers
---------

Synthesis paired registers with the RTL by name and kept every one, by two settings of the synthesis script (``tools/synth.tcl``): a register policy that pairs registers by name, and a second setting that also keeps constant and equal registers. The pairing by name is needed: sign-off's ``rtl`` check and the equivalence check match registers of the netlist with those of the RTL, and the scan swap and the reset check find registers by their RTL names. Keeping constant and equal registers is not. Without the second setting synthesis removes 232 more register bits, and both checks still pass: sign-off's ``rtl`` check on the new synthesized netlist passed all 7 items, with 593 of 34,944 compare points on random cycles where the old netlist had 617 of 35,018.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Area
   * - Every register kept
     - 78,176
     - 10,745
     - 2,023,376 um2
   * - Constant and equal registers removed
     - 77,753
     - 10,513
     - 2,010,754 um2

The cost was 423 cells (0.5%), not the 5% that the first synthesis assumed. The synthesis step now lists every register bit of the RTL without a flop, with its class and reason, in ``build/flow/reports/synth_removed.txt``, and the synthesis log counts them::

    synth: 7 register bits removed as fixed (constant from any state)
    synth: 28 register bits removed as plain (constant)
    synth: 101 register bits removed as plain (unread)
    synth: 197 register bits removed as spare (twin)

By register, from that list:

.. list-table::
   :header-rows: 1

   * - Register bits
     - Count
     - Reason
   * - ``u_detector/u_bmu/bb_wmask``, ``llr_det0_wmask``, ``llr_det1_wmask``
     - 63, 16, 14
     - equal to another mask bit of the same word
   * - ``u_detector/u_bmu/hypothesis_sum``, ``bias``
     - 31, 6
     - equal to another bit
   * - ``u_detector/llr_det1_addr``, ``llr_det0_wdata``, ``llr_det1_wdata``, ``store_addr``, ``u_bmu/llr_apr1_addr``
     - 8 each
     - equal to the other user's copy, which the same counter loads
   * - ``u_detector/u_bmu/energy``, ``next_energy``
     - 32, 32
     - unread top bits
   * - ``u_decoder0/1/s4_metric``
     - 16 each
     - unread top bits
   * - ``u_detector/u_bmu/bb_wdata``
     - 16
     - constant
   * - ``u_sequencer/write_addr``, ``class2_read_addr``
     - 5, 2
     - constant from any state
   * - address and flag bits of ``u_decoder0/1``, ``u_detector``, ``u_job_input``, ``u_sequencer``
     - 1 to 4 each
     - constant
   * - single control and pipeline bits (``apost0/1``, ``llr_det1_en``, ``s3_sum`` to ``s6_sum``, ``next_burst``, ``square_index``, ``bb_read_addr`` and others)
     - 1 to 4 each
     - equal to another bit

The equivalence of the final netlist with the RTL is proved again in ``signoff-8`` (sign-off's ``equiv`` and ``rtl`` checks, with 190 of 34,944 compare points on random cycles, and the project's own equivalence check).

Reset in scan shift
-------------------

In ``test_mode`` the reset synchronizer is bypassed. ``make reset-shift-sim`` now shows that on the routed netlist with zero delays and with each corner's delays, and ``make reset-shift-sim-bad`` shows the test failing on a copy whose bypass select is tied (*Marengo-TJD verification*, section Reset in scan shift). In ``signoff-8`` 1,008 flops are reset by ``rst_n`` and 9,505 have their reset pins tied. ``rst_n`` low cleared the reset flops 4.537 ns (slow corner) and 1.889 ns (fast corner) after it fell, their reset pins rose again 4.864 and 2.024 ns after it rose, and 25,820 bits shifted through the ten chains with ``rst_n`` high came out unchanged.

Planned size per unit
---------------------

*Marengo-TJD plan*, section Size, now gives each unit's planned and synthesized count, and *Cells by function in the branch-metric unit and decoders* in ``doc/generated/`` sorts the cells of those units by function, from the synthesized netlist. No RTL was changed for it.

Scan outputs
------------

The stitch stage had ended each ``clk`` chain on a flop known from reset on, so that ``scan_out`` is known in operation. In ``signoff-5`` 23 flops qualified, and six of the eight chains ended on constant registers (``u_detector.u_bmu.bb_wdata`` bits and the top address bit of both decoders' LLR writes). With those registers gone from synthesis, 5 flops qualified, chains 2 to 6 ended on flops that load unknown data, and the four-state reset check of run ``signoff-6``'s routed netlist failed::

    XCHECK UNKNOWN scan_out = 000000000000000000000000000000XX first at cycle 4 (42.75 ns)
    XCHECK unknown scan_out in 412 cycles

Keeping the constant registers only to end chains on them would have undone the tie-off and register work above. Each chain's last flop now reaches its ``scan_out`` through an ``sg13g2_and2_1`` with ``test_mode`` (``flow/stitch.tcl``), so every scan output is 0 in operation whatever the chains hold, and the chains end wherever the cuts fall, a synchronizer's leading stage excepted. The scan shift simulation follows a chain through that gate.

LLR channels
------------

Run ``signoff-7`` failed sign-off's ``electrical`` check on one SRAM output: ``u_llr_apr1``'s ``A_DOUT[14]`` drove 64.17 fF against its 64 fF limit at the slow corner. The pin sits 257 um from the west end of the store's pin edge, which faces the channel to ``u_llr_det1``. With a 60 um channel and a 30 um halo on each store, the channel had no rows, so the repair stage's buffer on that output stood at the channel's west mouth, and every pin of the four LLR stores was reached from there. The net had passed in ``signoff-5`` and ``signoff-6`` by less than 1%. The two channels are now 100 um wide, which leaves 40 um of rows under the pins of both stores of each pair. The LLR stack grows by 80 um, so the job input's area north of it shrinks from 351.5 to 306.2 um and the results' area south of it from 233.5 to 198.9 um. On the trial build global placement had no overflow, the largest reach of a tie cell fell from 270 to 136 um, and the ECO stage read +0.594 ns of setup and +0.077 ns of hold.

Route stage
-----------

Two things in the route stage changed with the new outline.

- Setup repair's remapping had left an ``sg13g2_o21ai_1`` 535 um from the inverter it drove, on the path from ``u_job_input.state[1]`` to ``u_bb0``'s address, at 2.42 ns of slew against the 2.51 ns limit. Sign-off read +0.301 ns of setup on that path, where the layout tool read +0.521 ns after the ECO stage, and 870 pins were over 1.0 ns. The repair and route stages now set a transition limit of 1.0 ns on every net for their own repairs; the committed constraints are unchanged. On the next trial, sign-off's ``slack`` and ``electrical`` checks read +0.319 ns on a branch-metric path and a worst slew of 0.316 ns.
- The global router ended one or two tracks over its reserve on one or two horizontal gcell edges where the halo band under the burst buffers meets the street. It did so before and after the repairs, with 0.25, 0.20 and 0.15 on Metal3, with Metal5 at 0.05, and when the repaired netlist was routed again from the start. The job input's writes to both burst buffers run west along that band. The route stage now allows two tracks of such overflow and stops after detailed routing on any violation; the detailed router finished with none on every trial.
