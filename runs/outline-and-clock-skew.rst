Starting utilization and clock skew
===================================

Release 3.0 as first signed off (commit ``c59c77c``, run ``signoff-17``) passed two of its own checks against weaker bounds than the specification's targets. The floorplan check held a starting utilization of 58 to 64% on a die whose cells and SRAMs filled 63.2% of the core, where the specification asks for 52%. The clock check measured skew on the flow's nominal extraction, where sign-off times the slow corner with maximum RC and the cuts at the technology LEF's resistance. This record gives the runs that measured both targets as specified, the cause of the skew, the fix, and the layout that followed.

Trials ran in clones of their own with 4 threads a stage, each from the database of an earlier one where its change began. Sign-off's timing of a trial is ``signoff run signoff/marengo_tjd_compact.toml --only timing -j 4`` with an output folder of its own, which extracts the routed layout and reads maximum RC at the slow corner and minimum RC at the fast one.

The targets as specified
------------------------

Run ``clock-0`` rebuilt ``c59c77c`` from its RTL into an empty build folder with ``make views``.

- The floorplan check with ``floorplan(utilization)`` back at 0.52 and the tolerance it had before ``c59c77c``: ``FAULT utilization: 63.2% at the floorplan, over the 53% that the fixed die allows``.
- Sign-off's timing: setup +0.099 ns, hold +0.055 ns, ``clock_skew_ns`` 0.627 ns over the registers (figures equal to ``signoff-17``'s).
- The clock check reading that run's parasitics (commit ``22afc95``): ``clk`` at the slow corner 2.355 ns insertion and 0.659 ns skew over 10,464 sinks, ``skew 0.659 ns over 0.6``; at the fast corner 1.062 and 0.346 ns; ``fe_clk`` 0.866 and 0.056 ns, 0.377 and 0.021 ns. The check had read 0.542 ns on the nominal extraction.
- The planted late ``fe_clk`` branch still fails the check, with ``fe_clk`` at 0.839 ns of skew (on the layout of ``clock-5``).

Which sinks set the spread
--------------------------

Every ``clk`` sink of ``clock-0`` at the slow corner, on the flow's extraction as sign-off makes it (kit rules, LEF cut resistances, capacitance times 1.12), 1.762 to 2.407 ns:

- Earliest, below 1.85 ns: 441 registers, all in gated banks: ``u_decoder0.alpha`` (208, all of them), ``u_decoder1.alpha`` (185) and the re-estimator's ``window_sample`` (48). Below 1.95 ns the re-estimator's ``queue``, ``cross_q`` and ``residual`` banks follow, and four SRAM clock pins.
- Latest, above 2.35 ns: 151 registers, the read registers of ``u_bb0`` (56), ``u_bb1`` (39), ``u_fwd_lo`` (25) and ``u_fwd_hi`` (17), ten of ``u_detector.quadrant`` and four spare flops.

The clock path of ``u_decoder0.alpha[3][7]`` runs from the root (0.18 ns) through band L's tap (0.35 ns) and one buffer of band L's tree to the bank's gate ``u_decoder0.u_alpha_gate`` at 0.66 ns, then five levels of the gate's own tree to 1.76 ns. That of ``u_fwd_lo.rdata[46]`` runs through band U's tap and eleven levels across the die from x = 1,929 um to x = 625 um, among them a ``buf_2`` with one load that the evening out had put in as delay, to 2.41 ns.

The cause lies in how the trees are built and evened out. The tree stage builds the trees behind the gates first and those above without balancing one branch against another (``-no_tree_balance``), and leaves the balancing to the evening out of the repair stage. In ``clock-0`` that step started from 738 ps of skew, kept its first round at 569 ps and undid its second (597 ps, worse hold), so the gated banks whose gate hangs close to a tap stayed early. The SRAM floor and the read offset then measured against the latest register, and extraction as sign-off makes it spread the arrivals by another 0.06 ns.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew at the repair stage's estimate
     - Sign-off's timing (setup, hold, ``clock_skew_ns``)
     - Clock check, ``clk`` at the slow corner
   * - ``clock-0``
     - ``c59c77c`` rebuilt
     - 0.598 ns (evening out at 0.569 ns)
     - +0.099, +0.055, 0.627 ns
     - 2.355 ns, 0.659 ns, fails
   * - ``clock-1``
     - the 52% outline with ``c59c77c``'s flow
     - 0.564 ns
     - not run (the ECO stage read +0.115 ns of setup on its nominal extraction)
     - 0.599 ns on the flow's sign-off extraction
   * - ``clock-2``
     - evening out judged by skew alone, four rounds, compact die
     - 0.563 ns after evening out, against 0.569
     - not routed
     - 
   * - ``clock-3``
     - the same on the 52% outline
     - 0.535 ns after evening out, against 0.537
     - not routed
     - 
   * - ``clock-4``
     - gated bank floor at 0.40 ns, SRAM floor at 0.40 ns, the ECO stage on sign-off's extraction with its own floor at 0.50 ns, compact die
     - 0.427 ns (20 bank buffers, 22 SRAM buffers)
     - +0.175, +0.082, 0.479 ns
     - 2.370 ns, 0.503 ns
   * - ``clock-5``
     - the same on the 52% outline
     - 0.477 ns (6 bank buffers, 8 SRAM buffers)
     - +0.141, +0.079, 0.453 ns
     - 2.517 ns, 0.482 ns

Judging the evening out by skew alone (``clock-2``, ``clock-3``) gained nothing: its rounds ended within 5 ps of the timing-judged ones. The fix is a floor step for the gated banks in the repair stage, beside the SRAM floor: each clock gate whose registers start more than 0.40 ns ahead of the latest register takes ``buf_4`` buffers right behind the gate, ahead of the bank's whole tree, while the bank's latest register stays 0.20 ns ahead of the latest register. In ``clock-4`` it put three buffers behind ``u_decoder0``'s gate (1.623 to 1.923 ns), two behind ``u_decoder1``'s, and one or two behind nine of the re-estimator's and the memory test's gates. In ``clock-5`` the 52% outline's trees left four gates early, which took six buffers. The SRAM floor moved from 0.45 to 0.40 ns with it.

The ECO stage now extracts the routed layout as sign-off does and repairs against that. Before its repairs it read -0.110 ns of setup in ``clock-4`` and -0.327 ns in ``clock-5``, where the nominal extraction had read +0.17 ns on the earlier flow, and its repair with 0.05 ns of margin left +0.052 and +0.047 ns on its own extraction, which sign-off then read as +0.175 and +0.141 ns. The ECO stage's extraction gave 3% more capacitance over all nets than sign-off's on ``clock-0``'s layout (849.5 against 825.8 pF before the corner's factor), and 13 to 19% more on the four trunk nets of the spine. On sign-off's own parasitics the layout tool's timer read the earliest and latest registers of ``clock-0`` 0.08 and 0.11 ns later than sign-off (1.696 and 2.355 ns against 1.615 and 2.242 ns), so the clock check, which takes that timer and adds the SRAM clock pins, reads the spread 0.03 ns wider than sign-off's ``clock_skew_ns`` there (0.659 against 0.627 ns). Its floor step at 0.50 ns put no buffer in ``clock-4`` and four ahead of SRAM clock pins in ``clock-5``.

The outline
-----------

The specification's outline starts at 52% utilization. At 52% the floorplan stage sizes the die from the netlist at 2594.40 x 1621.62 um (4,207,131 um2, 1.5999:1) for 1,223,247 um2 of cells after the scan swap and 869,760 um2 of SRAMs, on a core of 2554.08 x 1576.26 um, and the floorplan check reads 52.0%. The die goal of release 3.0 (3,480,000 um2) then stays open in ``tb/pending``. ``clock-5`` is that outline with the clock fix. Global routing at the route stage had no overflow in any routed trial, and detailed routing ended with no violation.

Release 3.0 as signed off
-------------------------

Run ``signoff-18`` was a clean clone of ``c321092`` with an empty build folder, started with ``make signoff SIGNOFF_ARGS=--record``. Its DEF equals ``clock-5``'s. It ended ``SIGNOFF FAIL marengo_tjd_compact (not signed off): 29 passed; failed: faults; open: goals``, with the project's own checks at ``17 passed, 2 failed``:

- The trunk check failed on two trunk nets that the ECO stage's clock floor had made: ``clknet_0_u_llr_apr0__017_`` (9.1 and 8.6 um on Metal3 below Metal4, and 20.8 um of pin access for 2 pins) and ``u_dec0_win1_clock_floor`` (3.8 um on Metal3, 9.8 um of pin access). Both nets drove an SRAM's clock through the repair stage's floor buffer until the ECO stage put a second buffer ahead of the SRAM pins, and the ECO stage gave the new trunk nets the trunk rule's width but not its layers, which the repair stage's hook sets. The trials had not run the trunk check.
- The sign-off command's ``faults`` check failed the planted trunk fault for the same reason: the trunk check must pass on the clean build before the fault is planted.
- Every other check passed: setup +0.141 ns, hold +0.079 ns, ``clock_skew_ns`` 0.453 ns, the clock check 0.482 ns over every sink at the slow corner, the floorplan at 52.0%, DRC, LVS, antennas, power 149.28 mW, IR drop 0.602%.

Commit ``c57c446`` sources the repair stage's hook in the ECO stage. The ECO stage run again on ``clock-5``'s final database then passed the trunk check (765 nets, 186,690 um), and only the slow timing view changed.

Run ``signoff-19`` was a clean clone of ``c57c446`` with an empty build folder, started the same way. Its DEF equals that of ``clock-5`` after the ECO stage's second run. It ended ``SIGNOFF OPEN marengo_tjd_compact (not signed off): 30 passed; open: goals``, on the die and cell-area goals that ``tb/pending`` lists, with the project's own checks at ``19 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-19``
     - ``signoff-17`` (compact die)
   * - Die
     - 2594.40 x 1621.62 um, 4,207,131 um2
     - 2358.72 x 1474.20 um, 3,477,225 um2
   * - Starting utilization (floorplan check)
     - 52.0%, pass
     - 63.2% (fails the check as specified)
   * - Standard cells
     - 1,394,758 um2, 87,144 placed
     - 1,389,054 um2, 86,547 placed
   * - Power at the workload
     - 149.28 mW
     - 148.43 mW
   * - Setup at the slow corner, hold at the fast corner
     - +0.141 ns, +0.079 ns
     - +0.099 ns, +0.055 ns
   * - Scan shift setup
     - +10.637 ns
     - +9.623 ns
   * - ``clock_latency_ns``, ``clock_skew_ns`` (sign-off, registers)
     - 2.233 ns, 0.453 ns
     - 2.035 ns, 0.627 ns (rebuilt in ``clock-0``)
   * - Clock check, ``clk``, every sink, slow corner
     - 2.517 ns, 0.482 ns
     - 2.355 ns, 0.659 ns (``clock-0``)
   * - Clock check, ``clk``, fast corner
     - 1.154 ns, 0.334 ns
     - 1.062 ns, 0.346 ns (``clock-0``)
   * - Static drop, most loaded supply wire
     - 0.602%, 0.666 of the bound
     - 0.611%, 0.579 of the bound
   * - Trunk nets
     - 765, 186,690 um
     - 714, 172,408 um

The own checks, from the run's verdict file: the clock check, the trunk check, the scan shift on the final netlist at zero delay and both corners (10,696 flops on 10 chains), the reset in shift (1,039 flops), the grid report (``GRID PASS``), the tie report and tie slew, the equivalence of the final netlist (``EQUIVALENT``), the LEF check against release 2.0 (same 388 pins, edges, layers and order, 1.5999:1), and the lockstep against release 2.0 (0 differences), each with its planted case. CI in a fresh clone of ``c321092`` with an empty ``HOME`` gave ``12 passed, 0 failed``; the commit after it changes only the ECO stage and the slow timing view.

Run ``drc-extra-10`` ran the kit's extra DRC rules alone (``make drc-extra``, 4 cores, 84 minutes beside the sign-off run) on the GDS of ``clock-5`` after the ECO stage's second run, whose DEF equals ``signoff-19``'s: 862 rules, 0 markers.

Run ``release-15`` applied the release bars (``signoff run signoff/marengo_tjd_compact.toml --release -j 8``) to a clean clone of ``3fe044c``, where only records follow ``c57c446``, built with ``make views`` into an empty build folder: ``SIGNOFF FAIL marengo_tjd_compact (not signed off): 31 passed; failed: goals``. The bars allow nothing open, so the two open goals fail them; ``lock``, ``rebuilt``, ``record`` (23 figures) and ``faults`` passed.

Not checked here: the rebuilds of releases 1.0 to 2.0 were not rerun; the trials' cell areas were not taken; the kit's density rules were not run.
