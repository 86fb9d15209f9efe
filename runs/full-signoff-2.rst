Whole sign-off runs on the frozen RTL
=====================================

Seven runs of ``make signoff``, each from a clean export of its commit into an empty build folder, with 4 threads in every layout stage and ``-j 8`` in the sign-off command. Each took the frozen RTL of ``d8e1c63`` through synthesis, floorplan, placement, scan stitching, clock trees, repair, routing, fill, the ECO stage and the hand-off views in 8 to 9 minutes, then ran every check of the sign-off command in both modes at every corner (31 to 41 minutes), then the project's own checks (12 to 14 minutes). ``signoff-7`` was stopped after its first failed check. Each ran with ``SIGNOFF_ARGS=--record``, which wrote ``runs/signoff.csv``; the committed file is that of ``signoff-8``.

Before them, the root net of ``fe_clk`` climbed from the pin's Metal3 through three Metal4 jogs to Metal5 at the west edge. The pin is now on Metal5, and the net runs straight east on Metal5 and drops once, at the root buffer (commit ``80e5ecf``).

signoff-2: commit ``3c4c4e2``
-----------------------------

The sign-off command passed every check (``SIGNOFF PASS``, 28 passed). Of the project's own checks, nine passed and the four-state reset check of the routed netlist failed::

    XCHECK UNKNOWN scan_out = 0000000000000000000000000000000X first at cycle 18 (162.45 ns)
    XCHECK unknown scan_out in 398 cycles
    reset_xcheck: FAIL: unknown or wrong outputs after reset

``scan_out[1]`` was unknown from the first cycle after the core reset's release. Chain 1 ended on ``u_decoder0.llr_apr_wdata[15]``, a write-data register that has a reset but loads a function of unreset pipeline registers (``s7_code``, ``s7_llr``) every cycle. The stitch stage had only asked that a chain end on a flop with a reset. It now spreads unknown values forward from their sources (flops without a reset and the SRAM outputs) through the logic, with ``scan_en`` at 0, and ends every ``clk`` chain on a flop that none reaches: 23 of the 10,489 ``clk`` scan flops qualify, among them the address counters, the reset and start synchronizers' last stages and the burst-buffer write data from ``s_axis_tdata`` (commit ``2ca85c0``). The chains keep 1,311 or 1,312 flops, for 1.7% more chain wire (231,667 um against 227,745).

signoff-3: commit ``5f7f390``
-----------------------------

The sign-off command passed every check (``SIGNOFF PASS``, 28 passed) with +0.197 ns of setup slack and +0.055 ns of hold, and the project's own checks passed, the reset check included. ``signoff run --release`` on the same build, from the repository, passed as well (``SIGNOFF PASS marengo_tjd: 30 passed``, with ``lock`` and ``record``).

Its worst setup path, from ``u_detector.relative[32]`` to ``u_detector.quadrant[21]``, carried two hold delay cells (1.43 ns). ``relative[32]`` also drives the data input of the forward-metric store ``u_fwd_lo``, which needs up to 1.05 ns of hold, and the placer had put the SRAM pin and the logic behind one inverter pair, so the hold delay landed on both. The repair stage now gives each SRAM input that shares its net with logic a buffer of its own before any repair (350 nets), so the hold delay stays on the SRAM's branch (commit ``93a48da``). The flow's setup slack after the ECO stage went from +0.223 to +0.538 ns.

signoff-4: commit ``6ff206c``
-----------------------------

::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_llr_apr0.g_macro.u_macro/A_BIST_BM[2] 0.6043 ns (at most 0.5952), u_llr_apr0.g_macro.u_macro/A_BIST_BM[1] 0.6043 ns (at most 0.5952)
    SIGNOFF FAIL marengo_tjd (not signed off): 27 passed; failed: electrical

Setup slack rose to +0.394 ns, but two BIST mask pins of ``u_llr_apr0`` broke the slew limit by 1.5%. They are tied. The timing-driven placer had buffered one tied net into a chain of about 20 inverters, and the last, an ``sg13g2_inv_1``, drove 68 fF. The layout tool's timing sees no edge on a tied net (it read 0.009 ns at these pins), so neither the repair stage nor the ECO stage's repair can see the slew: with 20% in hand in place of 12% the ECO stage still found no miss. In ``signoff-3`` the same pins had read 0.579 ns, 2.8% inside the limit.

Two fixes were tried. Holding the tied nets out of the placer's buffering (commit ``2af28de``) gave each of 10,551 tied pins its own tie cell after placement, 8,000 more cells, and the placed setup slack fell from -0.322 to -1.180 ns, so it was taken back (``1b87b53``). The repair stage now raises every buffer and inverter behind a tie cell to four times the drive (1,893 of 1,932, commit ``2ac3797``). On the same clock trees, sign-off's ``electrical`` check then read a worst slew of 0.325 ns.

signoff-5: commit ``2ac3797``
-----------------------------

Sign-off command::

    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  macros       19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          13 of 13 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_job_cycles=21433 bench_acs_units=8 synth_cells=78164 die_area_um2=4.3741e+06 core_area_um2=4.1896e+06 cell_area_um2=1.4446e+06 wire_length_um=5.7264e+06 power_mw=182.67 period_ns=8.55 setup_slack_ns=0.58439 hold_slack_ns=0.05441 timed_endpoints=46551 exceptions=4 excepted_endpoints=2242 max_delays_ns=48.55 job_cycles_over_plan=-67
    SIGNOFF PASS marengo_tjd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable because the export has no copy of the locked limits beside it. ``signoff run signoff/marengo_tjd.toml --release -j 8`` on the same build, from the repository with the committed ``runs/signoff.csv``, compared them and the figures as well::

    PASS  lock         2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS marengo_tjd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project's own checks, ``10 passed, 0 failed``::

    check_clocks: clk     func_slow  10513 sinks, insertion 1.630 ns, skew 0.370 ns: pass
    check_clocks: fe_clk  func_slow    256 sinks, insertion 0.857 ns, skew 0.034 ns: pass
    check_clocks: clk     func_fast  10513 sinks, insertion 0.698 ns, skew 0.149 ns: pass
    check_clocks: fe_clk  func_fast    256 sinks, insertion 0.375 ns, skew 0.015 ns: pass
    check_trunks: 445 root and trunk nets (clk 435, fe_clk 10), 108226 um at 2 times the minimum width on Metal4 and Metal5, 1027 um of pin access
    scan_shift: pass                      (all ten chains, zero delays and each corner's SDF)
    reset_xcheck: PASS (XCHECK cycles 412 unknowns 0 low_in_reset_misses 0)
    VDD      240677     6.069    0.506    0.632  FILLER_72_2904/VDD at (1415.0400, 298.6200)
    VSS      240665     6.214    0.518    0.647  clkbuf_3_3__f_fe_clk/VSS at (1687.9200, 1535.0690)
    VDD wire segments: 429743, over the limit: 0, largest share 0.557 (Metal4 SRAM pin)
    VDD via segments: 55981, over the limit: 0, largest share 0.614 (Via4, 18 cuts, under the south tap near W/4)
    VSS wire segments: 411245, over the limit: 0, largest share 0.643 (Metal5 jumper at the north bar)
    VSS via segments: 56520, over the limit: 0, largest share 0.259 (TopVia1, 9 cuts)
    GRID PASS
    checks-bad, reset-xcheck-bad, grid-report-bad: each check failed on its planted bad input

The equivalence check proved the routed netlist equal to the RTL with ``scan_en`` at 0 and ended with exit 0. Its verdict line is quoted in *Tools*, section Log excerpts.

signoff-6: commit ``aef0ac3``
-----------------------------

The first run on the 1.6:1 outline, with the tie-off, the register policy and the route stage of *Closure on the 1.6:1 outline*. The flow took 8.5 minutes, the sign-off command 38 and the project's own checks 12, 59 minutes in all. The sign-off command passed every check (``SIGNOFF PASS marengo_tjd: 29 passed``, not applicable: lock, frozen, rebuilt, levels, record), its ``faults`` check for the first time with the block's five planted faults (5 of 5 caught). Setup slack was +0.319 ns at the slow corner on a branch-metric path, hold +0.078 ns at the fast corner. Of the project's own checks, 14 passed and the four-state reset check of the routed netlist failed::

    XCHECK UNKNOWN scan_out = 000000000000000000000000000000XX first at cycle 4 (42.75 ns)
    XCHECK unknown scan_out in 412 cycles
    reset_xcheck: FAIL: unknown or wrong outputs after reset

Only 5 of 10,257 ``clk`` scan flops were known from reset on, where ``signoff-5`` had 23, because 18 of those had been constant registers that synthesis now removes. Chains 2 to 6 ended on flops that load unknown data. The scan outputs are now gated with ``test_mode`` (commit ``28d55aa``), and the views were written again from that flow (``c82e035``).

signoff-7: commit ``c82e035``
-----------------------------

With the scan outputs gated, the flow's timing after the ECO stage read +0.608 ns of setup and +0.084 ns of hold, the committed views equalled the built ones (``rebuilt``, 6 of 6), and sign-off read +0.449 ns of setup and +0.072 ns of hold. Its ``electrical`` check failed::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_llr_apr1.g_macro.u_macro/A_DOUT[14] 64.17 fF (at most 64)

The run was stopped there, so its later checks did not run. ``A_DOUT[14]`` sits 257 um from the west end of ``u_llr_apr1``'s pin edge, which faces the 60 um channel to ``u_llr_det1``. The two stores' 30 um halos filled that channel, so it had no rows, and repair could put the output's buffer no nearer than the channel's west mouth. The same net had passed in ``signoff-5`` and ``signoff-6`` by less than 1%. The channels are now 100 um wide, with 40 um of rows under the pins of both stores (commit ``20567cb``).

signoff-8: commit ``036c771``, release 1.0
------------------------------------------

The release run: the 1.6:1 outline, the local tie-off, the register policy, the gated scan outputs, the 100 um LLR channels and the route stage of *Closure on the 1.6:1 outline*, with the hand-off views committed and the block's planted faults listed. The flow took 9 minutes, the sign-off command 34 and the project's own checks 10, 51 minutes in all.

Sign-off command::

    PASS  rebuilt      6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  macros       19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 190 of 34944 compare points rest on 20000 random cycles
    PASS  goals        3 of 3 items passed
    PASS  faults       5 of 5 items passed
    SIGNOFF PASS marengo_tjd: 30 passed; not applicable: lock, frozen, levels, record

``lock`` is not applicable in a clean export, which holds no copy of the locked limits' source, and ``record`` only writes ``runs/signoff.csv`` under ``--record``. Both are compared by the release bars below.

Project's own checks, ``15 passed, 0 failed``::

    check_clocks: clk     func_slow  10281 sinks, insertion 1.616 ns, skew 0.231 ns: pass
    check_clocks: fe_clk  func_slow    256 sinks, insertion 0.869 ns, skew 0.038 ns: pass
    check_trunks: 393 root and trunk nets (clk 383, fe_clk 10), 104482 um at 2 times the minimum width on Metal4 and Metal5, 934 um of pin access
    scan_shift: pass
    reset_shift: pass at zero delay and both corners (slow: cleared 4.537 ns, released 4.864 ns after rst_n)
    reset_xcheck: PASS (XCHECK cycles 412 unknowns 0 low_in_reset_misses 0)
    GRID PASS
    tie_cells 2078
    repeaters_on_constant_nets 0
    TIE PASS
    tie_slew: 10482 tied pins, worst slew 0.014 ns at u_passthrough.stage1[79]$_DFF_P_/RESET_B
    Verdict: EQUIVALENT (exit 0)
    checks-bad, reset-shift-bad, reset-xcheck-bad, grid-report-bad, tie-report-bad: each check failed on its planted bad input

Release bars, ``signoff run signoff/marengo_tjd.toml --release -j 8`` from the repository on the same build::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS marengo_tjd: 32 passed; not applicable: frozen, levels

The release bars took 36 minutes and ran every check again, with ``lock`` comparing the project's copies of the locked limits and ``record`` holding the main figures within 2% of ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-3``
     - ``signoff-5``
     - ``signoff-8``
   * - Die
     - 2,629.92 x 1,663.20 um
     - 2,629.92 x 1,663.20 um
     - 2,637.12 x 1,648.08 um (1.6:1)
   * - Setup slack, func, slow corner
     - +0.197 ns
     - +0.584 ns
     - +0.454 ns
   * - Worst setup path
     - ``u_detector.relative[32]`` to ``quadrant[21]``
     - ``u_bb0`` read data to ``u_bb0.rdata[58]``
     - ``u_bmu.hypothesis_sum[0][0]`` to ``u_detector.capture_gamma[218]``
   * - Hold slack, func and shift, fast corner
     - +0.055 ns
     - +0.054 ns
     - +0.078 ns
   * - Setup slack, shift, slow corner
     - +11.930 ns
     - +12.091 ns
     - +12.817 ns
   * - Worst slew against its limit, slow corner
     - 0.579 of 0.595 ns
     - 0.325 of 0.595 ns
     - 0.303 of 0.595 ns
   * - ``clk`` insertion and skew at the slow corner, every sink
     - 1.631 ns, 0.368 ns
     - 1.630 ns, 0.370 ns
     - 1.616 ns, 0.231 ns
   * - Cells after synthesis
     - 78,164
     - 78,164
     - 77,741
   * - Placed cells
     - 92,323
     - 91,892
     - 92,111
   * - Cell area, utilization
     - 1,435,493 um2, 55.0%
     - 1,444,634 um2, 55.2%
     - 1,419,648 um2, 55.0%
   * - Power at the workload, typical corner, every SRAM active
     - 182.86 mW
     - 182.67 mW (SRAMs 79.40 mW, clock 22.47 mW)
     - 181.36 mW (SRAMs 79.40 mW, clock 21.93 mW)
   * - Static IR drop, VDD and VSS
     - 0.506%, 0.501%
     - 0.506%, 0.518%
     - 0.493%, 0.485%
   * - Wire length, vias
     - 5,727,109 um, 711,451
     - 5,726,420 um, 715,088
     - 5,494,460 um, 708,125
   * - DRC (main rules), router violations
     - 0, 0
     - 0, 0
     - 0, 0

The flow's own timing after the ECO stage of ``signoff-5`` read +0.637 ns of setup slack at the slow corner and +0.086 ns of hold at the fast one, and that of ``signoff-8`` +0.594 ns and +0.077 ns. Synthesis gave 78,164 cells up to ``signoff-5`` and 77,741 from ``signoff-6`` on (standard cells, without the 12 SRAMs), and placement a setup slack of -0.322 and -0.718 ns, read before any repair.

Weaknesses seen
---------------

- Hold at the fast corner has 54 ps of slack against 50 ps of uncertainty in ``signoff-5`` and 78 ps in ``signoff-8``.
- Up to ``signoff-5`` the placer's buffer trees behind tie cells were upsized so that sign-off's slew check passed; from ``signoff-6`` on tied pins have local tie cells and no repeaters, and sign-off's database reads the slew given in *Closure on the 1.6:1 outline*.
- Up to ``signoff-5`` six of the eight ``clk`` chains ended on constant registers to keep ``scan_out`` known in operation. From ``signoff-7`` on every scan output is gated with ``test_mode``.
- The route stage starts detailed routing with up to two tracks of global overflow over the reserve, which the router leaves where the halo band under the burst buffers meets the street (two in ``signoff-8``). The detailed router ended with no violation in every run.

Not checked
-----------

What the sign-off command's notes say it left out: the kit's extra DRC rules and density; the inside of the SRAMs in DRC and LVS; 617 of 35,018 compare points of the ``rtl`` check in ``signoff-5`` and 190 of 34,944 in ``signoff-8``, which rest on 20,000 random cycles, not a proof; the ``other`` scheme of ``rst_n`` in ``shift``, listed with a reason and not verified by sign-off (the project's gate-level test of *Marengo-TJD verification*, section Reset in scan shift, shows it); glitch power; minimum and maximum RC, which are the nominal extraction's capacitance times 0.88 and 1.12; the spacing of the clock trunks' non-default rule; and the static drop with ideal supplies at the five taps of each rail. No fault simulation or pattern generation for the scan chains has been run.

Release 1.0 as signed off
-------------------------

Release 1.0 is signed off at commit ``036c771``, level ``marengo_tjd``, by run ``signoff-8`` (``SIGNOFF PASS marengo_tjd: 30 passed``, own checks ``15 passed, 0 failed``) and its release bars on the same build (``SIGNOFF PASS marengo_tjd: 32 passed``). ``git checkout 036c771 && make signoff`` rebuilds release 1.0 alone. Its hand-off views are those of ``views/`` at that commit, and its figures are those of the table above. Release 1.1 was made as a functional ECO on this routed database, and run ``signoff-9`` rebuilt release 1.0 on the way with figures equal to ``signoff-8``'s (*Functional ECO of release 1.1*, section Sign-off).
