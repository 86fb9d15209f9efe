Marengo-TJD verification
========================

We verify the block against a bit-exact reference model written from *Arithmetic of the detector, decoders and refit* and *Marengo-TJD interface*. The model lives in ``model/`` and is tested on its own. It writes the expected result of every testbench run into ``tests/cases``, and per-unit traces for the unit benches. The top-level testbench (``tb/marengo_tjd_tb.sv``) is written from the interface specification alone. It drives the ports, reads nothing inside the design, and compares every output with the model.

Reference model
---------------

The model parses the input stream beat by beat, with settings, flags and every drop rule, and processes each loaded job through its iterations: scaled taps, branch metrics, the 16-state detector with 12-bit modular metrics, extrinsic values, the refit, both decoders with windows and acquisition, the quality count, the parity check and the class II bits. The stimulus generator codes two random speech frames as TS 45.003 states, interleaves and ciphers them, and sends them through a three-tap channel per user with a power ratio and noise. Every job has its own training sequence per user.

``python3 -m pytest tests/model`` runs these tests (about 40 s):

.. list-table::
   :header-rows: 1

   * - Test
     - Check
   * - ``test_high_snr_decodes_every_bit``
     - all 263 bits of both users right at 0 dB and 4 dB, and parity holds
   * - ``test_iterations_reduce_errors_at_moderate_snr``
     - decoded errors after four iterations below those after one, over four jobs
   * - ``test_refit_brings_taps_closer_to_the_channel``
     - squared tap error after the first refit below half that of the supplied taps
   * - ``test_error_rule_flags_next_job`` and the other parser tests
     - each drop rule of the interface raises its flag in the next job, and settings are kept or applied
   * - ``test_crc_matches_hand_computed_values``
     - CRC-8 against hand-computed values and the catalogue check value
   * - the eight tests of ``tests/model/test_taps_held.py``
     - a user's taps held bit is the OR of its holds over the job's refit passes, also when the user is held only in iteration 1 or only in a later iteration, and 0 in a job of one iteration. The bit changes bit 30 of its own quality beat and nothing else, and does not pass into the next job of a stream. The result of each of the 14 tags of ``taps_held.out.hex`` carries its planned pair of bits, and bits 29:9 of every quality beat of every case file are 0.

Each check was seen to fail on a bad input. The bit and parity checks fail on a flipped bit (``test_bit_check_sees_a_flipped_bit``, ``test_parity_check_fails_on_a_changed_bit``), and the CRC check fails with a wrong start value. The parser tests were run against six changed copies of the parser (descriptor check, unknown type, count without ``tlast``, shift range, the drop through ``tlast`` and the CRC feedback), and every change failed at least one test. The drop through ``tlast`` survived at first, so ``test_beats_after_a_failed_header_are_dropped_through_tlast`` was added. The taps held tests were run against two changed copies of the model. With the bit taken from the job's last refit pass alone, the two tests of a hold in one iteration failed. With the users' bits swapped in the quality beats, four tests failed.

Testbench
---------

Each run replays ``tests/cases/NAME.in.hex`` and compares the result stream with ``NAME.out.hex`` (the README of that folder gives the word layouts). The bench checks in every cycle:

- every result beat, ``m_axis_tdata`` and ``m_axis_tlast``, against the model in order, and no beat beyond the expected ones,
- ``m_axis_tvalid`` held and data and ``tlast`` stable while ``m_axis_tready`` is low,
- ``s_axis_tready``, ``m_axis_tvalid``, ``mbist_done`` and ``mbist_fail`` low from the reset assertion up to the second ``clk`` edge after release, and ``tready`` and ``tvalid`` low 1 ns after an asynchronous assertion,
- ``s_axis_tready`` low while two loaded jobs have results outstanding, after a grace of three edges from the loading beat,
- ``fe_bus_out`` equal to ``fe_bus_in`` of two ``fe_clk`` edges earlier at every ``fe_clk`` edge, through every core reset, with the bus toggling at 50%,
- ``mbist_fail`` low, ``mbist_done`` low until a request and high from its rise to the next request, no header taken from four cycles after a request until ``mbist_done``, and the earlier results sent and no job held when the test ends.

The source holds each beat until it is taken, drives random data while ``s_axis_tvalid`` is low, and offers the next beat during every reset. A watchdog fails a run after 60,000 cycles without a transfer or a finished memory test. ``clk`` runs at 8.55 ns unless ``+period_ns`` gives another period, and ``fe_clk`` at 9.615 ns with an odd phase. Sign-off gives the testbench ``design.json``'s period, 7.69 ns from release 2.0, as do the project's four-state runs (``make bench-xsim``, ``PERIOD_NS`` to change it). The testbench's own runs (``make -C tb``) keep 8.55 ns unless ``PERIOD=+period_ns=7.69`` is given.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and check
     - Finding
   * - ``workload``
     - four different four-iteration jobs back to back with the sink always ready. It prints ``FIGURE job_cycles`` (the longest interval between successive results' first beats) and ``FIGURE acs_units``.
     - R2, R9
   * - ``config``
     - configuration before, between and while jobs are processed or loaded: +4 dB over four iterations, -3 dB over two, +7 dB over one, and +10 dB over two with user 0's supplied tap parts set to 93, 93, 100 and -96 in every burst. These scale to 126, one below the top of the range, and saturate at both ends.
     - R10
   * - ``iterations``
     - iteration counts 3, 1, 4 and 2 with metric shifts 3, 5, 9 and 0. The one-iteration job follows another job, so a-priori values left over from it would change its result.
     - 
   * - ``malformed``
     - header check failed, early ``tlast``, count reached without ``tlast``, wrong job count, unknown type with a configuration of wrong count, iteration counts 0 and 5, descriptor check failed, a packet one beat longer than its count, a bad sync with ratios of +11 and -11 dB and a shift of 13, the range ends -10 dB and 12 taken, a job header with ``tlast``, an unknown type of count 1, and ``tlast`` on a failing and on a good descriptor. Each is followed by a good job whose flags and iteration count are compared.
     - R8
   * - ``backpressure``
     - result sink low for 18,000 cycles (longer than three one-iteration jobs) while four jobs are offered with random gaps, random after that, and low again for 12,000 cycles once the first result is taken. The result of each buffer thus waits while the job in the other buffer ends.
     - 
   * - ``reset_job``
     - reset while one job is processed and another is held, and a configuration offered in the first cycle after release
     - R4
   * - ``reset_packet``
     - reset at beat 200 of a job packet. The rest of the packet follows the release and must be dropped, then a job with default settings is taken.
     - R4
   * - ``reset_result``
     - reset after ten words of a result with a sparse sink, and a job header offered in the first cycle after release
     - R4
   * - ``mbist``
     - memory test from idle, a two-iteration job right after it, a second test after that job and another job. Then a reset with ``mbist_start`` high from the assertion up to the core's release edge, after which no test may start and a job is taken.
     - R5, R9
   * - ``mbist_during_job``
     - ``mbist_start`` raised while a job is processed. The job completes, then the test runs, then the next job is taken.
     - R5
   * - ``refit_shift8``
     - one two-iteration job of small samples (RMS 12 LSB) at a metric shift of 8, set by a configuration packet. The burst buffers' model of ``tb/models`` records the first write of each refitted tap word, and the bench compares each with the model's and prints ``FIGURE refit_error_ratio``, the squared error of the refitted taps against the channel over that of the supplied taps (``tests/cases/refit_shift8.taps.hex``).
     - E1, E5
   * - ``taps_held``
     - fourteen jobs (tags 0x1201 to 0x120E) that give the taps held bits of release 1.3 every pattern, with back-to-back jobs behind a stalled sink, a reset and a memory test. Section Taps held bits lists them.
     - 

Interpretations
---------------

The model takes the readings that *Marengo-TJD interface* states in its sections Errors on the input and Memory test. No run depends on how flags move into a job that is dropped after its header, or on a configuration packet that reaches its count without ``tlast``: every dropped job in ``malformed`` follows a good job, so no flag is pending at its header.

Lockstep against release 2.0
----------------------------

Each RTL change that must keep the results runs beside the last release's RTL in every run of the top-level testbench: release 1.3's for the fold-in and the speed grade of release 2.0, and release 2.0's from release 3.0 on. ``make lockstep`` builds a top under the name that the testbench instantiates. It holds the working tree's RTL (``rtl/``, with the file list of ``design.json``) and the reference's, every module of the latter renamed. Both copies take the same inputs, and the working tree's copy drives the testbench.

The reference is the export of its release's commit with ``git archive``: ``ed31fe0`` for release 2.0 (``LOCKSTEP_COMMIT``). A release made by an ECO patch is built the way its own build made its copy, with ``--eco-patch``: for release 1.3, commit ``4b42220`` with that commit's ``eco/marengo_tjd_eco2.patch`` applied with ``patch -p1 --fuzz=0``. A patch that does not apply stops the check with exit 2. The testbench, its models, the cases, the runs and the clock period are this checkout's. The reference takes the kit's plain SRAM models, so that only the working tree's copy records the refit's tap words for the testbench.

From zero every bit is compared in every cycle, bit 30 of the quality beats included:

- the outputs on ``clk`` (``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``scan_out``, ``mbist_done``, ``mbist_fail``) at each rising edge of ``clk``,
- ``fe_bus_out`` at each rising edge of ``fe_clk``,
- the 16 pins of each of the 12 SRAM macros at each rising edge of ``clk``. The two clock pins are compared as counts of rising edges per cycle, so a gate that opens in one copy alone is seen.

A difference on ``m_axis_tdata`` is reported with the beat of the result packet on the port and the bits that differ.

Each of the 12 runs goes once from zero and once from each seed of ``LOCKSTEP_SEEDS`` (1 and 2), with registers and memories set to random values (``+verilator+rand+reset+2``). A random start differs between the copies, so there the comparison begins at the third falling edge of each clock after ``rst_n`` first falls, and the RTL's assertions are held off until then. A two-state simulation that starts a reset synchronizer low gives the units no reset edge, and a register behind a closed gate then keeps its random value, where the four-state simulator and the silicon act on the reset's level. The lockstep therefore starts both synchronizers high.

From a random start the address, data and mask pins of an SRAM port are compared only while either copy enables that port (``A_MEN`` or ``A_BIST_MEN``). An idle pin selects among registers without reset, which hold each copy's own random value until they load. The samples left out are counted in each run's summary line. From zero no pin is left out.

``make lockstep-bad`` runs seven planted faults, and each must stop or fail the check at the named pin (*Lockstep check cases* gives the patches):

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - Testbench
   * - release 1.3's patch applied to the export of ``8c00002``, which holds it already (the reference given with ``--eco-patch``)
     - exit 2, ``does not apply``
     - not run
   * - the detector's step information gate held open, from zero and from seed 1
     - ``u_fwd_lo.A_ADDR``
     - fails
   * - every SRAM clock gate held open
     - ``u_bb0.A_CLK`` edges
     - passes
   * - the taps held bit also set in bit 30 of the first data beat
     - ``m_axis_tdata beat 3 bits 40000000``
     - fails
   * - user 0's taps held bit copied into bit 29
     - ``m_axis_tdata beat 2 bits 20000000``
     - fails
   * - a burst-buffer read added on a held quality beat
     - ``u_bb0.A_MEN``
     - passes
   * - the idle address of the 512x16 stores forced to 0, from zero
     - ``u_llr_det0.A_ADDR``
     - passes

Run ``lockstep-fold-1`` ran both targets on the RTL of commit ``8c00002``, where ``rtl/`` equals release 1.3's patched copy file for file, against release 1.3. Run ``lockstep-area-1`` ran them on the RTL of commit ``b31351b``, with the memory test's twelve write-data copies, against release 2.0. In both every run passed its testbench with no difference, with the counts below, and every planted fault was caught as the table above says. ``make lockstep`` took 85 s and 98 s of wall time, of which the build took about 16 s with four threads, and ``make lockstep-bad`` took 107 s in the first. From random starts the copies of the write-data register begin unequal, and the comparison of every SRAM's data pins while it is enabled covers their load.

.. list-table::
   :header-rows: 1

   * - Start
     - Runs
     - ``clk`` cycles
     - Comparisons
     - Idle samples left out
     - Differences
   * - zero
     - 12
     - 673,746
     - 134,614,253
     - 0
     - 0
   * - seeds 1 and 2
     - 24
     - 1,347,371
     - 180,069,587
     - 89,135,304
     - 0

Taps held bits
--------------

Release 1.3 reports in bit 30 of each quality beat whether the refit held the user's start taps in at least one refit pass of the job (*Marengo-TJD interface*, section Result packet). The model sets the bit from its own holds, so the testbench compares it as part of every result beat. The run ``taps_held`` covers the cases in which the sequencer's one pair of engine registers (*Marengo-TJD units and their interfaces*, section Taps held bits) could give a result the bits of another job. All jobs have a metric shift of 4 unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Tags
     - Iterations, ratio
     - Bits (user 0, user 1)
     - Case
   * - 0x1201, 0x1202
     - 4, -6 dB
     - 1 0, 1 1
     - User 0 is held in every iteration. User 1 is refitted in every pass of 0x1201 and held in one burst of iteration 1 alone in 0x1202.
   * - 0x1203
     - 3, +4 dB, shift 3
     - 1 1
     - User 0 is refitted in every burst of iteration 1 and held in one burst of iteration 2, so only a later iteration sets its bit.
   * - 0x1204
     - 4, +4 dB
     - 1 1
     - User 0 is held in one burst of iteration 3 alone.
   * - 0x1205
     - 1, 0 dB, shift 5
     - 0 0
     - A job of one iteration right after the held job 0x1204.
   * - 0x1206 to 0x1209
     - 3, -6 dB, 0 dB, +6 dB, 0 dB
     - 1 0, 0 0, 0 1, 0 0
     - Back-to-back jobs in both buffers. The sink is low for 24,000 cycles and then random, and later low for 28,000 cycles and then sparse, so that results leave while the next job refits.
   * - 0x120A, 0x120B
     - 1 and 2, 0 dB, shift 5
     - 0 0, 1 1
     - The sink is low for 25,000 cycles. 0x120B ends with both users held while the result of 0x120A waits, and a reset about 2,000 cycles later discards both results.
   * - 0x120C
     - 2, 0 dB
     - 0 0
     - Refitted in every pass after the reset, so no bit of 0x120B may reach it.
   * - 0x120D, 0x120E
     - 2, +6 dB and -6 dB
     - 0 1, 1 0
     - A memory test between two jobs that hold different users.

On the RTL of release 1.3, a copy of the bench that also watched the sequencer's buffer states (not kept in the project) showed 22 tap writes while the result of 0x1206 was sent, and 32 while that of 0x1207 was sent, 16 cycles of them with a taps held bit of 0x1208 high. While the result of 0x120A was stalled, 0x120B made 16 tap writes, 12 cycles of them with a bit high.

At its end every run prints the number of received quality beats with the bit set and with it clear, for each user (``FIGURE taps_held_set_user0``, ``taps_held_set_user1``, ``taps_held_clear_user0`` and ``taps_held_clear_user1``). Only beats that arrive are counted. The figures below come from ``make -C tb`` on the RTL of release 1.3.

.. list-table::
   :header-rows: 1

   * - Run
     - User 0 set
     - User 0 clear
     - User 1 set
     - User 1 clear
   * - ``workload``
     - 4
     - 0
     - 4
     - 0
   * - ``config``
     - 3
     - 1
     - 3
     - 1
   * - ``iterations``
     - 3
     - 1
     - 3
     - 1
   * - ``malformed``
     - 0
     - 16
     - 0
     - 16
   * - ``backpressure``
     - 0
     - 4
     - 0
     - 4
   * - ``reset_job``
     - 0
     - 2
     - 0
     - 2
   * - ``reset_packet``
     - 1
     - 1
     - 1
     - 1
   * - ``reset_result``
     - 1
     - 1
     - 1
     - 0
   * - ``mbist``
     - 2
     - 1
     - 2
     - 1
   * - ``mbist_during_job``
     - 2
     - 0
     - 2
     - 0
   * - ``refit_shift8``
     - 1
     - 0
     - 1
     - 0
   * - ``taps_held``
     - 6
     - 6
     - 5
     - 7

Three runs receive no bit of 1. Every job of ``malformed`` and ``backpressure`` runs one iteration. In ``reset_job`` the two results with both bits set (tags 0x601 and 0x602) fall in the part that the reset discards. In ``reset_result`` the result that the reset cuts short delivers the quality beat of user 0 but not that of user 1. The two results of ``taps_held`` that the reset discards are not counted.

The sequencer's assertion ``taps_held_owner`` checks in every cycle that no tap write and no taps held bit of the detector comes while a finished job waits for its result. It is active in every run of the top-level testbench and of the sequencer's unit bench. On a copy of the sequencer whose result start also waited for an idle engine with no loaded job, it failed in ``workload`` and ``taps_held``, while ``backpressure``, whose jobs make no refit pass, passed.

Release 1.3 was run beside release 1.2 at its own commit (``make lockstep-eco2`` of ``4b42220``), with bit 30 of the quality beats set aside. On the folded sources bit 30 is compared like every other bit (section Lockstep against release 1.3).

The unit benches of the four changed units follow the new ports. Each new check was seen to fail on a copy of the RTL with the change in the last column.

.. list-table::
   :header-rows: 1

   * - Bench
     - Check
     - Seen to fail on
   * - result output (``tests/unit/io``)
     - ``taps_held`` is drawn per result, for both users, in the bench's own 41 results and in the 40 cases that ``result_cases.py`` passes through the model's ``result_beats``. Bit 30 of beats 2 and 12 is compared in every result, and the bench fails unless each user's bit was sent both ways.
     - the two users' bits swapped in ``tjd_result_output`` (70 wrong beats)
   * - branch-metric unit (``tests/unit/bmu``)
     - ``refit_taps_held`` is collected up to each burst's second tap word and compared there with the ``held0`` and ``held1`` fields of the model's ``refit_held`` trace. Both bits must be low after the last tap word of every pass, also in the last iteration, which has no refit.
     - the bits swapped in ``tjd_reestimator``, and the bits given without the write request (both in the run ``default``)
   * - detector (``tests/unit/detector``)
     - The stand-in branch-metric unit drives ``refit_taps_held`` with the burst index plus one while its refit is busy. The detector's output must equal it in every cycle, and each bit must be high at some time.
     - the bits swapped at the detector's instance of the unit
   * - sequencer (``tests/unit/sequencer``)
     - The stand-in detector drives two bits of its key in the tap write of each refit pass, and the stand-in result output sends ``taps_held`` in bit 30 of its beats 2 and 3. The bench ORs the stand-in's bits over the job's refit passes and compares the whole packet. ``basic`` and ``stress`` fail unless each user's bit arrived both ways.
     - engine bits not cleared at ``send_start``, and the bits swapped at the sequencer's input in ``marengo_tjd`` (both in ``basic``)

The detector's check is of the wiring alone, since the bits come from a stand-in. In the branch-metric unit's runs users 0 and 1 are held in 5 and 4 of 24 checked bursts (``default``), 24 and 0 of 24 (``strong``), 5 and 1 of 8 (``fine``), and in every checked burst of ``coarse``, ``middle`` and ``odd``. The half-rate runs repeat these jobs. The sequencer's runs receive results with each bit set and clear, except ``backpressure``, whose jobs run one iteration.

Known weaknesses
----------------


- At the default metric shift of 8 and samples of about 40 LSB the a-posteriori values stay far below 112, so both users are held and the refit returns the supplied taps (``test_refit_at_default_shift_holds_taps``). Release 1.0's refit made the squared tap error of that case rise from 796 to 8,851.
- From release 1.3 the held flags reach the result port, but only as one bit per user and job. The top-level bench cannot tell a hold in the wrong burst or iteration from the right one as long as the job holds that user somewhere. The branch-metric unit's bench compares ``refit_taps_held`` with the model's ``refit_held`` trace burst by burst, and the top-level bench sees the holds themselves only through the refitted tap words (``refit_shift8``, where both users are held).
- The sequencer's bench drives the detector's taps held bits from a stand-in, for one cycle per refit pass. The re-estimator holds them for the whole tap write request, which lasts longer when the write waits for the burst buffer. The branch-metric unit's bench collects the bits over the whole request, but the last coverage run found no top-level run in which the write waits (section Coverage).
- The refitted taps are observed through the project's own model of the 512x64 burst buffer macro, which stands in for the kit's model in the sign-off of release 1.1 and in ``make -C tb``. It was written from the kit's pin list and passes every run, but it is not the kit's model.
- The bench allows ``s_axis_tready`` to stay high for three edges after the beat that fills the second buffer. A beat taken in that window is caught only through the results.
- ``scan_out`` is not checked, since its value in operation is not specified.
- The job time is printed as ``FIGURE job_cycles`` but not judged against the bound of the interface's Performance section. Only the watchdog limits latency.

Status
------

The model tests pass (29 tests). On the RTL of commit ``7a56419`` all ten runs pass in Verilator (3.6 s together) and in the simulator, with ``FIGURE job_cycles 21433`` and ``FIGURE acs_units 8`` from the workload run.

With the held taps of release 1.1 the model tests pass (34 tests), and all eleven runs pass in Verilator with ``FIGURE refit_error_ratio 1.000`` from ``refit_shift8``. On release 1.0's RTL that run gives 10.262.

On the RTL of release 1.3 the model tests pass (42 tests), and all twelve runs of ``make -C tb`` pass in Verilator (``taps_held`` in 1.2 s), with ``FIGURE job_cycles 21433``, ``FIGURE acs_units 8`` and ``FIGURE refit_error_ratio 1.000``. The unit benches pass as their Makefiles run them: the three benches of ``tests/unit/io`` in Verilator and in the simulator, the branch-metric unit's 10 runs, lint and two runs in the simulator, the detector's 10 runs, lint and four runs in the simulator, and the sequencer's 7 runs in Verilator and in the simulator. The sign-off run of release 1.3 (*Metal-only ECO of release 1.3*, in ``runs/``) runs the bench, coverage, mutants and the gate-level runs, and the lockstep check is among its own checks.

Each bench check was seen to fail on a copy of the RTL of commit ``4f03ad2`` with one fault put in by hand:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First error
   * - ``fe_bus_out`` taken from the first bus stage
     - ``workload``, ``reset_job``
     - ``fe_bus_out`` mismatch at the third edge
   * - ``s_axis_tready`` without ``load_free``
     - ``backpressure``
     - ``s_axis_tready`` high while both burst buffers hold jobs
   * - result ``tvalid`` cleared without ``m_axis_tready``
     - ``backpressure``
     - ``m_axis_tvalid`` fell before its beat was taken
   * - ``m_axis_tvalid`` reset to 1
     - ``reset_result``
     - ``m_axis_tvalid`` high in reset
   * - ``mbist_done`` never set
     - ``mbist``
     - watchdog, no progress for 60,000 cycles
   * - ``mbist_fail`` reset to 1
     - ``mbist``
     - ``mbist_fail`` high in reset
   * - ``hold`` ignored by the input
     - ``mbist_during_job``
     - header taken while a memory test was requested
   * - a-priori values read in iteration 1
     - ``iterations``, ``workload``
     - error count of the one-iteration job
   * - iteration count reset to 1 instead of 4
     - ``reset_packet``
     - iterations field of the job after reset
   * - descriptor failure raising the unknown-type flag
     - ``malformed``
     - flags of the job after the bad descriptor

Removing the job input's own reset state from ``s_axis_tready`` changed no output in ``reset_job`` or ``reset_packet``, because ``load_free`` is also low in the first cycle after release.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and runs the ten runs on each. On the RTL of commit ``7a56419`` (``signoff run signoff/marengo_tjd.toml --only mutants -j 4``) the runs catch 28 of the first 30 and 17 of the 20 in control logic, against bars of 85% and 70%. Three of the draw were proved to change no output, and one, a lost reset of a decoder window address, was set aside by the tool as a change to idle RAM pins.

The first run, on the RTL of commit ``5851af3`` with the runs as they stood then, caught 25 and 17 of nearly the same draw. Three runs were extended for the survivors that a port can reach, and each new stimulus was seen to fail on its mutant:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What the ports see
     - Run
   * - ``tjd_sync.sv:12``, first stage of the ``mbist_start`` synchronizer without reset
     - A pulse that is high at the core's release edge stays in the first stage through the reset and requests a test, so ``mbist_done`` rises without a request.
     - ``mbist``
   * - ``tjd_sequencer.sv``, bit 2 of buffer 1's state lost when the job in buffer 0 ends
     - A result waiting in buffer 1 (``BUFFER_SENDING``) turns to ``BUFFER_LOADING``, so ``s_axis_tready`` rises while both buffers hold jobs. This needs a stalled sink across the end of the third job.
     - ``backpressure``
   * - ``tjd_bmu.sv:809``, the tap scaling's upper clamp taken above 125
     - A scaled tap part of 126 becomes 127 and changes the quality fields and decoded bits. Each tap part has its own copy of the clamp, so the ``config`` job puts 93 into two parts at +10 dB.
     - ``config``

The whole sign-off runs ``signoff-2`` to ``signoff-6`` and ``signoff-8`` (commits ``3c4c4e2`` to ``036c771``, same RTL) drew the same mutants and caught 28 of 30 (93.3%) and 17 of 20 in control logic (85%), with the five survivors below.

Run ``signoff-15`` on release 2.0's RTL drew the same five survivors as run ``signoff-10``, with ``tjd_bmu.sv:924`` moved to line 933 by the lane select copies, and caught 28 of 30 and 17 of 20. Run ``signoff-10`` on release 1.2's RTL also caught 28 of 30 and 17 of 20. Four of its survivors are those below, at moved lines (``tjd_bmu.sv:924``, ``tjd_mbist.sv:174`` twice, ``tjd_sram.sv:38``). The mutant of ``issue_position`` without reset was not drawn, since that register now sits behind a gate. The fifth is new:

- ``tjd_job_input.sv:286``, ``state == S_HEADER`` stuck at 1 in the enable of the gate of the job's header fields. The gate then also opens on a data beat whose header type is a job's, and the header's CRC check inside the bank takes it only if the beat is a whole valid header. The testbench's cases have no such beat. The job input's unit bench now sends two jobs with a valid job header as a data beat (``input_cases.py``), and it fails on this mutant with two wrong tags. The top testbench is locked at release 1.1's content, so sign-off's count keeps it as a survivor.

Runs ``signoff-16`` and ``signoff-17`` on release 3.0's RTL drew the same five survivors and caught 28 of 30 and 17 of 20, with ``tjd_mbist.sv:175`` moved to line 176 by the write-data copies.

Five mutants survive. From the RTL and the kit's SRAM model we found no port-level test for them, and the tool's proof decided none of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no port shows it
   * - ``tjd_bmu.sv:762``, the handshake dropped from the decrement of ``starts_pending``
     - The opening step of a recursion is released a few cycles later. In ``workload`` on the RTL of commit ``5851af3`` the first result is taken at cycle 21,872 against 21,868, and ``job_cycles`` is 21,437 against 21,433.
     - Latency only. The detector takes no opening step before its own ``burst_start``, so no value changes, and the interface bounds the job time at 21,500 cycles.
   * - ``tjd_mbist.sv:175`` (176 from release 3.0), the march branch of ``bist_wen`` taken in ``T_WAIT`` in place of ``T_MARCH``
     - ``bist_wen`` is set before the march and held, so every access of the march writes and no compare is made.
     - Each read becomes a write of the value that the element writes next, so the contents after the test are those of the real march. ``mbist_fail`` could differ only on a faulty memory, and the kit's models are fault-free.
   * - ``tjd_mbist.sv:175`` (176 from release 3.0), ``bist_wen`` left high at the end of the march
     - ``bist_wen`` stays high from ``T_LEAVE`` to the next march.
     - ``tjd_sram`` passes it to the macro only with ``bist_men``, and the compare only with ``bist_men_full``, and all of these are low until the next march writes ``bist_wen`` again.
   * - ``tjd_bmu.sv:178``, ``issue_position`` without reset
     - The register keeps its value through a reset.
     - It is loaded when a recursion is entered, before the first step is issued. Before that, no read is requested and the flight records it feeds are marked invalid by their own reset.
   * - ``tjd_sram.sv:38``, ``men`` of ``u_dec0_win0`` stuck at 1
     - ``A_MEN`` and the clock gate's enable are high while the window memory is idle.
     - The kit's model reads or writes only with ``A_REN`` or ``A_WEN``, which stay gated by the request, and ``dout`` changes only on a read.

Coverage
--------

On the RTL of commit ``7a56419`` (``signoff run signoff/marengo_tjd.toml --only coverage``) the ten runs reach 1,633 of 1,637 lines (99.8%) and 650 of 655 branches (99.2%). Before the four packets that end at their header or descriptor were added to ``malformed``, the figures were 99.3% and 98.6%. No exclusion is used. These branches are not reached:

- ``tjd_mbist.sv:264``, ``mbist_fail`` set by a mismatch. This needs a faulty memory.
- ``tjd_reestimator.sv:75`` and ``:80``, a refitted tap write that waits for its burst-buffer grant. No run makes the write wait. Whether any input can, through the branch-metric unit's read schedule, was not studied.
- ``tjd_reestimator.sv:84``, the default of the refit state, for its unused codes.
- ``tjd_reset_sync.sv:23``, the reset bypass of test mode. The bench holds ``test_mode`` at 0. The gate-level test of section Reset in scan shift drives it on the routed netlist.

Gate-level simulation
---------------------

Sign-off's gate-level check was run on a netlist synthesized from a clean export of commit ``d8e1c63``, whose RTL equals that of ``7a56419`` (78,176 cells). All ten runs pass from three random starts and from all ones. In the whole sign-off runs ``signoff-3`` to ``signoff-6`` and ``signoff-8`` (commits ``5f7f390`` to ``036c771``, *Whole sign-off runs on the frozen RTL* in runs/) the same check passed all 20 items each time, on netlists of 78,176 cells and, from ``signoff-6`` on, 77,753, the ten runs on the synthesized netlist and on the routed one, including ``mbist`` and ``mbist_during_job``, which check ``mbist_done`` and ``mbist_fail``.

Reset in scan shift
-------------------

In test mode the reset synchronizer is bypassed, so the tester drives the reset pins directly. ``make reset-shift-sim`` shows this on the routed netlist with zero delays and with the delays of each corner. The script finds the flops whose reset pin is driven from ``rst_n`` (1,008 in run ``signoff-8``, behind the bypass multiplexer and the two synchronizer flops) and those whose reset pin is tied inactive (9,505). With ``test_mode`` and ``scan_en`` at 1, every flop is shifted to 1, the clocks are stopped and ``rst_n`` is pulled low. Every reset flop must then be at 0 within 20 ns, which is the 40 ns maximum delay from ``rst_n`` in the shift constraints less the 20 ns input delay that they leave to the tester, and every flop with a tied reset pin must keep its 1. The reset flops must stay at 0 over 16 shift cycles with ``rst_n`` low. When ``rst_n`` rises with the clocks stopped, their reset pins must rise within the same 20 ns, which would not happen behind the synchronizer. All ten chains then shift with ``rst_n`` high. The first bits out must be the state that the reset left, the rest must match the bits shifted in, and the reset pins must stay high throughout. ``make reset-shift-sim-bad`` ties the select of the bypass multiplexer in a copy of the netlist, and the check fails there because the reset pins stay low after the release.

.. list-table::
   :header-rows: 1

   * - Delays (run ``signoff-8``)
     - Cleared after ``rst_n`` fell
     - Reset pins high after ``rst_n`` rose
     - Result
   * - zero
     - 0.000 ns
     - 0.000 ns
     - pass
   * - slow corner
     - 4.537 ns
     - 4.864 ns
     - pass
   * - fast corner
     - 1.889 ns
     - 2.024 ns
     - pass

The delay files give the clear arc from ``RESET_B`` to ``Q`` as zero, so these times are the arrival at the reset pins and leave out the kit's clear delay of up to about 1.3 ns at the slow corner. The 20 ns bound also leaves out the mean clock arrival that sign-off's timing adds to the input delay. Timing checks are off in these runs, so recovery and removal at the first clock edge after the release are left to static timing. A reset during capture, a change of ``test_mode`` while the reset is asserted, and a reset edge close to a clock edge are not simulated.

