Whole sign-off runs on the frozen RTL
=====================================

Four runs of ``make signoff``, each from a clean export of its commit into an empty build folder, with 4 threads in every layout stage and ``-j 8`` in the sign-off command. Each took the frozen RTL of ``d8e1c63`` through synthesis, floorplan, placement, scan stitching, clock trees, repair, routing, fill, the ECO stage and the hand-off views in about 8 minutes, then ran every check of the sign-off command in both modes at every corner (31 to 33 minutes), then the project's own checks (about 14 minutes). Each ran with ``SIGNOFF_ARGS=--record``, which wrote ``runs/signoff.csv``; the committed file is that of ``signoff-5``.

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
    eqcheck: Verdict: EQUIVALENT (exit 0)  (routed netlist against the RTL, scan_en = 0)
    checks-bad, reset-xcheck-bad, grid-report-bad: each check failed on its planted bad input

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-3``
     - ``signoff-5``
   * - Setup slack, func, slow corner
     - +0.197 ns
     - +0.584 ns
   * - Worst setup path
     - ``u_detector.relative[32]`` to ``quadrant[21]``
     - ``u_bb0`` read data to ``u_bb0.rdata[58]``
   * - Hold slack, func and shift, fast corner
     - +0.055 ns
     - +0.054 ns
   * - Setup slack, shift, slow corner
     - +11.930 ns
     - +12.091 ns
   * - Worst slew against its limit, slow corner
     - 0.579 of 0.595 ns
     - 0.325 of 0.595 ns
   * - ``clk`` insertion and skew at the slow corner, every sink
     - 1.631 ns, 0.368 ns
     - 1.630 ns, 0.370 ns
   * - Placed cells
     - 92,323
     - 91,892
   * - Cell area, utilization
     - 1,435,493 um2, 55.0%
     - 1,444,634 um2, 55.2%
   * - Power at the workload, typical corner, every SRAM active
     - 182.86 mW
     - 182.67 mW (SRAMs 79.40 mW, clock 22.47 mW)
   * - Static IR drop, VDD and VSS
     - 0.506%, 0.501%
     - 0.506%, 0.518%
   * - Wire length, vias
     - 5,727,109 um, 711,451
     - 5,726,420 um, 715,088
   * - DRC (main rules), router violations
     - 0, 0
     - 0, 0

The flow's own timing after the ECO stage of ``signoff-5`` read +0.637 ns of setup slack at the slow corner and +0.086 ns of hold at the fast one. Synthesis gave 78,164 cells in every run, and placement a setup slack of -0.322 ns.

Weaknesses seen
---------------

- Hold at the fast corner has 54 ps of slack against 50 ps of uncertainty.
- Sign-off measures the slew of tied nets, which the layout tool's timing does not see. The repair stage's upsizing covers the trees behind tie cells that the placer built. Nothing else in the flow checks them.
- The stitch stage's test for a known flop is structural: a flop counts as known only if no unreset flop or SRAM output reaches its data. It says nothing of a flop that the logic keeps known by gating, so only 23 flops qualify, and chain ends may move far from their cuts.

Not checked
-----------

What the sign-off command's notes say it left out: the kit's extra DRC rules and density; the inside of the SRAMs in DRC and LVS; 617 of 35,018 compare points of the ``rtl`` check in ``signoff-5``, which rest on 20,000 random cycles, not a proof; the ``other`` scheme of ``rst_n`` in ``shift``, listed with a reason and not verified; glitch power; minimum and maximum RC, which are the nominal extraction's capacitance times 0.88 and 1.12; the spacing of the clock trunks' non-default rule; and the static drop with ideal supplies at the five taps of each rail. No fault simulation or pattern generation for the scan chains has been run.
