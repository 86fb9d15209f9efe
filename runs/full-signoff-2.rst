Whole sign-off runs on the frozen RTL
=====================================

Two runs of ``make signoff``, each from a clean export of its commit into an empty build folder, with 4 threads in every layout stage and ``-j 8`` in the sign-off command. Both took the frozen RTL of ``d8e1c63`` through synthesis, floorplan, placement, scan stitching, clock trees, repair, routing, fill, the ECO stage and the hand-off views in about 8 minutes, then ran every check of the sign-off command in both modes at every corner (about 31 minutes), then the project's own checks (about 14 minutes). Both ran with ``SIGNOFF_ARGS=--record``, which wrote ``runs/signoff.csv``.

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

Sign-off command::

    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  macros       19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  constrained  19 of 19 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_job_cycles=21433 bench_acs_units=8 synth_cells=78164 die_area_um2=4.3741e+06 core_area_um2=4.1896e+06 cell_area_um2=1.4355e+06 wire_length_um=5.7271e+06 power_mw=182.86 period_ns=8.55 setup_slack_ns=0.19694 hold_slack_ns=0.054588 timed_endpoints=46551 exceptions=4 excepted_endpoints=2242 max_delays_ns=48.55 job_cycles_over_plan=-67
    SIGNOFF PASS marengo_tjd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` was not applicable because the export has no copy of the locked limits beside it; in the repository the same command compares them and passes.

Project's own checks, ``10 passed, 0 failed``::

    check_clocks: clk     func_slow  10513 sinks, insertion 1.631 ns, skew 0.368 ns: pass
    check_clocks: fe_clk  func_slow    256 sinks, insertion 0.862 ns, skew 0.032 ns: pass
    check_clocks: clk     func_fast  10513 sinks, insertion 0.699 ns, skew 0.149 ns: pass
    check_clocks: fe_clk  func_fast    256 sinks, insertion 0.377 ns, skew 0.014 ns: pass
    check_trunks: 445 root and trunk nets (clk 435, fe_clk 10), 108190 um at 2 times the minimum width on Metal4 and Metal5, 1011 um of pin access
    scan_shift: pass                      (all ten chains, zero delays and each corner's SDF)
    reset_xcheck: PASS (XCHECK cycles 412 unknowns 0 low_in_reset_misses 0)
    VDD      243358     6.070    0.506    0.632  FILLER_81_2923/VDD at (1424.1600, 328.8600)
    VSS      243346     6.016    0.501    0.627  FILLER_79_2906/VSS at (1415.5200, 325.0800)
    VDD wire segments: 423075, over the limit: 0, largest share 0.557 (Metal4 SRAM pin)
    VDD via segments, largest share 0.614 (Via4, 18 cuts, under the south VDD tap)
    VSS wire segments, over the limit: 0, largest share 0.645 (Metal1 followpin)
    VSS via segments, largest share 0.259 (TopVia1, 9 cuts)
    GRID PASS
    eqcheck: Verdict: EQUIVALENT (exit 0)  (routed netlist against the RTL, scan_en = 0)
    checks-bad, reset-xcheck-bad, grid-report-bad: each check failed on its planted bad input

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +0.197 ns
   * - Hold slack, func and shift, fast corner
     - +0.055 ns
   * - Setup slack, shift, slow corner
     - +11.930 ns
   * - ``clk`` insertion and skew at the slow corner (own check, every sink)
     - 1.631 ns, 0.368 ns
   * - Port skew from the mean arrival (sign-off ``clocks``)
     - 0.118 ns
   * - Cells after synthesis, placed cells
     - 78,164; 92,323
   * - Cell area, utilization
     - 1,435,493 um2; 55.0% of the core with the SRAMs
   * - Power at the workload, typical corner, every SRAM active
     - 182.86 mW (SRAMs 79.40 mW, clock 22.46 mW)
   * - Static IR drop
     - 0.506% on VDD, 0.501% on VSS
   * - Wire length, vias
     - 5,727,109 um; 711,451
   * - DRC (main rules), router violations
     - 0, 0

The flow's own timing after the ECO stage read +0.223 ns of setup slack at the slow corner and +0.090 ns of hold at the fast one.

Weaknesses seen
---------------

- The worst setup path, from ``u_detector.relative[32]`` to ``u_detector.quadrant[21]``, carries two hold delay cells (1.43 ns) that repair put on the driver's functional branch, which also feeds a short path. The setup margin would be larger with the delay on the short path's own branch. In ``signoff-2`` the same path had 0.434 ns of slack.
- Hold at the fast corner has 55 ps of slack against 50 ps of uncertainty.
- The stitch stage's test for a known flop is structural: a flop counts as known only if no unreset flop or SRAM output reaches its data. It says nothing of a flop that the logic keeps known by gating, so only 23 flops qualify, and chain ends may move far from their cuts.

Not checked
-----------

What the sign-off command's notes say it left out: the kit's extra DRC rules and density; the inside of the SRAMs in DRC and LVS; 193 of 35,018 compare points of the ``rtl`` check, which rest on 20,000 random cycles, not a proof; the ``other`` scheme of ``rst_n`` in ``shift``, listed with a reason and not verified; glitch power; minimum and maximum RC, which are the nominal extraction's capacitance times 0.88 and 1.12; the spacing of the clock trunks' non-default rule; and the static drop with ideal supplies at the five taps of each rail. No fault simulation or pattern generation for the scan chains has been run.
