Speed grade at 130 MHz
======================

Release 2.0 is the block at 130 MHz (``clk`` at 7.69 ns) with release 1.3's function, laid out anew from the RTL on release 1.2's die, core, pins, pin layers, taps and grid. The plan is *Marengo-TJD plan*, section Speed grade at 130 MHz, and its review is *Marengo-TJD design review*, items S1 to S12. A job of four iterations takes 21,433 cycles, 164.8 us at 7.69 ns against 183.3 us at 8.55 ns.

Paths at 7.69 ns on release 1.2's layout
----------------------------------------

Release 1.2's routed database was timed at the slow corner with the parasitics of sign-off run ``signoff-12`` (maximum RC) and the grade's ``func`` constraints (``scripts/speed/survey.tcl``), and each endpoint was sorted by class (``scripts/speed/classify.py``). Setup was -0.406 ns at worst, with 86.49 ns of total negative slack over 1,553 endpoints below +0.3 ns. Hold does not move with the period.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints below +0.3 ns
     - Worst slack (ns)
   * - SRAM reads
     - 173
     - -0.406
   * - Branch metrics and refit
     - 752
     - -0.372
   * - Detector add-compare-select loop
     - 126
     - -0.305
   * - Decoders
     - 475
     - -0.271
   * - Job input
     - 27
     - -0.246
   * - Detector a posteriori outputs
     - 0
     - +0.324
   * - Ports
     - 0
     - +0.466
   * - Reset recovery
     - 0
     - +0.546
   * - SRAM writes and addresses
     - 0
     - +0.629
   * - Memory test
     - 0
     - +0.832
   * - Sequencer
     - 0
     - +1.316
   * - Clock gate enables
     - 0
     - +1.562
   * - Result output
     - 0
     - +1.778

Every logic class lay within 0.4 ns of the new period, since release 1.2 was repaired against 8.55 ns alone. The burst buffers' reads were the wall: ``u_bb0`` bit 49 left the SRAM 6.777 ns after its clock, crossed two ``buf_1`` repeaters (0.59 ns) to a read register placed among its loads, whose setup grew to 0.49 ns on the 0.56 ns edge, and that register's clock came 0.27 ns before the SRAM's.

Trials
------

Each trial built the layout from the RTL with ``make views`` (about 6 minutes with 4 threads a stage) and was judged at repair and after routing on the flow's own extraction, which is nominal. Sign-off's slow corner takes maximum RC and read setup 0.09 ns lower on ``speed-7``. Sign-off's timing read +0.142 ns of setup and +0.059 ns of hold on ``speed-7`` (run ``signoff-13``), +0.168 and +0.043 ns on ``speed-8`` (``signoff-14``), and +0.214 and +0.051 ns on ``speed-9`` (``signoff-15``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup after repair (ns)
     - Setup after the ECO stage (ns)
     - Hold, fast (ns)
     - ``clk`` skew, slow (ns)
     - Overflow
   * - ``speed-1``
     - folded RTL at 7.69 ns, release 1.2's flow
     - -0.218
     - -0.235
     - +0.074
     - 0.321 at repair
     - 2
   * - ``speed-2``
     - burst buffers' read registers held in a strip at the pin edge, offset inserted at the tree stage
     - -0.405
     - not routed
     - +0.027
     - 0.462 at repair
     - not routed
   * - ``speed-3``
     - offset inserted after the trees are evened out, 0.10 ns aimed
     - -0.058
     - not routed
     - +0.042
     - 0.536 at repair
     - 4, detailed routing not started
   * - ``speed-4``
     - read registers under their pins, the placement's buffers on the data pins taken off, 0.15 ns aimed
     - +0.193
     - +0.027
     - +0.070
     - 0.453
     - 0
   * - ``speed-4b``
     - no offset; the evening out spends up to 0.25 ns of useful skew, with a bound of 0.45 ns
     - +0.091
     - -0.021
     - +0.050
     - 0.436 at repair
     - 2
   * - ``speed-5``
     - ``speed-4`` with the lane select copies, spare flops on the chains, ``scan_en`` free in ``shift``
     - +0.353
     - +0.260
     - +0.084
     - 0.460
     - 1
   * - ``speed-6``
     - ``speed-5`` with the spare select tree's nets renamed and hold margins of 0.05 ns at repair and 0.04 ns at the ECO stage
     - +0.352
     - +0.232
     - +0.088
     - not taken
     - 0
   * - ``speed-7``
     - ``speed-6`` with 0.07 ns of hold margin at the ECO stage; sign-off run ``signoff-13``
     - +0.352
     - +0.231
     - +0.098
     - 0.455
     - 0
   * - ``speed-8``
     - ``speed-7`` with the scan output gates kept from repair; sign-off run ``signoff-14``
     - +0.352
     - +0.200
     - +0.095
     - not taken
     - 1
   * - ``speed-9``
     - ``speed-8`` with the scan output gates at their ports, each with a buffer; sign-off run ``signoff-15``
     - +0.352
     - +0.304
     - +0.095
     - 0.441
     - 1

Fixes
-----

Read registers at the pins. In ``speed-2`` the strip alone held the burst buffers' read registers near the SRAM but not under their pins, so a register could sit 700 um along the strip from its pin, and ``u_bb1`` bit 4 still crossed 0.61 ns of buffers (-0.405 ns at repair). From ``speed-3`` placement moves each register under its pin. Timing-driven placement had by then buffered every data pin (a ``buf_1`` per bit, placed toward the old loads), and those 128 buffers stood just south of the strip: ``speed-3`` still carried them on every read path (``u_bb0`` bit 31, 0.184 ns) and its global route overflowed by 4 tracks at the south-east corner of ``u_bb1``, where the bus to the job input runs. From ``speed-4`` the buffers are taken off and the data nets are kept from repair, and the overflow was 0.

Read offset. The tree stage builds each tap's tree alone, and the repair stage's evening out then balances the standing trees. In ``speed-1`` it left the SRAM clock pins 0.12 to 0.27 ns after the read registers. An offset inserted at the tree stage (``speed-2``) was evened away again, so from ``speed-3`` the buffers go in after the evening out, and the trunk rule is assigned again behind them (``make check-trunks`` passes). ``speed-3`` aimed at 0.10 ns on the registers' latest arrival, which left early registers at 0.02 ns and an early-derated capture clock 0.18 ns before the SRAM on ``u_bb0`` bit 31. From ``speed-4`` each leaf net takes buffers until its latest register is within 0.05 ns of the SRAM plus 0.15 ns. The evening out judges its rounds by the worst slack, so once the lane select copies had moved the worst path to the reads (``speed-5`` on), it left the SRAM clocks 0.20 to 0.35 ns before their read registers itself, and the offset step inserted no buffer. It stays in the flow as a floor.

Branch metrics. The worst path of ``speed-4`` (+0.027 ns) ran from ``lane_half`` through eight levels of inverters (0.84 ns) to the lane multiplexers and on through 6.1 ns of metric logic into ``capture_gamma``. With one kept copy of the register per lane (``lane_select``) the class moved to +0.260 ns in ``speed-5`` on the flow's extraction. The unit bench passes, and ``make lockstep`` on the changed RTL gave 36 runs with 0 differences against release 1.3.

Hold. Sign-off's fast corner takes minimum RC, 0.88 times the flow's nominal capacitance. In ``speed-5`` it read +0.025 ns on a scan path in ``shift`` where the flow had repaired to its margin of 0.02 ns. The repair stage now keeps 0.05 ns and the ECO stage 0.07 ns, and sign-off read +0.059 ns on ``speed-7``. The ECO stage's repair changed 3,200 nets there, against 12 in ``speed-5``.

Names. Sign-off's first timing run on ``speed-5`` stopped in ``crossings`` and failed ``parasitics``, since the spare select tree's nets had the names of their buffers, which the netlist reader refused. The nets now end in ``_out``.

Scan output gates. Each chain ends in an AND with ``test_mode`` ahead of its ``scan_out`` port, and the project's scan checks find the chain's end by that gate. In ``speed-7`` setup repair remapped chain 1's gate into a NAND and an inverter, since ``scan_out`` is timed in ``shift`` from this release, and run ``signoff-13`` failed its planted scan fault (the scan check could not run on the clean build) and four own checks for that alone, with every other check passed. Kept from repair where they stood at the chains' last flops (``speed-8``), the gates drove up to 373 fF to the ports and the ports lost their buffers, so ``signoff-14`` failed ``electrical`` alone. From ``speed-9`` each gate stands at its port with a buffer of its own, and repair buffers the flop's net to it.

Path classes before and after
-----------------------------

The same survey on release 2.0's layout, with the parasitics of sign-off run ``signoff-15`` at the slow corner, against release 1.2's layout at 7.69 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 at 7.69 ns: below +0.3 ns, worst (ns)
     - Release 2.0: below +0.3 ns, worst (ns)
   * - SRAM reads
     - 173, -0.406
     - 0, +0.304
   * - Branch metrics and refit
     - 752, -0.372
     - 0, +0.350
   * - Detector add-compare-select loop
     - 126, -0.305
     - 0, +0.396
   * - Decoders
     - 475, -0.271
     - 0, +0.475
   * - Job input
     - 27, -0.246
     - 0, +0.585
   * - Detector a posteriori outputs
     - 0, +0.324
     - 0, +0.884
   * - Ports
     - 0, +0.466
     - 0, +0.436
   * - Reset recovery
     - 0, +0.546
     - 1, +0.213
   * - SRAM writes and addresses
     - 0, +0.629
     - 0, +1.595
   * - Memory test
     - 0, +0.832
     - 0, +1.732
   * - Sequencer
     - 0, +1.316
     - 0, +1.441
   * - Clock gate enables
     - 0, +1.562
     - 0, +1.893
   * - Result output
     - 0, +1.778
     - 0, +1.012

By SRAM the reads stand at +0.332 and +0.347 ns on the burst buffers, +0.304 to +0.467 ns on the LLR stores and +1.304 ns or more on the others. No class has an endpoint below +0.3 ns but reset recovery, whose worst path is the asynchronous assertion from ``rst_n`` into the synchronizer: ``rst_n`` keeps half the period outside and is bounded to one period, so it lost 0.33 ns with the period. The result output lost 0.77 ns, since the burst buffers' read registers now sit at the SRAM, further from it.

Skew plan as built
------------------

In the final layout the evening out left every 512-word SRAM's clock before its read registers, at the slow corner and on late arrivals after repair's estimate:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock pin (ns)
     - Read registers (ns)
     - Offset (ns)
     - Buffers inserted
   * - ``u_bb0``
     - 1.830
     - 2.071 to 2.168
     - 0.241 to 0.338
     - 0 on 16 leaf nets
   * - ``u_bb1``
     - 1.820
     - 2.060 to 2.133
     - 0.240 to 0.313
     - 0 on 20 leaf nets
   * - ``u_llr_apr0``
     - 1.840
     - 2.036 to 2.114
     - 0.196 to 0.274
     - 0 on 5 leaf nets
   * - ``u_llr_apr1``
     - 1.805
     - 2.139 to 2.178
     - 0.334 to 0.373
     - 0 on 5 leaf nets
   * - ``u_llr_det0``
     - 1.821
     - 2.092 to 2.108
     - 0.271 to 0.287
     - 0 on 6 leaf nets
   * - ``u_llr_det1``
     - 1.801
     - 2.145 to 2.179
     - 0.344 to 0.378
     - 0 on 6 leaf nets

The offset step found every leaf net at or past its target and inserted no buffer. The write and address paths keep the SRAM's clock as the tree builds it, and their worst slack is +1.595 ns. The SRAM clock pins were the latest sinks in ``speed-1``. In release 2.0 the flow's clock check (``make check-clocks``) measured ``clk`` at 2.114 ns of insertion and 0.441 ns of skew over its 10,454 sinks, SRAM clock pins included, at the slow corner, and 0.916 and 0.179 ns at the fast corner. Sign-off's own figure over the registers is 0.343 ns.

Sign-off of release 2.0
-----------------------

Run ``signoff-15`` was a clone of commit ``ed31fe0`` with an empty build folder, placed where the locked limits are compared. ``make signoff SIGNOFF_ARGS=--record`` built synthesis, the layout and its views in 5 minutes, equal file for file to the committed views and to the trial build ``speed-9``, then ran the sign-off command (22 minutes with ``-j 8``) and the project's own checks (13 minutes)::

    === marengo_tjd_130 signoff: pass
    PASS  mutants      2 of 2 items passed, 736 s
            note: survivor 0 (all): rtl/tjd_bmu.sv:933: 'step_valid && step_ready' stuck at 1 ...
    PASS  lvs          13 of 13 items passed, 808 s
    PASS  drc          3 of 3 items passed, 832 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 1083 s
            note: not a full proof: 211 of 35046 compare points rest on 20000 random cycles ...
    PASS  faults       6 of 6 items passed, 48 s
    figures: ... power_mw=154.72 period_ns=7.69 setup_slack_ns=0.21404 hold_slack_ns=0.05117 ...
    SIGNOFF PASS marengo_tjd_130: 31 passed; not applicable: frozen, levels, record
    marengo_tjd_130: 19 passed, 0 failed

Its ``--record`` wrote the level's rows of ``runs/signoff.csv``, committed as ``91dc768`` with the integration tables and the supply record read from the run. The release bars, ``signoff run --release`` in the same clone at ``91dc768``, are run ``release-13``: ``SIGNOFF PASS marengo_tjd_130: 32 passed; not applicable: frozen, levels``, with the locked limits and testbench compared and the recorded figures within 2%, in 25 minutes. The clone had started from an empty build folder, and the pull to ``91dc768`` changed records, documents and a report script alone, so the build stayed that of ``signoff-15``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-15``
   * - Setup, ``func`` at the slow corner
     - +0.214 ns (reset recovery from ``rst_n``); every other class +0.30 ns or more
   * - Hold at the fast corner, both modes
     - +0.051 ns
   * - Setup in ``shift`` (shift and capture at 40 ns)
     - +10.997 ns
   * - ``clk`` insertion and skew, every sink, slow corner
     - 2.114 ns and 0.441 ns
   * - Power at the workload, typical corner
     - 154.72 mW (SRAMs 87.52, registers 30.54, clock 18.13, other logic 18.53), goal at most 160 mW
   * - Static drop
     - 0.433% on ``VDD``, 0.428% on ``VSS``
   * - Electromigration
     - 0 over the bound; most loaded wire at 0.663 of it
   * - Cells
     - 70,184 after synthesis, 88,407 placed, 55.2% utilization, 702 spare cells
   * - Scan
     - 10,686 flops on 10 chains, the 139 spare flops included; 1,028 flops cleared by the reset in shift
   * - Job
     - 21,433 cycles, 164.8 us

Earlier sign-off runs of the grade failed on the chains' last gates alone: ``signoff-13`` (commit ``6a659d8``, layout ``speed-7``) with ``SIGNOFF FAIL ... 30 passed; failed: faults`` and four own checks, ``signoff-14`` (``3b5ef90``, ``speed-8``) with ``failed: electrical`` (section Fixes).

The layout picture is ``doc/images/layout.png``, made by ``make picture`` from the build of ``speed-9``, equal to that of ``signoff-15``.

What failed or went unchecked
-----------------------------

- The offset step inserted no buffer in the released layout, since the evening out left every 512-word SRAM's clock 0.20 to 0.38 ns before its read registers once the reads were the worst paths. The step acted only in trials (34 buffers in ``speed-4``), and it is checked only by the setup and skew it leaves.
- The LLR stores' read registers are placed freely, with no distance check (design review item S3).
- ``A_BIST_EN`` has no timing arc in the kit's views and is timed in no mode (item S11).
- Hold has 51 ps of slack against 50 ps of uncertainty. The ECO stage now repairs hold to 0.07 ns on the flow's extraction, which cost 3,200 rerouted nets.
- Capture in ``shift`` is timed but not simulated, and no scan patterns were generated.
- The kit's extra DRC rules ran in run ``drc-extra-7`` on the GDS of ``speed-9`` (0 markers from the extra rules, 43 minutes on 4 threads). The density rules were not run.
- The survey scripts time with the flow's own session and sign-off's parasitics; their figures are not sign-off's and are given for the classes alone.
