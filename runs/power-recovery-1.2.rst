Power recovery of release 1.2
=============================

Release 1.2 is release 1.1's function with the clocks of its register banks gated, laid out anew on release 1.1's outline and pins, with spare cells. At the workload release 1.1 drew 181.73 mW in run ``signoff-9``, of which 77.4 mW went to registers and the clock tree, since only the 12 SRAM clocks were gated. The target of release 1.2 is at most 160 mW in sign-off's ``power`` check, at the same workload, SRAM figures and corner.

Run ``signoff-10`` made the release. It was a clone of commit ``8984544`` with an empty build folder, in which ``make views`` built the layout and its views (9 minutes). The views were committed as ``e161440``, the clone took that commit, and ``make signoff SIGNOFF_ARGS=--record`` then rebuilt nothing and ran the sign-off command and the project's own checks. The layout equals, file for file, that of a trial build of the same RTL and flow made before it.

::

    PASS  slack        39 of 39 items passed, 372 s
    PASS  clocks       16 of 16 items passed, 692 s
    PASS  power        4 of 4 items passed, 761 s
    PASS  drc          3 of 3 items passed, 1601 s
    PASS  lvs          13 of 13 items passed, 1681 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 100 s
    SIGNOFF PASS marengo_tjd: 30 passed; not applicable: lock, frozen, levels, record

Plan and RTL
------------

The plan (*Marengo-TJD plan*, section Clock gating) came from a survey of release 1.1's RTL: every flop's enable was extracted, each set of flops with one enable got a counting gate, and the workload run counted how often each register loads. The survey found 1,946 enable groups among 10,799 register bits and chose 61 banks of 8,496 bits, with an estimated saving of 37.5 mW. Its review (*Marengo-TJD design review*, items G1 to G14) took the detector's output pipeline and the port registers out of the plan and kept every strobe and valid flag of the decoders on the free clock.

The RTL has 61 bank gates and the 12 SRAM gates, each a ``tjd_clock_gate`` with ``scan_en`` on its test enable. Four banks keep a select for a late term of their load condition: the job input's two CRC checks, the result output's ready and the branch-metric unit's a-priori address, whose exact enable missed the gate's setup by 0.21 ns in a synthesis timing report. Synthesis gives 69,188 cells against 77,854 for release 1.1's RTL, and 1.939 mm2 against 2.013 mm2, mostly from the enable multiplexers that the gates replace. The registers stay at 10,527.

Function against release 1.1
----------------------------

- The top testbench passes all 11 runs on the RTL (job cycles 21,433, refit ratio 1.000) and sign-off's ``gatesim`` on the synthesized and final netlists.
- ``make lockstep`` runs release 1.2's RTL beside release 1.1's, with the same inputs, in every bench run from zero and from two random starts, and compares 200 pins of the ports and the 12 SRAMs in every cycle: 33 of 33 runs with 0 differences. Two planted faults give differences (``make lockstep-bad``).
- The first lockstep runs from random starts failed. A two-state simulation that starts the reset synchronizer low gives the units no reset edge, and a register behind a closed gate then keeps its random start value until its first load, where the free clock of release 1.1 had cleared it. A four-state simulation and the silicon act on the reset's level, so the lockstep now starts both synchronizers high. The RTL was not changed for it.

Each gate opens at the load share that the survey measured (``make gating-duty``): for example 0.0015 for the energy tables, 0.084 for each decoder's pipeline against 0.082 estimated, 0.44 for the detector's metrics and 0.126 for the a-priori address, whose gate takes an early superset of the exact condition (0.105).

Power
-----

Sign-off reads 137.17 mW at the workload, 44.56 mW less than release 1.1 and 22.8 mW under the target. By component, from each run's power table:

.. include:: ../doc/generated/gating_measured.rst

- Registers and clock together saved 36.4 mW, against 37.5 mW estimated for both. The model counted leaf clock buffers with their sinks, so the units' register figures alone fall short of their estimates, and the clock network saved the rest.
- The other logic saved 7.5 mW, which the model left out: the enable multiplexers went, and with them the toggling of their data inputs.
- The 73 gates draw 0.24 mW, less than the 0.37 mW that 3.54 uW a gate would give. The 693 spare cells draw 0.86 mW, nearly all in the 139 spare flops on ``clk``.
- By sign-off's own split the power is 27.48 mW sequential, 13.90 mW clock, 17.05 mW combinational and 78.73 mW in the macros, against 55.85, 21.95, 24.52 and 79.41 mW in release 1.1.

Clock tree and timing
---------------------

The first trial through the old tree scripts hung every bank gate on the SRAM gates' tap of the spine, and the tree above the gates did not see their delay: 1.227 ns of skew at the slow corner. The gates now take the band taps, the trees below the gates are built first and the band trees after them, the builder's own balancing is off, and the repair stage evens the trees out before timing repair.

.. list-table:: ``make check-clocks`` on every sink, run ``signoff-10``
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Insertion, ns
     - Skew, ns
     - Release 1.1
   * - ``clk``
     - slow
     - 10,434
     - 2.445
     - 0.463
     - 1.616 and 0.230
   * - ``clk``
     - fast
     - 10,434
     - 1.037
     - 0.202
     - 
   * - ``fe_clk``
     - slow
     - 256
     - 0.956
     - 0.075
     - 0.869 and 0.038
   * - ``fe_clk``
     - fast
     - 256
     - 0.416
     - 0.035
     - 

The limits are 3.0 ns and 0.6 ns. The ``clk`` sinks include the 139 spare flops. ``make check-trunks`` finds 825 root and trunk nets (815 on ``clk``), 206,964 um at twice the minimum width on Metal4 and Metal5, against 393 nets and 104,481 um in release 1.1. The plan had estimated about 250, and the difference is the band trees above the gates, whose nets now drive gates and buffers alone.

Sign-off's setup slack is +0.454 ns at the slow corner, as in release 1.1, and hold +0.053 ns at the fast corner in both modes (release 1.1: +0.079 ns). Shift mode has +10.832 ns of setup. Every gate's enable check is timed at both corners (``make gate-enable-report``): the worst setup slack is +2.709 ns at the slow corner (``u_detector.u_capture_gamma_gate``) and the worst hold +0.352 ns at the fast corner (``u_job_input.u_beats_left_gate``).

Layout
------

The die, core, pins, taps and grid are release 1.1's, and ``make check-lef`` finds the built LEF abstract's outline, 388 pins and 396 pin shapes equal to release 1.1's. With the outline kept the cells fill 50.3% of the core at the floorplan and 54.4% at sign-off, against 55.1% in release 1.1. Sign-off counts 86,596 placed cells, 66,786 of them logic. Global routing left 1 track of overflow, and detailed routing ended with 0 violations. Static drop is 0.380% on ``VDD`` and 0.373% on ``VSS``, and the most loaded supply segment carries 0.587 of its electromigration bound (*Marengo-TJD supply electromigration and static drop*).

.. figure:: ../doc/images/gating_layout.png
   :width: 100%

   The 73 clock gates (red), the 8,351 flops of gated banks (green) and the 693 spare cells (blue) of run ``signoff-10``.

The 10 scan chains hold 1,283 or 1,284 flops each on ``clk`` and 128 each on ``fe_clk``, with the refit's counters of strong positions on them, and ``make scan-shift-sim`` shifts all of them at zero delay and at both corners. The spare cells, 1% of the synthesized cells, are listed in *Marengo-TJD integration notes*, section Spare cells.

What failed or went unchecked
-----------------------------

- The tree builder's skew of 0.463 ns leaves 0.137 ns to the limit, and hold at the fast corner has 53 ps of slack against 50 ps of uncertainty.
- The synthesis tool's own clock-gate inference found no gate on the kept registers, so every gate is in the RTL.
- The lockstep and the bench hold ``scan_en`` and ``test_mode`` at 0, so capture with closed gates in test mode was not simulated. ``scan_en`` is constant in both modes, so its path to the gates' test enables is timed in neither.
- The bank table's estimate sits beside each unit's measured register power, not each bank's clock power, which the power table does not split by bank.
- The spare flops are plain flops on no chain, and the equivalence check treats spares as unread logic. No metal-only change has been tried on them.
- The kit's density rules were not run. The extra DRC rules gave 0 markers on run ``signoff-10``'s GDS (run ``drc-extra-3``, 89 minutes); their run on ``signoff-11``'s GDS (``drc-extra-4``) had not finished when this record was written.
- A first run of the release bars (``release-10``, at ``a5da613`` in a worktree whose build folder linked to ``signoff-10``'s) failed in ``faults`` (0 of 6 items, 39 s). Its report was lost before its cause was read. Run ``signoff-11`` (clean clone of ``f5a04a1``, ``make signoff SIGNOFF_ARGS=--record``: ``SIGNOFF PASS marengo_tjd: 31 passed``, own checks 18 passed, 0 failed, the same figures) and its release bars ``release-11`` (``SIGNOFF PASS marengo_tjd: 32 passed``, faults 6 of 6) passed.

Release 1.2 as signed off
-------------------------

Release 1.2 is signed off at commit ``f5a04a1``, level ``marengo_tjd``. Run ``signoff-11`` was a clone of that commit with an empty build folder, placed where the locked limits are compared. ``make signoff SIGNOFF_ARGS=--record`` built synthesis, the layout and its views and ended in ``SIGNOFF PASS marengo_tjd: 31 passed`` (not applicable: frozen, levels, record), with the own checks at ``18 passed, 0 failed`` (the sign-off verdict and 17 checks of the project). Its figures equal those of ``signoff-10``, and its ``--record`` left ``runs/signoff.csv`` unchanged. The release bars, ``signoff run --release`` in the same clone with the locked limits compared (run ``release-11``), ended in ``SIGNOFF PASS marengo_tjd: 32 passed`` (not applicable: frozen, levels), the 6 planted faults caught among them.

Run ``signoff-10`` had made the release layout first, from ``8984544``, and its views were committed as ``e161440``. Later commits up to ``f5a04a1`` changed a planted case of the own checks, a unit bench case, report scripts and records. After ``f5a04a1`` came records and documents of release 1.2 and the patch, ECO flow, checks and views of release 1.3. Run ``signoff-12`` rebuilt release 1.2 from ``d722f15`` with the same figures, and the extra DRC rules gave 0 markers on release 1.2's GDS rebuilt from ``0fe6e80``, whose DEF equals ``signoff-12``'s (run ``drc-extra-4``).

``git checkout f5a04a1 && make signoff`` rebuilds the release. Its hand-off views are those of ``views/`` at that commit, and sign-off's ``rebuilt`` check holds them equal to the build. Later layouts compare their LEF abstract with release 1.2's, kept in ``views/release-1.2/``. The integration notes, the supply record and their generated tables come from run ``signoff-10``.

.. list-table:: Targets and results of release 1.2, run ``signoff-11`` (equal in ``signoff-10`` and ``signoff-12``) unless the source says otherwise
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.2
     - Source
   * - Power at the workload, typical corner
     - at most 160 mW, with the locked SRAM figures
     - 137.17 mW (registers 27.48, clock 13.90, other logic 17.05, SRAMs 78.73)
     - sign-off ``power``, ``goals``
   * - Core clock ``clk``, setup at the slow corner
     - 8.55 ns, 0.26 ns uncertainty, 5% OCV, maximum RC
     - +0.454 ns worst slack
     - sign-off ``slack``
   * - Front-end clock ``fe_clk``
     - 9.615 ns, 0.29 ns uncertainty
     - met
     - sign-off ``slack``
   * - Hold at the fast corner
     - 0.05 ns uncertainty, minimum RC
     - +0.053 ns in ``func`` and ``shift``
     - sign-off ``slack``
   * - Clock-gating checks
     - every gate's enable, setup and hold at both corners
     - 73 gates, worst setup +2.709 ns (slow), worst hold +0.352 ns (fast)
     - sign-off ``slack``, ``make gate-enable-report``
   * - Scan shift mode
     - 40 ns on both clocks
     - setup +10.832 ns, hold +0.053 ns
     - sign-off ``slack``
   * - Port budgets from the mean clock arrival
     - as the limits give them
     - met
     - sign-off ``slack``, ``clocks``, ``sdc``
   * - Job cycles, four iterations, 8 units
     - at most 21,500 by the plan (24,000 allowed)
     - 21,433
     - bench run ``test=workload``, sign-off ``bench`` and ``goals``
   * - Refit at the default shift of 8, small samples
     - ratio at most 1.00
     - 1.000
     - bench run ``test=refit_shift8``
   * - Taps held bits
     - (release 1.3)
     - bit 30 always 0
     - bench
   * - Function against the previous release
     - every port and SRAM pin equal in every cycle
     - 33 runs against release 1.1, 0 differences
     - ``make lockstep``
   * - Cells
     - the limits plan 64,000 and allow 1.5 times
     - 69,176 after synthesis, 86,596 placed, 73 clock gates, 693 spare cells
     - sign-off ``size``, ``placement``
   * - Outline, pins and pin layers
     - those of release 1.1
     - the same die, core, pins and layers, 54.4% final utilization
     - ``make check-lef``, sign-off ``placement`` and ``goals``
   * - Global-route overflow, detailed-route violations
     - none in detailed routing
     - 1 track of global overflow, 0 violations
     - route stage, sign-off ``routing``
   * - Clock insertion and skew, every sink
     - at most 3.0 ns and 0.6 ns per domain
     - ``clk`` 2.445 ns and 0.463 ns (10,434 sinks), ``fe_clk`` 0.956 ns and 0.075 ns at the slow corner
     - ``make check-clocks``
   * - Root and trunk clock nets
     - Metal4 or Metal5 at twice the minimum width
     - 825 nets, 206,964 um, pass
     - ``make check-trunks``
   * - Static IR drop
     - at most 1.6% at the workload's power, 2.0% at 1.25 times
     - 0.380% on VDD and 0.373% on VSS, 0.475% and 0.466% at 1.25 times
     - sign-off ``ir``, ``make grid-report``
   * - Electromigration on every supply wire and via
     - under 0.42 of the LEF DC limit
     - 0 over, the most loaded at 0.587 of that bound
     - ``make grid-report``, *Marengo-TJD supply electromigration and static drop*
   * - DRC, LVS, antennas
     - clean
     - 0 markers in the kit's main rules, LVS clean, no antenna violation, 0 markers in the extra rules on ``signoff-10``'s GDS (run ``drc-extra-3``) and on the rebuilt GDS (run ``drc-extra-4``)
     - sign-off ``drc``, ``lvs``, ``antenna``, ``make drc-extra``
   * - Equivalence
     - routed netlist equal to the RTL
     - proved with ``scan_en`` at 0, 205 of 34,989 compare points on random cycles
     - sign-off ``equiv`` and ``rtl``, ``make equivalence-final``
   * - Memory BIST and scan on the final netlist
     - pass
     - bench runs pass on the synthesized and final netlists, and all ten chains, with every register on a chain, shift at zero delay and at both corners
     - sign-off ``gatesim``, ``make scan-shift-sim``
   * - Reset in scan shift
     - ``rst_n`` clears every reset flop in ``test_mode`` within 20 ns
     - 1,008 reset flops cleared
     - ``make reset-shift-sim``
   * - Hand-off views
     - committed views equal to the build
     - 6 of 6 (``views/``)
     - sign-off ``rebuilt``
   * - Planted faults
     - each caught
     - 6 of 6
     - sign-off ``faults``
   * - Coverage
     - 90% of lines and branches
     - 99.8% and 99.2%
     - sign-off ``coverage``
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 93.3% and 85%
     - sign-off ``mutants``

Beside the items under What failed or went unchecked, two stayed open at the release. The skew rests on the step that evens the trees out, since the tree builder's own balancing is off. One mutant that the locked testbench cannot reach is caught only by a unit bench (*Marengo-TJD verification*, section Mutants).
