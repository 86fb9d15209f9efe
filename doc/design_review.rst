Marengo-TJD design review
=========================

The plan was reviewed against the requirements before design work began, and again later from a reading of the plan alone. Each finding below is a case that failed on the plan as it stood, the fix taken into the plan, and the test or run that covers it. The last column gives each test's result, from the bench, the model tests or the whole sign-off runs (*First whole run to GDS and sign-off* and *Whole sign-off runs on the frozen RTL* in runs/; run ``signoff-5`` is commit ``2ac3797``).

First review
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two 784 um strips beside an LLR pair need 2,043 um of a 2,090 um core, the LLR pair does not fit the east column, and the ``clk`` pin sat behind a macro.
     - high
     - The LLR stores stand one macro wide on the east edge in facing pairs, opening into a 220 um street. A spine channel between the columns carries the ``clk`` trunk.
     - floorplan run with legal macros and zero global-route overflow, and the CI floorplan check: run ``full-6`` placed with no overflow, and sign-off's ``placement``, ``macros`` and ``routing`` passed in runs ``signoff-1`` to ``signoff-6`` and ``signoff-8``
   * - R2
     - A least-squares refit over 146 samples did not fit 100 cycles, so a job overran its budget.
     - high
     - The refit accumulates in the backward pass from the detector's own a-posteriori values and solves during the next forward pass, at no cycle cost.
     - workload run (``FIGURE job_cycles``): 21,433 cycles against 21,500 at 8 units; model test ``test_refit_brings_taps_closer_to_the_channel``: passes
   * - R3
     - IR drop and electromigration would be judged at a workload that keeps SRAMs busy a third of the time.
     - high
     - Every SRAM counts at its datasheet power, added to its simulated power.
     - sign-off ``power`` and ``ir``: passed in run ``signoff-8``, 181.4 mW and 0.49% drop; grid report (``scripts/grid_report.py``) in the same run: 0.49% on VDD and 0.49% on VSS at 1x, 0.62% and 0.61% at 1.25x, and the most loaded supply wire at 0.754 of 0.42 times the LEF DC limit (*Marengo-TJD supply electromigration and static drop*)
   * - R4
     - A core reset in mid-traffic let the parser read samples as a header, and a cut result had no ``tlast``.
     - high
     - Headers carry sync, type, count and check, results open with sync and tag, and a reset discards held jobs and results.
     - bench runs ``reset_job``, ``reset_packet``, ``reset_result``: pass
   * - R5
     - Memory BIST could start in the middle of a job and break the SRAMs' enable rule.
     - high
     - A request is taken only when idle, the input holds off, and ``A_BIST_EN`` changes with both enables low around it.
     - bench runs ``mbist``, ``mbist_during_job``: pass
   * - R6
     - Both rails' edge bars on TopMetal1 short against the straps.
     - medium
     - One rail's bar on TopMetal1 and the other's on Metal5 beneath it, wider.
     - grid run with check_power_grid, and sign-off ``grid`` and ``routing``: passed in runs ``signoff-1`` to ``signoff-6`` and ``signoff-8``
   * - R7
     - 16 ACS units, 12 multipliers and two decoders come to 39,000 to 41,000 cells, not 32,000.
     - medium
     - Unit estimates at 16 and 8 units, first synthesis counts each unit and sets ``ACS_UNITS``.
     - *First synthesis and placement of all units* in runs/, and the per-unit sizes in *Marengo-TJD plan*, section Size
   * - R8
     - A missing ``tlast`` swallowed the next job, and iteration counts of 0 or 5 broke the budget.
     - medium
     - Packets end at count or ``tlast``, out-of-range configuration is dropped whole, unknown types are dropped, and every drop sets a flag.
     - bench run ``malformed``: passes
   * - R9
     - Iteration 1 read the previous job's decoder values, and class II words were never written.
     - medium
     - A-priori values are zero in iteration 1, for class II bits and for the neighbouring frames.
     - bench runs ``workload`` (different jobs back to back) and ``mbist`` (a job after the test): pass
   * - R10
     - Refitted taps were scaled by the power ratio a second time.
     - medium
     - The ratio scales the supplied taps once, in iteration 1.
     - bench run ``config`` (4 dB over four iterations): passes
   * - R11
     - ``scan_en`` was said to keep one value in every mode.
     - none
     - No change, the plan was right: it is 0 in func and 1 in shift.
     - sign-off ``constrained`` and ``crossings`` in both modes: passed in runs ``signoff-1`` to ``signoff-6`` and ``signoff-8``
   * - R12
     - The cell ceiling of 64,000 lets three times the planned size pass.
     - none
     - No change. It is a ceiling against gross growth, and the per-unit counts track the plan.
     - *First synthesis and placement of all units* in runs/, and the per-unit sizes in *Marengo-TJD plan*, section Size

Second review
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The refit treats the training symbols as known, but nothing told the block which training sequence each user has, so a carrier on another code would refit from wrong symbols.
     - high
     - The job descriptor carries each user's 26 training bits, covered by its own check.
     - bench runs use distinct random training bits per user; bench run ``malformed``: passes (descriptor check)
   * - S2
     - With the block numbering jobs itself, a dropped job shifted every later result onto the wrong users, and a cut job decoded from stale samples looked valid.
     - high
     - The header carries a tag that the result returns. A cut or dropped job is never decoded, and its flag goes into the next job's result.
     - bench run ``malformed``: passes
   * - S3
     - Dropping through the next ``tlast`` after reset lost the first good packet, and an overlong packet's extra beat lost the following packet.
     - medium
     - After reset the first beat is checked as a header. Dropping starts only after a failed header and ends at the failing beat if it carries ``tlast``.
     - bench runs ``reset_packet`` (header right after release) and ``malformed`` (overlong packet then a good one): pass
   * - S4
     - A new job could be loaded over results that the consumer had not taken.
     - high
     - A buffer is freed only after its result's last beat is taken, and the input holds off while no buffer is free.
     - bench run ``backpressure``: passes
   * - S5
     - The 78 class II bits of each user never reached the result.
     - high
     - After the last iteration the sequencer decides them from the detector LLR store, and the result carries all 263 bits of each user.
     - every bench run compares the full result, and model test ``test_high_snr_decodes_every_bit``: pass

Review of the refit change of release 1.1
-----------------------------------------

The change that holds a weak user's taps in the refit (*Arithmetic of the detector, decoders and refit*, section Held taps, in the patched copy that ``eco/marengo_tjd_eco1.patch`` makes) was reviewed before its RTL was written, from the requirements and the changed specification alone. The first draft counted soft symbols at ``|x| = 7``. Each row gives the case that failed on that draft.

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - With ``>>>`` rounding toward minus infinity, a soft symbol reaches -7 from ``LA = -97`` but +7 only from ``LA = 112``. A burst with ``LA = 100`` at every data position counted 0 and was held, and the same burst with ``LA = -100`` counted 114 and was refitted.
     - high
     - The count tests the raw a-posteriori value, at least 112 or at most -112, so that both signs count alike.
     - model tests ``test_held_below_64_confident_positions`` and ``test_refitted_from_64_confident_positions`` (confident positions of both signs); the branch-metric unit bench compares the RTL's refitted taps with the model's in jobs with none, one and both users held
   * - E2
     - The count does not weigh how weak the other positions are. 64 confident positions and 50 at zero refit and shrink the taps, and 63 confident positions with 51 just below the threshold are held.
     - medium
     - Kept as a count, for the least logic. The specification states the limit, and the candidate table in the run record of the ECO gives a magnitude sum as the alternative, which met the same targets with more logic.
     - shift table of the reference model (*Marengo-TJD integration notes*, section Metric shift): ratio at most 1.00 from the rule's shift to 12
   * - E3
     - The old text said the constant diagonal "slightly shrinks" the taps with weak soft symbols. With ``|x| = 5`` at every data position a tap of 30 came out as 22.
     - medium
     - The sentence now gives the shrink as about the mean of ``|x| / 7`` and points to the held taps.
     - document change only
   * - E4
     - The threshold's reason named the rule's shift, which the document does not define, and counts that it did not give.
     - medium
     - The threshold is stated as a fixed value of the block, and its reason cites the shift table of the integration notes.
     - document change only
   * - E5
     - The write-back cited a burst buffer map in the interface note, which has none, and the held flags are not visible at any port, so the top-level bench cannot see a hold.
     - medium
     - The citation names *Marengo-TJD microarchitecture*, section Burst buffer map. The model writes each refit's counts and held flags to a trace (``refit_held``), and the top-level bench measures the refitted taps at the burst buffer's write port.
     - bench run ``refit_shift8`` (``FIGURE refit_error_ratio``, both users held); the branch-metric unit bench compares the refitted taps, not yet the trace's flags
   * - E6
     - The count was said to start in each iteration, including the last, which has no refit. The requirements ask for a refit of both users after each iteration, which a held user no longer gets.
     - low
     - The count runs only in iterations with a refit. Holding a user whose soft symbols would make its taps worse is the change asked for, and the integration notes state it.
     - model test ``test_refit_at_default_shift_holds_taps``

Review of the clock gating of release 1.2
-----------------------------------------

The plan's section on clock gating was reviewed from the requirements and the changed plan alone, before its RTL was written. The reviewer recomputed the survey's figures from its table. The last column names the test or run that is to cover each fix; its result is in the run record of release 1.2.

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The detector's output pipeline was an activity bank with the load share of ``capture_info`` (0.438), which loads every second working cycle. Its stages move every cycle while an item is in them, so a gate that opens on step cycles alone would let the ungated valid flags run ahead of stale data and write old values to the LLR stores. A correct enable (any stage holds an item) is true in about 87.5% of cycles and saves about 0.4 mW.
     - high
     - The detector's output pipeline stays on the free clock.
     - bank table; lockstep run against release 1.1
   * - G2
     - The decoders' activity banks held the strobes and valid flags (``done``, ``decision_valid``, the SRAM enables and write flags). A strobe set at the last open edge would stay set with the gate closed, so the sequencer would see ``done`` again and an SRAM would be accessed in every idle cycle at a frozen address (up to 12.7 mW per decoder). Stages 5 to 7 have no valid flag, so a drain enable made of ``s1_valid`` to ``s4_valid`` would close on the last step. Registers without a reset would hold their power-up value until the first job.
     - high
     - Activity banks hold data registers alone. Strobes, valid flags and write tags stay on the free clock, and the activity enable covers every stage down to the last. Every functional SRAM enable is 0 when the block is idle, as in release 1.1.
     - bank table; lockstep run against release 1.1 (every SRAM pin in every cycle); four-state reset check on the netlist
   * - G3
     - A functional SRAM enable frozen high after a job would still be high when a memory test starts in the idle block, against the datasheet's rule for ``A_BIST_EN``.
     - medium
     - As G2.
     - bench runs ``mbist`` and ``mbist_during_job``; lockstep run
   * - G4
     - A load condition that ends a long path has less time as a gate enable than as a multiplexer select, by the gate's advance and the latch's setup. Registering the condition would load the bank one cycle late.
     - medium
     - Such a bank's gate takes an early superset of the condition (such as the stage's valid flag) and the bank keeps a multiplexer for the late term.
     - sign-off clock-gating checks at both corners; lockstep run
   * - G5
     - The survey's workload run showed only that the extracted enables are exact. The activity enables are new logic, and equivalence compares release 1.2's netlist only with release 1.2's RTL.
     - medium
     - Release 1.2's RTL is compared with release 1.1's in a lockstep run over every testbench run, on every port and SRAM pin in every cycle.
     - lockstep run
   * - G6
     - The plan counted only the nets into the gates as new trunk nets. A gate's output net that drives its bank's tree buffers, and the upper nets of those trees, drive only buffers too.
     - medium
     - The plan counts gate outputs and the upper nets of their trees as trunk nets, and forbids the tree builder to clone or move a gate. It estimated about 250; the layout has 825 trunk nets in all, as the plan now says.
     - ``make check-trunks`` on the routed database; gate count in the final netlist
   * - G7
     - The plan did not budget a gate's delay within the 3.0 ns insertion limit.
     - medium
     - The plan gives release 1.1's measured insertion, at most 1.62 ns, which leaves room for a gate's 0.2 to 0.5 ns.
     - ``make check-clocks``
   * - G8
     - Gated branches are not balanced against free ones, so registers at the ports would move off the mean clock arrival, and hold between a gate's registers and free neighbours needs repair.
     - medium
     - Registers at the job and result ports stay on the free clock. Hold across gates is repaired like any other and judged at the fast corner in both modes.
     - sign-off ``slack``, ``clocks``; ``make scan-shift-sim`` at both corners
   * - G9
     - The requirements say that every cell serves the function, and spare cells serve none.
     - high
     - No change. Spare cells are part of release 1.2's scope, for later metal-only changes, and the integration notes list every one.
     - integration notes
   * - G10
     - Spare flops with their clock tied would be unclocked registers, and with it connected they are tree sinks that draw power and are on no scan chain.
     - medium
     - Spare flops take the clock, with data and reset tied, and are on no chain. Their power is in the measured figure.
     - sign-off ``constrained``, ``power``; early sign-off in CI
   * - G11
     - The plan named release 1.0's outline in one place and release 1.1's die in another, and the floorplan section still sized the outline from the netlist. With the outline kept, the starting utilization falls below 52%.
     - medium
     - Releases 1.0 and 1.1 share one outline, which release 1.2 keeps, and the floorplan section says so. The lower utilization is stated.
     - ``make check-lef``; CI floorplan check
   * - G12
     - The survey gave every register without an enable its group's mean power, so those bits showed 5.66 uW each, and the table added up to 57.28 mW against the run's 55.85 mW. Fitted over gated registers alone, a flop draws 4.22 uW plus 2.99 uW times its load share.
     - medium
     - Each register takes the mean of its own flops, the table adds up to 55.85 mW, and the fit is made by the script from the registers behind counting gates.
     - ``make gating-survey``
   * - G13
     - Several figures disagreed: 576 bits of SRAM read registers, not 768; the breakdown of registers without an enable; the 8-bit threshold; the rule for high load shares; the clock buffer total against the clock power.
     - low
     - The figures were corrected from the new table.
     - document change only
   * - G14
     - ``scan_en`` is constant in both modes, so its path to the gates' test enables is timed in neither.
     - low
     - The plan states it, as for the scan flops' scan enables.
     - none

Review of the taps held bits of release 1.3
-------------------------------------------

The change that reports the refit's holds in bit 30 of each quality beat (*Marengo-TJD interface*, section Result packet, and *Marengo-TJD units and their interfaces*, section Taps held bits, in the patched copy that ``eco/marengo_tjd_eco2.patch`` makes) was reviewed before its RTL and its gate-level patch were written, from the requirements and the changed specification alone. The reviewer worked through a reset between a job and its result, a memory test between jobs, back-to-back jobs in both buffers with a stalled sink, a held pass in the last refit of a job, jobs of one to four iterations, configuration changes and dropped packets. Each row gives the case that failed on the first draft.

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The result registers are loaded by ``send_start``, so in that cycle they still hold the previous result's bits. A result output that took its inputs in the cycle of ``send_start`` would give every job the bits of the job before it.
     - high
     - The draft left the timing unstated. The result output's ``start`` is the registered ``send_start``, so the result registers, ``sending``, the tag and the error counts all change at the same edge and the result output reads them from its ``start`` to its ``done``. The section now says so.
     - bench run ``taps_held``: jobs whose bits alternate between results that start one cycle after their job ends, each result compared with the model by tag
   * - T2
     - The table gave no priority between a set of an engine bit and ``send_start`` in the same cycle, and said that the result bits are never cleared while the text said that the reset clears them.
     - medium
     - ``send_start`` wins, which the RTL and the gate-level patch both do. The two never meet, since a refit write request never comes while a finished job waits for its result, and the sequencer's assertion ``taps_held_owner`` checks that in every bench run. The result bits are cleared by the reset alone.
     - assertion ``taps_held_owner`` in every run of the bench and the lockstep check; equivalence of the ECO's netlist with the patched RTL
   * - T3
     - The argument that one pair of engine bits serves both buffers did not mention a job without refit, gave no latency from a job's end or the other result's ``done`` to ``send_start``, and one sentence read as if a result waited for the next job.
     - medium
     - The invariant is stated as: every refit write request of a job comes after the start of the previous job's result and before the start of its own. The latencies are stated (the cycle after the job's end, or after the other result's ``done``), and the next job's first refit write request comes at least 296 cycles after it enters the engine.
     - bench run ``taps_held``: two stalls of 24,000 and 28,000 cycles, so that a result leaves while the next job runs and a job ends behind a stalled result
   * - T4
     - The set condition named signals that no document defined, did not say whether the re-estimator's output already included the write request, and did not say whether a job of one iteration could reach the write states.
     - medium
     - ``taps_held[u]`` is the write request and ``strong[u] < 64``. The re-estimator starts only in a refit pass, since the branch-metric unit requests its collection only with ``refit`` high, so a job of one iteration never sets a bit. The count is stable through the write states.
     - bench run ``taps_held``: a one-iteration job right after a job with both bits set; model test ``test_one_iteration_job_has_no_flags``
   * - T5
     - The requirements ask for full scan, and the spare flops that the change uses are on no scan chain.
     - medium
     - Metal alone cannot make a plain flop a scan flop. The four flops stay off the chains, and the integration notes and the run record list them as an open item.
     - open item; ``make scan-shift-sim`` on the ECO's netlist shows that the chains still shift
   * - T6
     - The change needs the core reset to clear the bits, and a spare flop's reset pin is tied high.
     - low
     - The ECO connects each used spare flop's reset pin to the synchronized reset's nearest buffer.
     - equivalence of the ECO's netlist with the patched RTL (resets are compared); bench run ``taps_held``: a reset while a finished job with both bits set waits behind a stalled result
   * - T7
     - The integration notes said that a host of release 1.2 or earlier reads bit 30 as 0, which a host written for release 1.2 does not if it checks the bits that release 1.2 sent as 0.
     - low
     - A host written for an earlier release must ignore bit 30, which those releases always sent as 0.
     - document change only
   * - T8
     - The host guidance said that a user whose results carry the bit gets its supplied taps back, while a held user keeps its start taps, and one held burst out of up to 24 passes sets the bit.
     - low
     - The guidance says that the bit tells that a hold happened, not how often, and speaks of start taps.
     - document change only
   * - T9
     - "The flags" of the interface could be read as beat 1's flags, and "refit pass" was not defined there.
     - low
     - The bits are named taps held bits, and a refit pass is defined as the refit of one burst in one iteration.
     - document change only
   * - T10
     - The result packet table put beats 13 to 21 in the beat column with an empty content cell, and two citations named a file or an old title.
     - low
     - The row is split and both citations give the title and section.
     - document change only

Review of the 130 MHz plan of release 2.0
-----------------------------------------

The plan of the speed grade (*Marengo-TJD plan*, section Speed grade at 130 MHz, with the sections it relies on) was reviewed before the RTL and the flow were changed for it, from the requirements and the changed plan alone, with the kit's Liberty views for the figures. The reviewer worked each SRAM type's read and write at both corners, the designed skew's effect on hold at the fast corner, scan shift and memory test on the new tree, a job at the clock's first cycle after reset, and the new timing of ``scan_en`` in ``shift``. Each row gives the case that failed on the plan as it stood and the fix now in the plan. Runs ``speed-1`` to ``speed-9`` are the layout trials of *Speed grade at 130 MHz* in runs/, and run ``signoff-15`` is the release's sign-off (``SIGNOFF PASS``, own checks 19 passed): every check named in the last column passed there, apart from item S11, which no check covers.

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The read registers were to clock 0.10 ns after their SRAM to within 0.08 ns, built from ``buf_4`` stages of 0.19 to 0.38 ns each, so the window could not be met. Two stages on an early leaf would put the read registers at 2.49 to 2.65 ns against an earliest sink near 1.97 ns, 0.52 to 0.68 ns of skew. The plan also said the offset added about 0.1 ns to the spread, where its own tolerance gave 0.18 ns.
     - high
     - The offset is a lower bound (0.10 ns at least, aimed at 0.15 ns), and the arrivals are measured again after each buffer. The skew limit is stated as the absolute bound that it is, and it is judged on the built tree.
     - ``make check-clocks`` and sign-off ``clocks`` on every sink at both corners
   * - S2
     - The read budget left out the 5% derate on the clock branches that the SRAM and its read registers do not share. On 0.7 to 1.8 ns of such branches it costs 0.04 to 0.09 ns, most of a 0.10 ns offset.
     - medium
     - The budget names the derate, and the offset is set on late arrivals with that allowance (0.15 ns aimed, 0.10 ns at least).
     - sign-off ``slack`` at the slow corner on the six 512-word reads
   * - S3
     - The LLR stores' read registers stayed free with no bound on their distance from the data pins, and "a channel that placement keeps clear" did not say how.
     - medium
     - The channel is a soft placement blockage for global placement. The stores' reads are judged by their slack, which was +0.21 ns or more after routing in ``speed-4``. No distance check was added.
     - sign-off ``slack`` on the four LLR stores' reads
   * - S4
     - A buffer inserted ahead of the read registers after the tree is built leaves a clock net that drives only that buffer, which is a trunk net by the plan's own rule and got no trunk rule.
     - medium
     - The trunk rule is assigned again after the insertion, to every clock net whose loads are all clock buffers or gates.
     - ``make check-trunks`` on the routed layout
   * - S5
     - Spare flops were plain flops on no chain, against the grade's rule that every register is on a scan chain.
     - medium
     - Spare flops are ``sdfrbpq_1`` with their select on the scan enable tree, stitched into the chains with the others. A later change that uses one keeps it on its chain.
     - ``make scan-shift-sim`` on the final netlist, with the chain lengths
   * - S6
     - The plan defined ``shift`` three ways: both test inputs at 1 in section Clocks, resets and modes, ``scan_en`` timed in no mode under Clock gating, and ``scan_en`` free in the new section.
     - medium
     - One definition in section Clocks, resets and modes: ``test_mode`` held at 1, ``scan_en`` free with input delays, capture timed at the shift period. The clock-gating note follows it.
     - sign-off ``sdc`` and ``constrained`` in ``shift``
   * - S7
     - Once free, ``scan_en`` reaches the selects of the 256 bus flops on ``fe_clk``, while its input delay was on ``clk`` alone. Those pins would have been untimed or reported as a crossing.
     - medium
     - In ``shift`` ``scan_en`` takes an input delay on each clock, half of each period, minimum 0.
     - sign-off ``crossings`` and ``slack`` in ``shift``
   * - S8
     - The logic classes were judged on the flow's nominal extraction, while sign-off takes maximum RC, and the branch-metric class already stood at -0.008 ns with its fix deferred.
     - medium
     - The branch-metric fix is made now in the RTL: each metric lane takes its own copy of ``lane_half``, which removes its 0.84 ns fanout tree from the worst path. Sign-off's own timing judges the result.
     - sign-off ``slack`` at the slow corner; the branch-metric unit's bench; ``make lockstep``
   * - S9
     - The fallback register stage was neither placed nor counted. One more cycle a detector step costs 64 cycles, which would leave 3 of the 67 to spare, and two would break the 21,500-cycle goal.
     - medium
     - No register stage is planned. The lane copies keep every cycle.
     - bench run ``workload`` (``FIGURE job_cycles``), sign-off ``goals``
   * - S10
     - The plan did not redo power, static drop and electromigration at 130 MHz, where the SRAMs' power rises from 77.0 to 85.6 mW and the logic's by 130/117.
     - high
     - The limits give the SRAMs' power at 130 MHz, and sign-off's ``power`` and ``ir`` and the grid report run on release 2.0's layout at the grade's workload. Release 1.2 stood at 0.38% of drop and at 0.587 of the electromigration bound, which leaves room for the 11% rise.
     - sign-off ``power``, ``ir``, ``goals``; ``make grid-report``
   * - S11
     - ``A_BIST_EN`` has no timing arc in the kit's views, so no check times it at 7.69 ns.
     - low
     - Left open: the memory test changes it only with both memory enables low a cycle before and after, and no timing check covers the pin. The plan says so.
     - not covered by timing; bench runs ``mbist`` and ``mbist_during_job`` on the RTL and the final netlist
   * - S12
     - The plan kept the SRAM clocks fixed for a reason that its own SRAM timing section contradicted, since advancing them helps input hold and costs only write setup.
     - low
     - One policy in all sections: the SRAM clocks stay where the evened tree puts them. Advancing them by the evening step's useful skew was tried (``speed-4b``) and gave less setup slack than the offset.
     - runs ``speed-4`` and ``speed-4b``

Review of the area-recovery plan of release 3.0
-----------------------------------------------

The plan of the area recovery (*Marengo-TJD plan*, section Area recovery, with the sections it relies on) was reviewed before the RTL and the flow were changed for it, from the requirements and the changed plan alone, with the kit's Liberty and LEF views for the figures. The reviewer worked the routing supply of the channels against their demand, the pins on the shorter edges, the read registers and reads at the new macro places, hold at the SRAM inputs, the grid's drop and electromigration on the smaller outline, the bus stages, insertion and skew, the scan chains, and each logic change at its limits. Each row gives the case that failed on the plan as it stood and the fix now in the plan. Runs ``area-1`` to ``area-7`` are the layout trials of *Area recovery* in runs/, and the last column names the check of the release's sign-off run that covers the item.

.. list-table::
   :header-rows: 1

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The setup margins could not keep 0.1 ns at sign-off: the plan measured 0.14 ns between the ECO stage and sign-off's maximum RC, and set the ECO stage's margin to 0.08 ns, so a path closed there at +0.08 ns would read about -0.06 ns. Trial ``area-6`` at those margins read -0.024 ns.
     - high
     - The margins are 0.20 ns at repair and 0.12 ns at the route and ECO stages, and the run record gives each stage's reading per trial.
     - sign-off ``slack`` at the slow corner
   * - C2
     - The SRAM clock floor and the read offset step were two one-sided edits with no joint bound, no stated order against hold repair, no check at the fast corner, and no trunk rule on the nets ahead of the floor's buffers. One ``buf_4`` each way could give 0.66 ns of skew.
     - high
     - Both steps run before every repair, the trunk rule is assigned after both, the repair stage reports the skew over every sink after both, and the clock check reads it on the final layout at both corners. The floor's buffers measured 0.13 ns each at the slow corner.
     - ``make check-clocks``, ``make check-trunks``; sign-off ``clocks``
   * - C3
     - The plan called the 6 ns window of the SRAM writes spare slack. Their worst path had +0.629 ns in release 2.0's survey, when the SRAM clocks were late, so an SRAM clock 0.45 ns early could take it near zero.
     - high
     - The plan gives the write paths' cost of an early SRAM clock, and the run record gives the writes, enables and addresses by class on the final layout.
     - sign-off ``slack``; the endpoint survey by class in *Area recovery*
   * - C4
     - The 80 um spine was sized against the 93 crossing nets, not the demand at its mouth, which includes both columns' SRAM pin access; the trials' overflows put that demand near the spine's supply.
     - high
     - The plan gives the demand's cause and the trials' results: no overflow in the spine at placement or routing in ``area-3`` to ``area-6`` and ``area-8``. Read-register strips at every SRAM (``area-7``) overflowed beside the spine by 202 tracks and were taken out. The spine's rows stay under the soft blockage.
     - the route stage's congestion report (at most two tracks, none expected); sign-off ``routing``
   * - C5
     - Only an average fill was given, while the street keeps about half of its rows and the bands about 86%, so the street's cells could not stay at the bands' fill.
     - high
     - The survey reports the fill per region, and the plan gives ``area-6``'s: the placement moves part of the street's cells beside the LLR stores, and every region stays near 70%.
     - the survey's table of utilization by region for the release's run
   * - C6
     - The corner blockages keep logic out of the placement only, and release 2.0's overflow at ``u_bb1``'s corner was on Metal5, which no placement blockage frees.
     - medium
     - The plan gives the layers of ``area-3``'s overflow (two horizontal tracks and one on Metal4) and the results with the blockages (one track in ``area-5``, none in ``area-6``); they stay soft, as a repair cell in the corner takes no more tracks than the logic they keep out.
     - the route stage's congestion report; sign-off ``routing``
   * - C7
     - The grid's drop and electromigration were not derived again: the same power on about 1.37 times less row area per followpin, and 12% fewer TopMetal1 straps from the same taps.
     - medium
     - Judged by measurement on the built layout: sign-off ``ir`` read 0.568% in ``area-5`` against 0.433% in release 2.0 and the limit of 1.6%, and the grid report gives electromigration per layer and via against 0.42 of the LEF limit. The SRAMs' power at 130 MHz is the locked figure.
     - sign-off ``ir``; ``make grid-report``
   * - C8
     - The hold-margin saving rested on the claim that a scan hop with no skew takes a buffer at 0.07 ns; the kit gives such a hop about 0.085 ns, so the buffers come from skew between neighbours, and the saving is smaller than the ratio gave.
     - medium
     - The plan takes the saving from the measured trials (``area-7`` against ``area-6``), not from the margin.
     - the survey's hold classes for ``area-6`` and ``area-7``; sign-off ``slack`` (hold at the fast corner)
   * - C9
     - The savings did not reach 78,807 um2, and the plan's fallback conflicted with the goal in the level's configuration, where a miss fails sign-off. The ``scan_en`` tree's excess over a fanout-8 tree and the bias registers were not examined.
     - medium
     - The plan names the three attempts and what stands open if the goal is missed. The ``scan_en`` tree's excess is hold delay in ``shift`` (15 to 33 levels deep in ``area-6``), and the bias saving waits for a change of the unit's RTL, with its reason.
     - sign-off ``goals``; the pending list
   * - C10
     - The SRAMs' early clocks were asserted from a section that does not say so, and the read budget's derate allowance counted one side.
     - medium
     - The plan describes the SRAM clock topology (a tap for the twelve SRAM gates at the spine's middle, a short tree behind each gate) and measures each SRAM's arrival before and after the floor.
     - the repair stage's per-SRAM clock report; sign-off ``slack`` on the six 512-word reads
   * - C11
     - The hold figures at the SRAM inputs (1.05 and 0.41 ns) were the kit's sharpest-slew entries, not its worst (1.38 and 0.64 ns).
     - low
     - Corrected.
     - document change only
   * - C12
     - Two of the lane identities were written loosely, so a form built from the text could differ from the RTL at odd energies or at the clamp's edges.
     - low
     - The identities are written exactly, with the bit positions. The lanes stay as written.
     - document change only; the lanes' proof and 1,004,864 vectors of the study
   * - C13
     - How the twelve memory-test copies load was not stated: a copy that fed back its own output could stay unequal after a scan load without a reset.
     - low
     - Each copy loads from the memory test's state, never from its own output, and each has the asynchronous reset.
     - ``make lockstep`` from zero and from random register contents; the memory test's unit bench, which checks the twelve copies against one value
   * - C14
     - The die is 80.006% of release 2.0's, and the survey table in the plan omitted resizing (-399 um2).
     - low
     - The goal is written as 3,480,000 um2, which the die meets, and the table gives the resizing row.
     - sign-off ``goals``
