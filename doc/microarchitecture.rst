Marengo-TJD units and their interfaces
======================================

The block is one flat level, ``marengo_tjd``. The top instantiates the units below, the 12 SRAM wrappers, the reset synchronizer and the bus pass-through, and holds no logic of its own. The sequencer owns every multiplexer between units and memories.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_job_input``
     - ``tjd_job_input``
     - AXI4-Stream slave, packet checks, settings, burst-buffer writes
   * - ``u_sequencer``
     - ``tjd_sequencer``
     - buffer states, job and iteration control, memory routing, class II bits
   * - ``u_detector``
     - ``tjd_detector``
     - 16-state forward-backward detector with ``ACS_UNITS`` units ``tjd_acs``, containing ``u_bmu`` (``tjd_bmu``) and its ``u_reestimator`` (``tjd_reestimator``)
   * - ``u_decoder0``, ``u_decoder1``
     - ``tjd_decoder`` max-log-MAP decoder of one user
     - 
   * - ``u_result_output``
     - ``tjd_result_output``
     - result packets and parity check, AXI4-Stream master
   * - ``u_mbist``
     - ``tjd_mbist``
     - March C- test of the 12 SRAMs through their BIST ports
   * - ``u_passthrough``
     - ``tjd_passthrough``
     - two ``fe_clk`` register stages of the front-end bus
   * - ``u_reset_sync``
     - ``tjd_reset_sync``
     - reset synchronizer
   * - ``u_bb0`` ... ``u_fwd_hi``
     - ``tjd_sram``
     - SRAM wrappers, instance names as in the plan's memory table

Conventions
-----------

- Every unit runs on ``clk`` with the synchronized reset ``rst_n`` (active low, asynchronous assertion), and resets every control register.
- A memory request port is ``<m>_en``, ``<m>_write``, ``<m>_addr``, ``<m>_wdata`` and ``<m>_wmask`` (write bit mask, 1 writes the bit). ``<m>_rdata`` shows the data of a read requested in cycle ``t`` from cycle ``t + 2`` on, and holds until the next read's data arrives. The wrapper's register after the macro makes the second cycle.
- A pulse is high for exactly one cycle. A level marked "held" stays constant from the pulse that starts an operation until its ``done``.
- A unit drives its memory ports to zero enables whenever it does not own them. The sequencer routes the ports by phase and never lets two units reach one memory.

Burst buffer map
----------------

Slot ``b`` (burst 0 to 7) starts at word ``64 b``. Beat ``2 + 43 b + i`` of a job packet goes to word ``64 b + i``.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0 to 36
     - samples, as in the job packet
   * - 37, 38
     - user 0 keystream
   * - 39, 40
     - user 1 keystream
   * - 41, 42
     - supplied taps of users 0 and 1
   * - 43, 44
     - refitted taps of users 0 and 1, same layout
   * - 45 to 63
     - unused, but in slot 7
   * - 496 to 498
     - user 0 decisions of decoder windows 0, 1, 2 (bit ``i`` of word ``496 + w`` is ``u(64 w + i)``)
   * - 499, 500
     - user 0 class II bits 0 to 63 and 64 to 77
   * - 504 to 508
     - user 1, as words 496 to 500

Schedule
--------

A job in a buffer runs its iterations back to back. Each iteration is a detector pass over bursts 0 to 7, one forward and one backward recursion each, then both decoders side by side. After the last iteration the sequencer writes the class II bits and hands the buffer to the result output. Cycle budgets at 16 units: a burst in at most 305 cycles (148 forward, 148 backward, 9 to turn round), a decoder pass in at most 470, the class II pass in at most 45. At 8 units each recursion step takes two cycles.

Memory owners by phase
----------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Detector pass
     - Decoder pass
   * - active burst buffer
     - ``u_bmu`` (read, tap writes)
     - decoders' decision words via the sequencer
   * - ``u_llr_aprU``
     - ``u_bmu`` (read)
     - ``u_decoderU`` (write)
   * - ``u_llr_detU``
     - ``u_detector`` (write)
     - ``u_decoderU`` (read), then the sequencer (class II)
   * - ``u_fwd_lo``, ``_hi``
     - ``u_detector``
     - idle
   * - ``u_decU_win0``, ``_win1``
     - idle
     - ``u_decoderU``

The buffer being loaded belongs to ``u_job_input`` and the buffer being sent to ``u_result_output``. During the memory test every SRAM belongs to ``u_mbist``.

Unit ports
----------

``tjd_detector``::

  input  logic              clk, rst_n,
  input  logic              start,            // pulse: one iteration's pass over bursts 0 to 7
  input  logic              first_iteration,  // held
  input  logic              refit,            // held: refit the taps (every iteration but the last)
  input  logic signed [4:0] scpir_db,         // held
  input  logic [3:0]        metric_shift,     // held
  input  logic [25:0]       training0, training1,  // held
  output logic              done,             // pulse: every LLR and tap write of the pass is complete
  output logic              bb_en, bb_write, output logic [8:0] bb_addr, output logic [63:0] bb_wdata, bb_wmask,
  input  logic [63:0]       bb_rdata,
  output logic              llr_apr0_en, output logic [8:0] llr_apr0_addr, input logic [15:0] llr_apr0_rdata,
  output logic              llr_apr1_en, output logic [8:0] llr_apr1_addr, input logic [15:0] llr_apr1_rdata,
  output logic              llr_det0_en, output logic [8:0] llr_det0_addr, output logic [15:0] llr_det0_wdata, llr_det0_wmask,
  output logic              llr_det1_en, output logic [8:0] llr_det1_addr, output logic [15:0] llr_det1_wdata, llr_det1_wmask,
  output logic              fwd_lo_en, fwd_lo_write, output logic [7:0] fwd_lo_addr, output logic [63:0] fwd_lo_wdata, fwd_lo_wmask,
  input  logic [63:0]       fwd_lo_rdata,
  output logic              fwd_hi_en, fwd_hi_write, output logic [7:0] fwd_hi_addr, output logic [63:0] fwd_hi_wdata, fwd_hi_wmask,
  input  logic [63:0]       fwd_hi_rdata

The a-priori ports read only and the LLR ports write only, so they carry no ``write`` signal of their own. The sequencer ties the missing ones.

``tjd_bmu`` (inside ``tjd_detector``)::

  input  logic              clk, rst_n,
  input  logic              burst_start,      // pulse: prepare burst burst_index in the direction given
  input  logic [2:0]        burst_index,
  input  logic              backward,         // with burst_start: 0 gives n = 0..147, 1 gives n = 147..0
  input  logic              first_iteration, refit,
  input  logic signed [4:0] scpir_db,
  input  logic [3:0]        metric_shift,
  input  logic [25:0]       training0, training1,
  output logic              step_valid,
  input  logic              step_ready,
  output logic [7:0]        step_position,    // n
  output logic [639:0]      step_gamma,       // g of hypothesis h in bits 10h+9 .. 10h
  output logic signed [7:0] step_apriori0, step_apriori1,  // La and Lb used at n
  output logic              step_frame,       // n is a data position of this frame
  output logic [8:0]        step_code_index,  // k, when step_frame
  output logic              step_cipher0, step_cipher1,  // keystream bits of n, when step_frame
  input  logic              apost_valid,      // backward pass only, n = 147 down to 0
  input  logic [7:0]        apost_position,
  input  logic signed [10:0] apost0, apost1,  // LA(n) and LB(n)
  output logic              refit_busy,       // a refit is being accumulated, solved or written
  output logic              bb_en, bb_write, output logic [8:0] bb_addr, output logic [63:0] bb_wdata, bb_wmask,
  input  logic [63:0]       bb_rdata,
  output logic              llr_apr0_en, output logic [8:0] llr_apr0_addr, input logic [15:0] llr_apr0_rdata,
  output logic              llr_apr1_en, output logic [8:0] llr_apr1_addr, input logic [15:0] llr_apr1_rdata

Hypothesis ``h = 32 A_n + 16 A_(n-1) + 8 A_(n-2) + 4 B_n + 2 B_(n-1) + B_(n-2)``, in bits. The transition ``P(x, y) -> S`` of the arithmetic note is then ``S = 8 h[5] + 4 h[4] + 2 h[2] + h[1]``, ``x = h[3]`` and ``y = h[0]``. A step is taken in a cycle where ``step_valid`` and ``step_ready`` are both high.

``tjd_decoder``::

  input  logic              clk, rst_n,
  input  logic              start,            // pulse: one pass over steps 0 to 188
  input  logic              last_iteration,   // held: decisions and the error count
  output logic              done,             // pulse: every write of the pass is complete
  output logic              llr_det_en, output logic [8:0] llr_det_addr, input logic [15:0] llr_det_rdata,
  output logic              llr_apr_en, output logic [8:0] llr_apr_addr, output logic [15:0] llr_apr_wdata, llr_apr_wmask,
  output logic              win0_en, win0_write, output logic [5:0] win0_addr, output logic [63:0] win0_wdata, win0_wmask,
  input  logic [63:0]       win0_rdata,
  output logic              win1_en, win1_write, output logic [5:0] win1_addr, output logic [63:0] win1_wdata, win1_wmask,
  input  logic [63:0]       win1_rdata,
  output logic              decision_valid,   // last iteration: one word per window
  output logic [1:0]        decision_index,   // window 0 to 2
  output logic [63:0]       decision_word,    // bit i is u(64 w + i), zeros past u(188)
  input  logic              decision_ready,
  output logic [8:0]        error_count       // valid from done of the last iteration until the next start

``tjd_job_input``::

  input  logic              clk, rst_n,
  input  logic [63:0]       s_axis_tdata, input logic s_axis_tvalid, s_axis_tlast, output logic s_axis_tready,
  input  logic              load_free,        // the buffer load_buffer is free
  input  logic              load_buffer,      // stable while idle is low
  input  logic              hold,             // take no new header
  output logic              idle,             // between packets
  output logic              bb_write_en, output logic bb_write_buffer, output logic [8:0] bb_write_addr,
  output logic [63:0]       bb_write_data,
  output logic              job_loaded,       // pulse after the write of the job's last beat
  output logic              job_buffer,
  output logic [15:0]       job_tag,
  output logic [25:0]       job_training0, job_training1,
  output logic [2:0]        job_iterations,
  output logic signed [4:0] job_scpir_db,
  output logic [3:0]        job_metric_shift,
  output logic [7:0]        job_flags

``s_axis_tready`` is low while ``load_free`` is low, while ``hold`` is high between packets, and in reset.

``tjd_result_output``::

  input  logic              clk, rst_n,
  input  logic              start,            // pulse: send the result held in buffer `buffer`
  input  logic              buffer,
  input  logic [15:0]       tag, input logic [7:0] flags, input logic [2:0] iterations,
  input  logic [8:0]        error_count0, error_count1,
  output logic              done,             // pulse: the last beat was taken
  output logic              idle,
  output logic              bb_read_en, output logic [8:0] bb_read_addr,
  input  logic [63:0]       bb_rdata,         // of buffer `buffer`, routed by the sequencer
  output logic [31:0]       m_axis_tdata, output logic m_axis_tvalid, m_axis_tlast, input logic m_axis_tready

The inputs beside ``start`` are held until ``done``.

``tjd_mbist``::

  input  logic              clk, rst_n,
  input  logic              mbist_start,      // the port, synchronized inside by tjd_sync
  input  logic              idle,             // no job held, input and result output idle
  output logic              request,          // a test is requested or running
  output logic              active,           // the SRAMs belong to the test
  output logic              bist_en, bist_men_full, bist_men_mid, bist_men_small, bist_wen,
  output logic [8:0]        bist_addr, output logic [11:0] bist_wdata,  // one write data copy per SRAM, in instance order
  input  logic [63:0]       bb0_rdata, bb1_rdata, fwd_lo_rdata, fwd_hi_rdata,
  input  logic [63:0]       dec0_win0_rdata, dec0_win1_rdata, dec1_win0_rdata, dec1_win1_rdata,
  input  logic [15:0]       llr_apr0_rdata, llr_apr1_rdata, llr_det0_rdata, llr_det1_rdata,
  output logic              mbist_done, mbist_fail

``bist_men_full`` enables the 512-word macros, ``bist_men_mid`` the 256-word and ``bist_men_small`` the 64-word ones, each only at addresses below its depth. ``bist_en`` changes only with every enable low in the cycle before and the cycle after, as the SRAM datasheet requires.

``tjd_sequencer`` connects to all of the above and to every wrapper's functional port. It offers the lower free buffer for loading, starts the oldest loaded job when the engine is idle, runs its iterations, writes the decoders' decision words and the class II words into the job's buffer, starts the result output, and frees the buffer on its ``done``. It reports ``idle`` to ``tjd_mbist`` when no buffer holds a job and both the input and the result output are idle, and keeps every functional enable low while ``active`` is high.

Taps held bits
--------------

The taps held bits of the result packet's quality beats (*Marengo-TJD interface*, section Result packet) take four registers in the sequencer. The core reset clears all four.

.. list-table::
   :header-rows: 1

   * - Register
     - Set or loaded
     - Cleared
   * - ``engine_taps_held[u]``
     - set in every cycle in which ``refit_taps_held[u]`` is high
     - at ``send_start``, the sequencer's start of a result, which wins over a set in the same cycle
   * - ``result_taps_held[u]``
     - takes ``engine_taps_held[u]`` at ``send_start``
     - by the core reset only

``tjd_reestimator`` gives ``taps_held[u]`` as its tap write request (``write_request``, high in its two write states) and ``strong[u] < 64``. The bits pass through ``tjd_bmu`` and ``tjd_detector`` as ``refit_taps_held[1:0]``. ``tjd_result_output`` takes ``result_taps_held[1:0]`` as ``taps_held[1:0]`` and puts them in bit 30 of beats 2 and 12.

- The re-estimator starts only in a refit pass, since ``tjd_bmu`` requests its collection only with ``refit`` high, so a job of one iteration never sets an engine bit.
- The count that decides a hold is cleared when the re-estimator starts a pass and grows only while it collects, so it is stable through both write states, however long a write waits for the burst buffer's port.
- A detector pass ends only once the re-estimator has written its last taps (``refit_busy``), so every set of a job comes before that job's finish.
- ``send_start`` and ``sending`` are loaded at the same edge as ``result_taps_held``, and the result output's ``start`` is the registered ``send_start``. The result output therefore sees its job's bits from its ``start`` to its ``done``, as it sees the tag and the error counts.

One pair of engine registers serves both buffers because every refit write request of a job comes after the start of the previous job's result and before the start of its own. The sequencer starts a result in the cycle after a job finishes when the result output is idle, and otherwise in the cycle after the other result's ``done``.

- A job that finishes while the other buffer's result is being sent leaves no loaded job behind it, since both buffers are taken. The engine stays idle until that result has ended and this job's result has started.
- A job that finishes with no result in flight starts its result in the next cycle. The next job enters the engine in that cycle at the earliest, and its first refit write request follows its first burst's detector pass, at least 296 cycles later.

The sequencer's assertion ``taps_held_owner`` checks in every bench run that no refit write request comes while a finished job waits for its result, which also rules out a set in a ``send_start`` cycle.
