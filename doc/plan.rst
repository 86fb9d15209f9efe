Marengo-TJD plan
================

Marengo-TJD is a turbo joint detector for two VAMOS paired users on one GSM timeslot. The base-station transceiver has one instance, shared by its 12 carriers, which bring 96 paired timeslots every 20 ms. A job is the eight bursts over which one TCH/FS speech frame of each user is interleaved. The block runs up to four iterations of a 16-state joint detector, two max-log-MAP decoders and a channel refit, and returns each user's 260 speech bits with a quality figure. It is one flat block in IHP SG13G2, clocked at 130 MHz (7.69 ns) from release 2.0 and at 117 MHz (8.55 ns) in releases 1.0 to 1.3, with 12 SRAMs and a planned size of about 77,700 cells (32,000 in the statement of work, corrected from the first synthesis as section Size gives). A 128-bit front-end bus crosses the block on its own clock and touches nothing else.

The values computed are fixed in *Arithmetic of the detector, decoders and refit*, the ports and packets in *Marengo-TJD interface*, and the units in *Marengo-TJD units and their interfaces*. This note gives the sizes, the floorplan, the clocking and the budgets, and how each was derived.

Throughput
----------

Each carrier brings a paired timeslot every 20 ms / 8 = 2.5 ms per timeslot in turn, so 96 jobs arrive every 20 ms. At 117 MHz that is 2,340,000 cycles for 96 jobs, or 24,375 cycles a job. We allow 24,000 and keep the rest as I/O margin.

.. list-table::
   :header-rows: 1

   * - Phase, per iteration
     - 16 units
     - 8 units
   * - Detector, 8 bursts x (148 + 148 + at most 9)
     - 2,440
     - 4,808
   * - Decoders, both users at once
     - at most 470
     - at most 470
   * - Four iterations
     - 11,640
     - 21,112
   * - Class II bits and hand-over
     - at most 60
     - at most 60
   * - Required per job
     - at most 12,500
     - at most 21,500

The refit costs no cycles, because it accumulates during the detector's backward pass and solves during the next burst's forward pass. Loading the next job and sending the previous result overlap the processing, since they use the other burst buffer. The testbench's workload run measures the longest interval between the ends of successive jobs (``FIGURE job_cycles``).

Size
----

``ACS_UNITS`` in ``tjd_pkg`` is the number of detector add-compare-select units, 8 or 16. The first synthesis counted every unit at both sizes (*First synthesis and placement of all units* in runs/), and we chose 8, the size nearer the planned 32,000 cells.

The plan per unit was a gate-count estimate, and at 8 units its total of about 34,700 cells already lay above the 32,000 of the statement of work. Synthesis gives more than twice that, so the planned size of every unit is corrected to its synthesized count, rounded to 100 cells. The counts are standard cells by instance name, without the 12 SRAM macros, from the synthesis of the frozen RTL in run ``signoff-8``, the same netlist byte for byte as from ``signoff-6`` on. *Cells by function in the branch-metric unit and decoders* in doc/generated/ is made from the same netlist and gives each unit's count and its cells by function.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned, 8 units
     - Corrected, from synthesis
   * - Detector
     - 8,500
     - 20,300
   * - Branch metrics
     - 7,000
     - 22,000
   * - Re-estimator
     - 3,000
     - 9,000
   * - Decoders (two)
     - 10,000
     - 20,000
   * - Sequencer
     - 2,000
     - 1,600
   * - Job input
     - 1,500
     - 1,100
   * - Memory BIST
     - 1,200
     - 900
   * - Result output
     - 800
     - 800
   * - Wrappers, bus, top
     - 706
     - 1,900
   * - Total
     - about 34,700
     - 77,700

The estimates counted arithmetic alone, and the design holds 10,513 registers where about 4,000 were assumed, because each stage for 8.55 ns is registered and each of the 64 branch metrics has its own shift and clamp. The branch-metric unit and the decoders make up most of the difference. Synthesis names about 9,100 cells of the branch-metric unit's metric lanes after the detector, which takes the metrics without a register in between. Counted by the registers that their logic reads, the detector holds about 11,300 cells and the branch-metric unit about 31,100. The limits' ceiling of 64,000 cells, with 1.5 times that allowed after synthesis, still holds. About 1,000 hold cells come on top in the layout, because every driven SRAM input needs about 1 ns of hold at the slow corner.

Critical loop
-------------

The detector recursion closes one trellis step per cycle at 16 units: a 12-bit add, two levels of modular compare and a select. It cannot be pipelined without halving throughput. Metrics wrap in two's complement and are compared by the sign of the difference, so no normalizing subtract sits in the loop. The spread of the 16 metrics is at most two steps of branch metric, 2 x 767, which stays under half the 4,096 range. We estimate the loop at about 6.9 ns at the slow corner with scan flops, 5% OCV and 0.26 ns uncertainty. All six pairwise compares with a one-hot select would save about 1.5 ns for about 2,000 cells, and are held in reserve.

The decoder loop is radix 2 on 13 bits and is not critical. Its metric spread is at most four steps of 508 plus the 1,024 start offset, under half of 8,192.

SRAM timing
-----------

At the slow corner the SRAMs' clock-to-output is 6.6 ns for 512 words and 5.3 ns for 64 and 256 words. Read data therefore goes straight into a register in the wrapper, and a read requested in cycle ``t`` is used from cycle ``t + 2``. Hold is 0.85 ns on address and 1.05 ns on data and mask pins at the slow corner (0.34 and 0.41 ns at the fast corner), so every driven SRAM input gets hold delay in the layout. Up to release 1.3 the SRAM clocks could be advanced by up to 0.3 ns within the skew bound. From release 2.0 the SRAM clocks stay where the balanced tree puts them and the 512-word SRAMs' read registers are clocked after them (section Speed grade at 130 MHz).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty (hold/setup)
     - Sinks
   * - ``clk``
     - ``clk``
     - 7.69 ns in func (8.55 ns up to release 1.3), 40 ns in shift
     - 0.05 / 0.26 ns
     - core logic, 12 SRAMs
   * - ``fe_clk`` ``fe_clk``
     - 
     - 9.615 ns in func, 40 ns in shift
     - 0.05 / 0.29 ns
     - 256 bus flops

The clocks are asynchronous and no signal crosses between them. ``rst_n`` resets the core alone, asserted asynchronously and released through a two-flop synchronizer. The bus flops have no reset. In ``func``, ``test_mode`` and ``scan_en`` are held at 0. In ``shift`` ``test_mode`` is held at 1, ``scan_en`` is free with half of each clock's period as input delay, and both clocks run at 25 MHz, so shift and capture are both timed there. Scan is full, with flops swapped to scan flops after the floorplan and stitched by placement into 8 chains on ``clk`` and 2 on ``fe_clk``. Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``.

The clock tree of ``clk`` starts at the south edge under the spine and runs a trunk up the spine with east-west branches on Metal5. ``fe_clk`` enters on the west edge at the corridor and runs along it. Root and trunk nets, meaning every clock net that drives only clock buffers or gates, are routed on Metal4 or Metal5 at twice minimum width. Insertion delay is at most 3.0 ns and skew at most 0.6 ns per domain, over every sink including the SRAM clock pins, at each corner with sign-off's parasitics: maximum RC at the slow corner and minimum RC at the fast one. Insertion is the latest arrival of the rising edge at a sink, and skew the spread of those late arrivals over the domain's sinks. The estimate to the north-east corner is 2.5 to 2.8 ns, so it is measured at the first tree.

Port budgets
------------

Budgets count from the mean clock arrival at the registers. Every port is driven by ``sg13g2_buf_4``. Outputs carry 20 fF and the result outputs 50 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget in func
     - Reason
   * - Job input ``s_axis_*``
     - north
     - 3.4 ns in and out
     - the staging buffer abuts
   * - Results ``m_axis_*``
     - south
     - 4.3 ns out and in
     - the consumer is across the die
   * - Front-end bus
     - west in, east out
     - 4.3 ns on ``fe_clk``
     - the specification's figure
   * - Test and BIST ports
     - south
     - half the period
     - tester timing
   * - ``scan_in[9:8]``, ``scan_out[9:8]``
     - west, east
     - half the ``fe_clk`` period
     - at the corridor

In ``shift`` every port has half the 40 ns period. Minimum input and output delays are 0.

Floorplan
---------

The outline is the die, a 1.6:1 rectangle with its long side west to east, since the chip sees the block's boundary in its LEF and DEF. The core inside it starts at 52% utilization, counted as standard-cell and macro area over core area after the scan swap and before the clock tree and repair, and keeps margins of 20.16 um west and east and 22.68 um north and south for the supply bars, so the core's own aspect is about 1.62:1. The die is rounded to one site in width and one row in height. The macros take 0.870 mm2 (two 784.48 x 191.34 um, four 236.8 x 191.34, four 784.48 x 64.36 and two 784.48 x 118.78). With 0.55 mm2 of cells the core would be 2.730 mm2, about 2,090 x 1,306 um, and every 0.1 mm2 of cells adds about 70 um of width. The floorplan stage computed the outline of release 1.0 from the synthesized netlist, so the outline followed the corrected size. Releases 1.1 to 2.0 keep that outline, and release 3.0 computes its own from its netlist (section Area recovery, Outline).

SRAM pins are all on the bottom edge, and the macros block Metal1 to Metal4. We place them as strips with their backs to the die edge or to each other and their pins facing the logic that uses them.

- The bus runs in a corridor of standard-cell rows along the north edge, on Metal3, and never crosses a macro. 128 bits need about 54 um of Metal3 tracks. Stage 1 sits near W/3 and stage 2 near 2W/3. Bit ``i`` of ``fe_bus_in`` and ``fe_bus_out`` sit at the same height, in bit order from the north.
- The burst buffers ``u_bb0`` and ``u_bb1`` form the north row under the corridor, pins facing south into band U (branch metrics, re-estimator, ACS array, result output).
- A spine channel of 40 to 60 um runs north-south between the two 784 um columns, through every macro row. It carries the ``clk`` trunk from its pin on the south edge and the signals between band U and band L.
- The forward-metric stores ``u_fwd_lo`` and ``u_fwd_hi`` (pins north, into the ACS array) sit back to back with decoder 1's window stores ``u_dec1_win0`` and ``u_dec1_win1`` (pins south, into band L).
- Decoder 0's window stores form the south row, pins facing north into band L.
- The four LLR stores stand one macro wide against the east edge, as two pairs (apr above det) facing across a channel per user. The channels open west into a street of about 220 um that joins band U and band L.
- Macro halos are 20 to 40 um, and facing pin edges have channels of at least 40 um.

Power grid
----------

Rails are ``VDD`` (the SRAMs' ``VDDARRAY!`` joined to it) and ``VSS``. Metal1 followpins feed the rows, Metal5 straps run east-west (with a set across every SRAM's Metal4 supply pins), and TopMetal1 straps run north-south. TopMetal2 belongs to the chip. Each rail takes five taps from the chip's TopMetal2, three on the north edge near W/6, W/2 and 5W/6, and two on the south edge near W/4 and 3W/4. Edge bars carry the tap current east and west, with one rail's bar on TopMetal1 and the other's on Metal5 beneath it, about five times wider (VDD on TopMetal1 at the north edge, VSS at the south). The widths and pitches are derived in *Marengo-TJD power grid*.

Static IR drop must be at most 2% per rail at 1.25 times the peak workload's power, which is 1.6% at the workload's own power. Peak workload is back-to-back four-iteration jobs with all macros active and the bus toggling at 50%. Because our schedule keeps each SRAM busy only part of the time, every SRAM also counts with its datasheet power at one access per cycle at 117 MHz (10.70, 3.01, 6.65 and 8.49 mW at the typical corner for the 512x64, 512x16, 64x64 and 256x64, 77.0 mW for the 12), added to its simulated power. That over-counts by the simulated share, about a third, which we keep as margin. Electromigration allows 0.42 of the LEF DC limit (70% of 0.6) on every supply wire and via at the same load.

Memory test
-----------

Memory BIST runs at speed in ``func`` mode through the macros' BIST ports. A request is taken only when the block is idle, so the test never meets a job. ``A_BIST_EN`` changes only with both memory enables low in the cycle before and after, as the datasheet requires.

Clock gating
------------

Release 1.2 recovers register and clock power by gating the clock of register banks that hold their value most of the time. Its function is release 1.1's, and it keeps the die, core, pins, taps and power grid of releases 1.0 and 1.1, which share one outline, so the chip sees the same block.

At the workload, release 1.1 draws 181.73 mW in run ``signoff-9``: 79.41 mW in the SRAMs, 55.85 mW in the registers, 21.95 mW in the clock network and 24.52 mW in the other logic. Only the 12 SRAM clocks are gated, so every other register is clocked in every cycle and holds its value through an enable multiplexer. The target is at most 160 mW at the same workload, SRAM figures and corner.

Survey
~~~~~~

We find each register's load condition and measure how often it is true, before choosing any gate. ``make gating-survey`` reads release 1.1's RTL into Yosys, extracts every flop's enable (``opt_dff``) and puts one counting gate on each set of flops that share a clock and an enable (``clockgate``). The workload run of the top testbench then runs on that netlist, with a gate model that counts the edges it passes, and for every register the run also counts the cycles in which any of its flops loads. The netlist passes the workload run, so the extracted enables are the registers' real load conditions. The power of each register is the mean of its flops in sign-off's ``power/instances.tsv`` of run ``signoff-9``, and the registers of the table add up to the run's 55.85 mW.

The survey counts 10,799 register bits, more than the 10,513 flops of the synthesized netlist, because synthesis drops constant and unused bits. It finds 1,946 enable groups. 4,145 bits have no enable: 2,150 in the decoders, 730 in the detector and branch-metric unit, 576 in the SRAMs' read registers, 256 in the bus stages and the rest in control flops of the other units.

Saving model
~~~~~~~~~~~~

Over the registers behind one counting gate, a flop draws 4.22 uW plus 2.99 uW times its load share. A leaf clock buffer draws 1.49 uW for each sink it drives: 15.79 mW for 10,563 sinks, against 5.97 mW in the other clock buffers, of the run's 21.95 mW of clock power. A gated bit keeps its data power and loses the clocked part of both for the cycles in which its gate is closed, so it saves 5.71 uW times one minus the bank's load share. A gate costs 5.03 uW: 3.54 uW, the mean of the 12 SRAM gates in the same run, and one leaf sink. The model leaves out the enable multiplexers that the gates remove, and the enable logic, hold buffers and tree buffers below the gates that they add.

Banks
~~~~~

A bank is one register, or registers of one unit with the same enable. An array whose elements load one at a time is one bank, gated by the OR of its elements' load conditions, and keeps the element select inside it. Two kinds of bank get a gate:

- enable banks, whose gate enable is the load condition that the RTL already has,
- activity banks, the data registers of the decoders' pipelines, which have no enable and carry data only while their decoder works. Their enable is "the decoder is running or its pipeline holds a step", down to the last stage, and their load share is that of the decoder's ``step`` counter, which loads in every working cycle. Strobes, valid flags and the tags that select writes (``done``, ``decision_valid``, the SRAM enables and write flags, ``sN_valid``, ``sN_emit``, ``sN_first``, ``sN_forward``, ``sN_acquire``) stay on the free clock, so that a closed gate freezes no control and every functional SRAM enable is 0 whenever the block is idle, as in release 1.1.

A bank gets a gate when it has at least 8 bits and its estimated saving is at least four times the gate's cost, 20.1 uW. The smallest bank worth a gate is thus 8 bits that load in at most 45% of cycles, and the smallest in the table is 8 bits. Kept as they are:

- the front-end bus stages on ``fe_clk``,
- the SRAMs' read registers, which follow the macro's output in every cycle,
- the registers at the job and result ports (``beat_data``, ``m_axis_tdata``), since port budgets count from the mean clock arrival and a gate would delay theirs,
- the detector's output pipeline, whose stages hold an item in 87.5% of cycles, so a correct activity enable would save about 0.4 mW,
- the reset synchronizer, and control flops of a few bits (states, valid flags, strobes, counters of one cycle).

The table below has 61 gates over 8,496 bits, with an estimated saving of 37.5 mW, so about 144 mW at the workload. The model's omissions are of the order of a few mW each way: 61 gates' enable logic and the tree buffers and hold buffers below them add, and about 8,500 removed enable multiplexers subtract. The run record of release 1.2 sets the measured saving of each unit beside its estimate.

.. include:: generated/gating_banks.rst

Gates and enables
~~~~~~~~~~~~~~~~~

Each bank's gate is one ``tjd_clock_gate`` (``sg13g2_slgcp_1``), with the bank's load condition on its enable and ``scan_en`` on its test enable. The enable multiplexers of a gated bank go, except the element selects of an array bank. The gate's latch is open while its clock is low and closes at the rising edge, so an enable must settle before the edge at the gate, which comes ahead of the edge at its registers by the gate's delay and the tree below it (0.2 to 0.5 ns). An enable is therefore a function of registers through a few levels of logic. Where a load condition is the end of a long path, the gate takes an early superset of it (such as the stage's valid flag) and the bank keeps a multiplexer for the late term. Sign-off times every gate's enable as a clock-gating check at both corners.

- Reset: gated registers keep their asynchronous reset, which needs no clock. The latches are transparent in every low phase of the clock during reset, and reset is released through the two-flop synchronizer, so every latch holds an enable computed from reset values by then, and a bank that loads in the first cycle after reset has its gate open for that edge. Activity banks hold data registers alone, which drive no control.
- Scan: in ``shift``, ``scan_en`` is 1 and every gate is open, so every chain shifts in every cycle. In capture, gates follow their enables. Every register, including the refit's counters of strong positions, is swapped to a scan flop and stitched, and the chains are balanced again. ``scan_en`` is free in ``shift`` (section Speed grade at 130 MHz, Scan enable), so its path to the gates' test enables and to the scan flops' selects is timed there. Up to release 1.3 it was constant in each mode and timed in neither.
- The refit's counters of strong positions (14 bits) count or clear in every cycle of a refit window and are in no bank.
- The detector's recursion keeps one trellis step per cycle. Its metric registers load on the detector's registered step flag, and their data path loses the enable multiplexer.

Release 1.2's function is checked against release 1.1's by the top testbench, whose expected outputs are release 1.1's, and by a lockstep run in which both RTLs take the same inputs and every port and SRAM pin is compared in every cycle of every testbench run.

Layout of the gates
~~~~~~~~~~~~~~~~~~~

The floorplan of release 1.2 is sized from release 1.0's cell area, not from the new netlist's, so macros, pins, taps and grid fall where they were. The built LEF abstract's outline, pins and pin layers are compared with release 1.1's (``make check-lef``). The gates remove about 8,500 enable multiplexers and the outline stays, so the starting utilization falls below 52%, which is the outline's origin and not a limit of this release.

Each gate is placed with its bank. The tree builder first builds a tree below each gate, then the band trees from the spine's taps, with the gates as their sinks, and the trees are evened out before timing repair. Gated branches are not balanced against free ones by the builder, so skew grows, and hold across a gate's boundary is repaired like any other. Clock insertion in release 1.1 is at most 1.62 ns, so a gate's 0.2 to 0.5 ns leaves it under 3.0 ns. Insertion delay at most 3.0 ns and skew at most 0.6 ns per domain are measured on every sink, gated ones included.

A net that drives only gates or buffers is a trunk net and takes twice the minimum width on Metal4 or Metal5. That holds for a net into gates alone, for a gate's output net where it drives the buffers of its bank's tree, and for the upper nets of those trees. Before layout we counted about 250 such nets. The layout of release 1.2 has 825 trunk nets of 207 mm, against 393 of 104.5 mm in release 1.1, because most nets of the band trees above the gates now drive gates and buffers alone. They lie over the logic regions, and routing ended with no violation. The tree builder must not clone or move a gate: the netlist has one gate per bank and the 12 SRAM gates.

Spare cells
~~~~~~~~~~~

Because release 1.2 is laid out anew, it carries spare cells for later metal-only changes: 1% of the synthesized cells, 693 for 69,188, shared among the unit regions by their cell counts. Each region takes the mix in the order ``sdfrbpq_1``, ``nand2``, ``nor2``, ``inv``, ``a21oi``, ``o21ai``, ``sdfrbpq_1``, ``xor2``, ``mux2``, ``nand2``, ``nor2``, ``xnor2``, ``buf``, ``inv``, ``sdfrbpq_1`` and again, so that even a small region holds flops and every kind of gate. Spares are placed at evenly spaced points of their region after global placement and legalized with the rest. Their inputs are tied, a flop's reset high, and each flop takes ``clk``, since a flop on no clock would be an unclocked register and a later change then needs no clock wiring. Spare gates and, once the tree is built, spare flops are kept out of repair. Spare flops hold no state of the function. From release 2.0 they are scan flops, stitched into the chains with the others, so that a later change that uses one keeps it on its chain (release 1.2's spare flops were plain flops on no chain). The equivalence check treats spares as unread logic. The integration notes list them.

Speed grade at 130 MHz
----------------------

Release 2.0 runs ``clk`` at 7.69 ns in ``func``, with release 1.3's function, on release 1.2's die, core, pins, pin layers, taps and grid. A job of four iterations takes 21,433 cycles, 164.8 us at 7.69 ns against 183.3 us at 8.55 ns, and the job-cycle goals are unchanged. The port budgets outside the block stay absolute (3.4 ns on the job input, 4.3 ns on the results and the bus), so the block keeps 4.29 ns of the period at its job ports and 3.39 ns at its result ports. The throughput margin of section Throughput grows with the clock.

Paths at 7.69 ns on release 1.2's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed release 1.2's routed database at the slow corner with its sign-off parasitics (maximum RC) and the grade's ``func`` constraints, and sorted every endpoint by class (``scripts/speed/survey.tcl`` and ``scripts/speed/classify.py``). The table counts the endpoints below +0.3 ns and gives each class's worst slack among all endpoints.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints below +0.3 ns
     - Worst slack (ns)
     - Worst path
   * - SRAM reads
     - 173
     - -0.406
     - ``u_bb0`` data bit 49 to its read register
   * - Branch metrics and refit
     - 752
     - -0.372
     - ``u_bmu.lane_half`` to ``capture_gamma[289]``
   * - Detector add-compare-select loop
     - 126
     - -0.305
     - ``relative[41]`` to ``quadrant[31]``
   * - Decoders
     - 475
     - -0.271
     - ``u_decoder0.s3_forward`` to ``s4_partial[1][8]``
   * - Job input
     - 27
     - -0.246
     - ``beat_data[50]`` to ``burst[0]``
   * - Detector a posteriori outputs
     - 0
     - +0.324
     - ``quadrant[9]`` to ``apost1[8]``
   * - Ports
     - 0
     - +0.466
     - ``m_axis_tready`` to ``m_axis_tlast``
   * - Reset recovery
     - 0
     - +0.546
     - ``rst_n`` to the synchronizer
   * - SRAM writes and addresses
     - 0
     - +0.629
     - ``u_job_input.state[1]`` to ``u_bb0`` ``A_WEN``
   * - Memory test
     - 0
     - +0.832
     - ``expect_delay2`` to ``mismatch[0]``
   * - Sequencer
     - 0
     - +1.316
     - ``phase[0]`` to ``write_data[15]``
   * - Clock gate enables
     - 0
     - +1.562
     - ``u_bmu.lane_half`` to the ``capture_gamma`` gate
   * - Result output
     - 0
     - +1.778
     - ``sending`` to ``remainder0[0]``

By SRAM, the reads' worst slacks are -0.407 and -0.346 ns on the burst buffers (512x64), -0.234, -0.038, +0.175 and +0.230 ns on the LLR stores (512x16), and +1.06 ns or more on the forward-metric and window stores (256x64 and 64x64). Hold does not move with the period (+0.053 ns at the fast corner).

Release 1.2 was repaired against 8.55 ns, so its logic paths stand just above that period. Every logic class is within 0.4 ns of the new one, which is what repair at 7.69 ns should recover. A first layout of the folded RTL at 7.69 ns with no other change (run ``speed-1``) bore this out: after repair and routing the logic classes were at -0.008 ns (branch metrics), +0.213 ns (decoders) and +0.236 ns (detector loop) on the flow's nominal extraction, while the burst buffers' reads stood at -0.235 ns and the LLR stores' at -0.052 ns.

SRAM budgets
~~~~~~~~~~~~

A read launches at the SRAM's clock pin and is captured by the read register in the wrapper one period later. At the slow corner the budget is

    T + (register clock - SRAM clock) >= 1.05 x clock-to-output + wire + setup + 0.26 ns

with the scan flop's setup at about 0.33 ns for a sharp data edge and 0.49 ns for the 0.56 ns edge that a long wire gives. The kit's clock-to-output is taken at light load. The setup check takes the read register's clock early (5% less delay on the branch that it does not share with the SRAM) and the SRAM's late, which costs 0.05 to 0.10 ns on uncommon branches of 1 to 2 ns, so the offset below is set on late arrivals with that allowance.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Units
     - Clock-to-output, slow (ns)
     - With 5% derate (ns)
     - Left for wire and skew at 7.69 ns
   * - 512x64
     - ``u_bb0``, ``u_bb1``
     - 6.42 to 6.56
     - 6.74 to 6.89
     - 0.21 ns
   * - 512x16
     - four LLR stores
     - 6.25 to 6.39
     - 6.56 to 6.71
     - 0.39 ns
   * - 256x64, 64x64
     - forward-metric and window stores
     - 5.15 to 5.30
     - 5.41 to 5.57
     - 1.53 ns

A write or address path launches at a register and is captured at the SRAM's clock pin. The kit's setup at the slow corner is at most -0.07 ns on the address, -0.05 to -0.31 ns on data and mask, 0.65 ns on ``A_REN`` and 0.97 ns on ``A_WEN`` and ``A_MEN``, so a write has more than 6 ns for the register's clock-to-output, logic and wire. Hold at the SRAM inputs is at most 0.64 ns at the fast corner and 1.38 ns at the slow one, which the flow meets with delay cells on each SRAM input (section SRAM timing). Release 1.2's worst write path has +0.629 ns at 7.69 ns.

Read fixes
~~~~~~~~~~

The 512-word reads leave no room for the wire that release 1.2 had between the SRAM and its read register (two ``buf_1`` repeaters and 0.56 ns on ``u_bb0`` bit 49), nor for the read register's clock arriving before the SRAM's (0.27 ns in ``speed-1``). We take two measures, and no second read cycle, so the RTL and its cycles stay release 1.3's.

- The burst buffers' read registers are placed at the SRAM pins. The floorplan holds them in a 15 um strip along the SRAM's pin edge, just outside its halo, and placement moves each one under its data pin after global placement. Timing-driven placement buffers the data pins while the registers still sit among their loads, so those buffers are taken off again and the data nets are kept from later repair. The wire from the pin is then about 35 um. The LLR stores' read registers stay free, since their pins face a 100 um channel that global placement keeps clear with a soft blockage. Their reads had +0.21 ns or more after routing in run ``speed-4`` on the flow's extraction.
- The read registers of the six 512-word SRAMs take their clock at least 0.10 ns after their SRAM's clock pin, both as late arrivals at the slow corner. After the clock trees are built and evened out, a ``buf_4`` is inserted ahead of the read registers on each leaf net whose latest register is more than 0.05 ns short of the SRAM's arrival plus 0.15 ns, and the arrivals are measured again after each insertion, up to three buffers a net. A ``buf_4`` adds 0.1 to 0.4 ns, so an offset lands between 0.10 and about 0.5 ns. The net ahead of each inserted buffer drives only that buffer, so it takes the trunk rule with the other root and trunk nets. The SRAM's own clock does not move, so its write and address paths keep their budget and their hold. The cost lands on the paths leaving the read registers, which had more than 2 ns of slack at 7.69 ns on release 1.2, and on hold into the read registers along the scan chains, which the flow repairs.

The designed skew must stay inside the 0.6 ns limit, which binds as an absolute bound: no read register may arrive later than the earliest sink plus 0.6 ns. The SRAM clock pins are the latest sinks of ``clk`` in ``speed-1`` (2.21 to 2.29 ns at the slow corner against 1.97 to 2.10 ns for the registers), so the offset raises the latest arrival by its own size. The project's clock check measures skew over every register and SRAM clock pin at both corners with sign-off's parasitics, and sign-off measures it over the registers.

We also tried the other way of spending skew on the reads, advancing the SRAM clocks, by letting the tree's evening-out step spend up to 0.25 ns of useful skew on the data paths with a skew bound of 0.45 ns (run ``speed-4b``). It gave -0.021 ns of setup slack after routing against +0.027 ns for the offset of run ``speed-4``, at 0.436 ns of skew against 0.453 ns, and a global route at the limit of two tracks of overflow. The offset is kept, since it is placed by the flow on measured arrivals and leaves every SRAM input path as it was.

At the fast corner the read registers' hold is met by the SRAM's clock-to-output (1.85 ns or more) less the added skew, and the paths leaving them gain hold from the later clock. Memory test reads the same registers in ``func``, so it has the same budgets. Scan shift at 25 MHz and the reset in shift are untouched by a 0.1 to 0.4 ns delay, apart from the hold repair noted above.

Logic paths
~~~~~~~~~~~

Logic is repaired against 7.69 ns from placement on, with the flow's setup margin of 0.05 ns. The detector loop is within reach of repair (+0.236 ns in ``speed-1``), so the six-compare select of section Critical loop stays in reserve. The branch-metric class is the closest (-0.008 ns in ``speed-1``, +0.027 ns in ``speed-4``), and its worst path starts at ``lane_half``, the one register that selects the upper or lower pairs for all 16 metric lanes. Its fanout tree took 0.84 ns ahead of the lane logic. Each lane now takes its own copy of the register (``lane_select``, kept in synthesis), loaded as ``lane_half`` is, so the function and the cycles are unchanged. No register stage is added, since one more cycle a detector step would cost 64 cycles a job and leave 3 of the 67 to spare. In sign-off run ``signoff-15`` the class stands at +0.35 ns, the detector loop at +0.40 ns and the decoders at +0.48 ns, so the six-compare select was not needed.

Scan enable
~~~~~~~~~~~

``scan_en`` reaches every scan flop's select and every clock gate's test enable. In ``func`` it is held at 0 and in ``shift`` it was held at 1, so no mode timed its switching. From release 2.0 the ``shift`` mode leaves ``scan_en`` free with ``test_mode`` at 1, so its tree is timed against ``clk`` and ``fe_clk`` at the 40 ns shift period, with half of each period as input delay on each clock, since it also reaches the bus flops' selects. That bounds the enable's change between the last shift and the capture to one shift cycle at every select and test enable, hold included, and it times the capture paths at the shift period too.

``A_BIST_EN`` of the SRAMs has no timing arc in the kit's views, so no check of either mode times it. The memory test changes it only while both of the SRAM's memory enables are low, a cycle before and after, as section Memory test gives.

Area recovery
-------------

Release 3.0 is release 2.0's function at 7.69 ns with the same 1.6:1 shape, the same pins on the same edges in the same order and layers, the same taps and the same grid layers. Its goals are a die of at most 3.48 mm2 (80% of release 2.0's), at most 1.35 mm2 of standard cells (release 2.0: 1.429 mm2) and at most 155 mW at the workload (154.72 mW). The specification's 52% starting utilization sets the die, which misses the first goal (section Outline). A chip that keeps release 2.0's footprint builds release 2.0 from its commit.

Where the area goes
~~~~~~~~~~~~~~~~~~~

We read release 2.0's layout as built by its sign-off run ``signoff-15`` (``scripts/area/survey.py``, tables in the run record *Area recovery*). Areas are LEF sizes, as the sign-off command counts them.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Cause
   * - Logic as synthesized, flops at their plain size
     - 64,494
     - 1,028,571
     - the RTL; 10,547 flops take 517,048 um2 of it
   * - Scan swap increment
     - 
     - 153,092
     - every flop becomes a scan flop (63.5 against 49.0 um2)
   * - Placement's and repair's buffers
     - 7,628
     - 55,664
     - timing-driven placement keeps the buffers of its own repair passes, sized for wires before the tree
   * - Remapped gates (synthesized cells that the flow removed, not in the first row)
     - 2,493 (5,690)
     - 24,298 (51,901)
     - setup repair rebuilds cones of logic
   * - Resizing of synthesized cells
     - 
     - -399
     - repair's sizing up and down, net
   * - Slew, capacitance and fanout buffers, port buffers
     - 1,889
     - 17,089
     - the flow's 1.0 ns slew limit and one buffer at each port
   * - ``scan_en`` tree
     - 2,531
     - 18,790
     - 10,759 scan enables at a fanout of 8 need about 1,540 buffers; the rest is hold delay in ``shift``, where ``scan_en`` may change at the clock edge (minimum input delay 0) and the flops' clocks arrive about 1 ns later at the fast corner, so the tree runs 15 to 33 buffers deep (trial ``area-6``)
   * - Clock buffers
     - 3,144
     - 73,412
     - 1,869 of the 2,494 leaf buffers are ``buf_8`` (23.6 um2) on nets of 8 sinks within 60 um
   * - Hold cells on SRAM inputs, on scan paths, elsewhere
     - 1,037, 1,401, 377
     - 11,073, 10,250, 3,117
     - SRAM input hold (1.05 ns at the slow corner), skew between neighbours on a chain
   * - Spare cells, scan output gates
     - 731
     - 14,385
     - 1% of the synthesized cells per unit region
   * - Tie cells
     - 2,682
     - 19,465
     - 11,913 tied pins, one tie cell per 40 um square at a fanout of 8
   * - Total
     - 88,407
     - 1,428,807
     - 

The core held 0.877 mm2 of macros (21.1%), 0.365 mm2 of halos (8.8%), 0.211 mm2 of channels under soft blockages (5.1%) and 2.709 mm2 of rows, which its cells filled to 52.2%. Global routing used 26.2% of the tracks (20.4% on Metal2, 29.8% on Metal3, 24.7% on Metal4, 27.7% on Metal5) and left one track of overflow on Metal5 at the east end of ``u_bb1``'s pin edge. The grid takes 13.8% of the die's Metal5 and 40.3% of its TopMetal1. The 757 trunk nets take 2.1% of the Metal4 tracks and 2.3% of the Metal5 tracks, 92.5 mm and 113.1 mm of wire at two tracks a wire.

Outline
~~~~~~~

The die is 2594.40 x 1621.62 um, 4,207,131 um2 (96.8% of release 2.0's), 1.5999:1 with the same margins of 20.16 um west and east and 22.68 um north and south. The floorplan stage computes it from the netlist at the specification's 52% starting utilization: 1,223,247 um2 of cells after the scan swap and 869,760 um2 of SRAMs on a core of 2554.08 x 1576.26 um. The floorplan check holds the start to 51 to 53% and reads 52.0%. The goal of a die of at most 3.48 mm2 does not fit the specification: the same cells and SRAMs fill 63.2% of a core of that size. It stays open in ``tb/pending``, and release 3.0's recovery lies in the cells.

The macros keep their arrangement, because it follows the data flow and the survey found no channel that limits routing. The burst buffers feed the branch metrics in band U, the forward-metric stores serve the ACS array in band U, the window stores face the decoders in band L, and the LLR stores, where the detector and the decoders exchange LLRs, stand against the east edge at the street between the bands. A picture of the units in release 2.0 (run record) shows band U holding the branch metrics and the detector, band L the two decoders, and the street the re-estimator, sequencer, job input and result output. The middle macro row (the forward-metric stores back to back with decoder 1's window stores) is the only barrier between the bands, and 197 nets cross it in trial ``area-3``, 93 of them with every pin west of the street.

- Halos fall from 30 to 20 um. An SRAM's pins are all on one edge, so a halo serves only that edge's pin access and the keep-out at the others. The read-register strips (15.12 um) sit outside the halo, so the wire from an SRAM pin to its read register shortens from about 35 to about 25 um.
- The spine between the columns widens from 60 to 80 um. It carries the ``clk`` trunk and the nets between the bands west of the street. With 40 um (trial ``area-2``) global routing at placement overflowed by 107 tracks on Metal2 at the spine's north mouth, with 60 um and 30 um halos (``area-1``) by 62 tracks there. The demand at the mouth is more than the 93 crossing nets: it holds the pin access of both columns' SRAMs, whose outer data pins lie within 3.3 um of the spine. With 80 um and no other change (``area-3``) the placement's global route had 2 tracks of overflow, none of them in the spine, and ``area-5``, ``area-6`` and ``area-8`` had none there at placement or at the route stage. The spine's 40 um of rows between the halos stay under the soft blockage, so only later buffers land there (3,335 um2 in ``area-6``).
- Where a middle-column SRAM's pin edge meets the street, the wires between its pins or read registers and the logic in the street turn the macro's corner. Release 2.0 left its one track of overflow there (Metal5), and trial ``area-3`` three tracks at ``u_bb1``'s corner (two horizontal, one vertical on Metal4), which the route stage does not accept. A soft blockage of 60 x 40 um beyond the halo and strip at each of the four corners keeps the placement's logic out of them (0.010 mm2 in all), so fewer pins compete for the tracks that turn the corner. With it, ``area-5`` had one track of overflow at the route stage and ``area-6`` none.
- The LLR channels fall from 100 to 80 um. Their soft blockages go, since the read registers of all four LLR stores now sit in strips at their pins as the burst buffers' do (design review item S3), and the strips take most of each channel between the two 20 um halos.

The grid keeps its pitches and widths. The trunk nets, on the order of 750 as before, take two tracks a wire on Metal4 and Metal5 over the logic regions. In the spine, the trunk from the south pin to the band and gate taps takes two tracks of its roughly 240.

Cells that a cause lets go
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each recovery below has a cause in the survey. The estimates are from release 2.0's figures and trials ``area-1`` to ``area-4``, and the run record gives each measured result.

.. list-table::
   :header-rows: 1

   * - Recovery
     - Cause
     - Estimated saving (um2)
     - Cost
   * - Placement leaves the netlist as synthesized (``place(keep_resize)`` 0), and the repair stage buffers against the built trees
     - 9,054 buffers of timing-driven placement's own repair passes stood in the placed netlist, sized for the estimate before the tree (+5.9% area at its first pass)
     - 20,000 to 40,000 net of what repair then adds; measured in ``area-4``: none (1,372,405 against 1,368,626 um2 at repair, since placement then kept more of synthesis's own buffers and repair added slew buffers), so the flow keeps the placer's buffering
     - setup at placement reads about 1 ns worse; the repair stage must close it
   * - Leaf clock buffers at ``buf_2``
     - ``buf_8`` on 8 sinks within 60 um
     - 25,400 (about 1,750 leaves at 14.5 um2 each; trial ``area-5`` had 40,786 um2 of clock buffers against 73,412)
     - slower leaf edges, which the evening out absorbs; less clock power
   * - Synthesis at high effort
     - the default effort's mapping
     - 9,900 at synthesis (1,080,143 to 1,070,260 um2 of cells)
     - synthesis takes 37 s instead of 16 s
   * - One tie cell per 120 um square, still at a fanout of 8
     - 2,682 tie cells for 11,913 pins, 4.4 a cell
     - 7,000 (at least 1,490 cells are needed)
     - longer constant nets, which carry no timing
   * - Shorter wires on the smaller core
     - repair and hold buffers on long nets
     - a few thousand, measured at repair
     - none
   * - Area and power recovery after hold repair (``repair(recover_margin)``)
     - cells sized up for paths that met by more than the margin
     - 0 to 9,000 (9,000 on trial ``area-1``, none on ``area-3``)
     - slack above 0.10 ns at repair is given up
   * - Hold margin of the ECO stage from 0.07 to 0.04 ns
     - the ECO stage pads every hold path to 0.07 ns above the specified 0.05 ns uncertainty on its extraction; in trial ``area-5`` it inserted 1,845 hold buffers (13,400 um2), 1,407 of them on scan paths between neighbours on different leaf nets (a hop with no skew passes by about 0.085 ns)
     - measured in trial ``area-7`` against ``area-6``
     - hold at sign-off about 0.03 ns lower
   * - A cheaper branch-metric lane, bit for bit (subsection Branch-metric lanes)
     - each of the 32 metric computations adds and clamps at 25 bits
     - none found (measured below)
     - 

The scan swap (153,092 um2) and the ``scan_en`` tree stay, since every register is on a chain, and the spare cells stay at 1% per unit region.

Setup repair, electrical repair and the clock tree then work on a denser placement, so some buffers return, and the margins of subsection Margins add some. The trials measure the sum, and the flow keeps each recovery only where it held at repair and after routing. By trial ``area-5`` the recoveries together take the standard cells to about 1.38 mm2, which is short of the 1.35 mm2 goal by about 30,000 um2. What remains is dominated by the flops (10,558 scan flops, 670,000 um2, every one on a chain), the logic as synthesized, and the buffers that the fanout limit of 8 and hold in ``shift`` call for on the ``scan_en`` tree, the tie nets and the wide data nets. The goal is a key of the level's configuration, so a miss fails sign-off's ``goals`` check. If it is missed after three attempts, each on a different cause (the placement's own buffering, trial ``area-4``; the clock tree, ties, synthesis and hold margin, ``area-5`` to ``area-7``; the branch-metric lanes, subsection Branch-metric lanes), it stands in the pending list with its best figure and what limits it, and the README says that release 3.0 is then open on that goal alone.

Margins
~~~~~~~

The denser core read 0.14 ns less setup at sign-off (maximum RC) than at the flow's ECO stage on its nominal extraction in trial ``area-5`` (+0.047 against +0.188 ns, on the detector loop), where release 2.0 read 0.09 ns less. With margins of 0.12 ns at repair and 0.08 ns at the route and ECO stages (``area-6``), sign-off read -0.024 ns on a branch-metric path into ``capture_gamma`` that the repair stage had left at about +0.2 ns, since the path's launch clock came 0.22 ns after its capture clock and a long net on it grew with extraction. The setup margins are therefore 0.20 ns at repair, where the placement can still move, and 0.12 ns at the route stage (0.05 and 0.02 in release 2.0). The ECO stage extracts the routed design as sign-off does (the kit's rules, the technology LEF's cut resistances, the capacitance times 1.12 at the slow corner and 0.88 at the fast one) and repairs against that with 0.05 ns of setup margin, 0.04 ns of hold margin and 5% on the limits, which cover only the nets that it routes again. Its extraction gave about 3% more capacitance over all nets than sign-off's. Sign-off's own reading at maximum RC is the judge, and the run records give each stage's reading per trial.

SRAM clocks and hold
~~~~~~~~~~~~~~~~~~~~

The kit asks up to 1.38 ns of hold on an SRAM's address pins and 1.22 ns on its data and mask pins at the slow corner, and 0.64 ns (address) and 0.67 ns (``A_MEN``) at the fast one. The clock trunk in the spine has a tap for each band and one for the twelve SRAM clock gates at the spine's middle, and each gate drives its SRAM through a short tree of its own, while the band taps drive trees of up to eight levels over the registers. The SRAM clocks therefore come early: 0.20 to 0.38 ns before their read registers in release 2.0, and up to 0.68 ns before the latest register in trial ``area-5``, where the LLR stores, the farthest from the spine, came 0.55 ns early. An early SRAM clock spares hold cells at its inputs, since the data leaves its registers later, and it helps every read. It costs the writes, enables and addresses the same amount: their worst path had +0.629 ns in release 2.0's survey, when the SRAM clocks were the latest sinks.

The skew limit of 0.6 ns counts every sink, the SRAM clock pins included, at sign-off's parasitics. The tree stage builds the trees behind the clock gates first and those above them without balancing one branch against another, and the evening out of the repair stage stops short of the gated banks: it left ``clk`` at 0.57 ns on the placement's estimate, with the banks whose gate hangs near a tap (both decoders' forward metrics, the re-estimator's banks) earliest. At sign-off's maximum RC these came 0.6 ns and more ahead of the SRAM read registers, the latest sinks. The repair stage therefore takes two floor steps after the evening out, each at the slow corner with ``buf_4`` buffers (about 0.1 to 0.13 ns each), measured after each buffer, up to three:

- each clock gate whose registers start more than 0.40 ns ahead of the latest register takes buffers right behind the gate, ahead of the bank's whole tree, while the bank's latest register stays 0.20 ns ahead of the latest register,
- each SRAM whose clock pins are more than 0.40 ns ahead of the latest register takes buffers ahead of its clock pins.

Then the read offset step of section Read fixes runs, and all three come before every repair, hold included. The nets ahead of the new buffers drive buffers alone, so they take the trunk rule with the other trunk nets, which is assigned after the steps. The ECO stage repeats both floors at 0.50 ns on its sign-off extraction, and its new trunk nets take the trunk rule too. The repair stage reports the skew over every ``clk`` sink after the steps, and the clock check reads it on the final layout at both corners with sign-off's own parasitics. The writes and addresses are judged by class at sign-off, in the run record.

Memory test write data
~~~~~~~~~~~~~~~~~~~~~~

One register of the memory test drove the write data of all twelve SRAMs' test ports, 576 pins across the die, and its buffer tree missed 7.69 ns by up to 0.45 ns at the repair stage in trials ``area-2`` and ``area-5`` (it met in the others, by where the placer put it). Each SRAM now takes its own copy of that register, kept in synthesis, so each copy is placed near its SRAM. Every copy takes its next value from the memory test's own state (the write value of the step, when the 512-word enable is on), never from its own output, and every copy has the asynchronous reset, so the copies are equal from the first load on and from every reset. The twelve copies cost 12 flops (762 um2), and the function at every SRAM pin is unchanged, which the lockstep against release 2.0 compares in every cycle, from zero and from random register contents, where the copies start unequal.

Branch-metric lanes
~~~~~~~~~~~~~~~~~~~

Each of the 16 lanes computes a positive and a negative metric from the hypothesis sum and the energy: a 25-bit sum, a window of 9 bits at one of four coarse shifts with saturation, and a 10-bit add of the a-priori bias. We synthesized one lane alone between registers at 7.69 ns, as the RTL writes it and in four restructured forms, each proved equal to the RTL for every input value (a miter with a SAT proof, and 1,004,864 random and corner vectors: saturated high and low, every shift, the largest and smallest sums and energies, the window edges), and the one kept as the candidate also proved equal inside the whole unit.

- Bit 0 of twice the sum ``s`` is zero, so ``(2s + x) >>> 1`` equals ``s + (x >>> 1)`` for any ``x``. The window of ``2s + ~E`` from bit 3 up is therefore the window of ``s + ~E[24:1]`` from bit 2 up, and that of ``2s + E`` the window of ``s + E[24:1]``, and both sums run at 24 bits.
- The complement maps the 9-bit range -256 to 255 onto itself, and ``~(v >>> k)`` equals ``(~v) >>> k``, so the complement of a clamped window is the clamped window of the complemented sum. The negative metric can then share the positive one's form.
- The bias can be added to the unclamped window, with the saturation choosing between that sum and the bias plus the limit.

Over 8 synthesis seeds the RTL's lane took 3,822 um2 of logic (3,765 to 3,920), and the best restructured form 3,856 um2 (3,821 to 3,896). Synthesis already shares the work between the two metrics, so no form saves more than the spread between seeds, and the lanes (about 61,000 um2 in all) stay as written. The bias registers ``bias[2]`` and ``bias[3]`` always hold the negatives of ``bias[0]`` and ``bias[1]``, which would spare 18 flops and two adders (about 1,400 um2) at the cost of the lane's ports. It changes the lanes' ports and the unit's registers for 0.1% of the cell area, so we leave it for a release that changes the unit's RTL for its own reasons.

Read registers and the offset step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six 512-word SRAMs hold their read registers in a strip along the pin edge and under their data pins, so no such read depends on where global placement puts its register (design review item S3 for the LLR stores). The forward-metric and window stores have 1.5 ns to spare on their reads, and their read registers stay where placement puts them, unless that is more than 120 um from the data pin: such a register goes just outside the halo at its pin. In trial ``area-6`` placement had left two read registers of ``u_fwd_lo`` south of the middle macro row, and the SRAM's outputs drove 152 fF against their 64 fF limit. Strips at those six SRAMs as well (trial ``area-7``) put 256 more registers beside the spine's mouths, and global routing overflowed there by 202 tracks, so the reach rule takes their place. The offset step of section Read fixes measures the six 512-word SRAMs after the trees are evened out and after the clock floor above.

Sign-off
--------

The level of release 3.0 is ``marengo_tjd_compact`` (release 2.0's was ``marengo_tjd_130``, at its commit). ``signoff/marengo_tjd_compact.toml`` includes the specification's limits in ``signoff/marengo_tjd_130.limits.toml`` unchanged and adds the goals of release 3.0: die, standard-cell area and power. The limits hold both clocks and modes, the port budgets, 64,000 cells as a ceiling against gross growth, the SRAM powers, 1.6% IR drop, signals up to Metal5 and supplies up to TopMetal1, the job-cycle goals, and insertion and skew goals on sign-off's own figures over the registers. The project's own scripts measure utilization, skew and insertion delay over every sink with sign-off's parasitics, trunk width, electromigration and scan shift.
