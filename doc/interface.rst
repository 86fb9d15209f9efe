Marengo-TJD interface
=====================

Marengo-TJD takes jobs on a 64-bit AXI4-Stream input and returns one result packet per job on a 32-bit AXI4-Stream output. A job holds the eight bursts over which one TCH/FS speech frame of each of two VAMOS paired users is interleaved. The block runs one to four turbo iterations of the joint detector and the two decoders, and returns each user's 260 speech bits with a quality figure. A 128-bit front-end bus crosses the block on its own clock. This note gives everything that is seen at the ports. The values computed are fixed in *Arithmetic of the detector, decoders and refit*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 130 MHz (117 MHz up to release 1.3)
   * - ``rst_n``
     - in
     - 1
     - 
     - core reset, active low, asserted asynchronously
   * - ``fe_clk``
     - in
     - 1
     - 
     - front-end bus clock, 104 MHz, asynchronous to ``clk``
   * - ``s_axis_tdata``
     - in
     - 64
     - clk
     - job input data
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - job input valid
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - job input ready
   * - ``m_axis_tdata``
     - out
     - 32
     - clk
     - result data
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - result valid
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last beat of a result packet
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - result ready
   * - ``fe_bus_in``
     - in
     - 128
     - fe_clk
     - front-end samples, west edge
   * - ``fe_bus_out``
     - out
     - 128
     - fe_clk
     - ``fe_bus_in`` two ``fe_clk`` cycles later, east edge
   * - ``test_mode``
     - in
     - 1
     - 
     - 0 in operation, 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 10
     - 
     - chains 0 to 7 on ``clk``, 8 and 9 on ``fe_clk``
   * - ``scan_out``
     - out
     - 10
     - 
     - as ``scan_in``
   * - ``mbist_start``
     - in
     - 1
     - clk
     - a rising edge requests the memory test
   * - ``mbist_done``
     - out
     - 1
     - clk
     - memory test finished
   * - ``mbist_fail``
     - out
     - 1
     - clk
     - memory test found a fault

A transfer takes place on a rising edge of ``clk`` where valid and ready are both high. ``s_axis_tready`` may fall in any cycle, and the source must hold a beat until it is taken. ``m_axis_tvalid`` never falls before the beat is taken, and ``m_axis_tdata`` and ``m_axis_tlast`` are stable while it waits.

Packets on the input
--------------------

Every packet starts with a header beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - sync
     - ``0x5AC3``
   * - 47:44
     - type
     - 1 job, 2 configuration, others unknown
   * - 43:32
     - count
     - beats in the packet, header included; 0 ends the packet at its header, as 1 does
   * - 31:16
     - tag
     - job tag, returned in the job's result
   * - 15:8
     - spare
     - ignored, but covered by the check
   * - 7:0
     - check
     - CRC-8 of bits 63:8

The check is the CRC-8 with polynomial ``x^8 + x^2 + x + 1``, initial value 0, no final inversion, over the seven bytes from bits 63:56 down to 15:8, most significant bit first. A header is valid when the sync field and the check both match.

A packet ends at its count or at the first beat with ``s_axis_tlast`` high, whichever comes first. A job packet has a count of 346 and a configuration packet a count of 2. Any other count for a known type makes the packet malformed.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

The second beat holds the settings.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Valid range
     - Default
   * - 2:0
     - iterations
     - 1 to 4
     - 4
   * - 12:8
     - power ratio
     - -10 to +10 dB, signed
     - 0
   * - 19:16
     - metric shift
     - 0 to 12
     - 8

Other bits are ignored. A configuration packet with any field out of range is dropped whole, and the old settings stay. A valid one takes effect when its last beat is taken, and applies to every job whose header is taken after that.

Job packet
~~~~~~~~~~

Beat 1 is the job descriptor.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 25:0
     - user 0 training bits, bit ``t`` at burst position ``61 + t``
   * - 51:26
     - user 1 training bits, bit ``t`` at bit ``26 + t``
   * - 55:52
     - ignored, but covered by the check
   * - 63:56
     - CRC-8 of bits 55:0, computed as for the header over seven bytes

Beats 2 to 345 hold the eight bursts in order, 43 beats each.

.. list-table::
   :header-rows: 1

   * - Beat in burst
     - Content
   * - 0 to 36
     - samples ``4w`` to ``4w + 3`` of beat ``w``. Sample ``s`` sits in bits ``16 (s mod 4) + 15 .. 16 (s mod 4)``, with I in the low byte and Q in the high byte. Beat 36 holds samples 144 to 147.
   * - 37, 38
     - user 0 keystream, bit ``j`` of 114 at bit ``j`` of beat 37 (``j < 64``) or bit ``j - 64`` of beat 38
   * - 39, 40
     - user 1 keystream, laid out as user 0's
   * - 41
     - user 0 taps, tap ``l`` in bits ``16 l + 15 .. 16 l`` (I low byte, Q high byte), bits 63:48 ignored
   * - 42
     - user 1 taps, as user 0's

The samples are symbol-spaced and derotated. Taps are the training-based estimates of each user at unit power. The block scales them by the configured power ratio in the first iteration.

Errors on the input
~~~~~~~~~~~~~~~~~~~

After reset the first beat taken is checked as a header. A beat that fails the header check is dropped, and so is every beat after it up to and including the next beat with ``s_axis_tlast`` high. If the failing beat itself has ``s_axis_tlast`` high, dropping ends with it, and the next beat is checked as a header.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Flag
   * - header fails its check
     - beats dropped through the next ``tlast``
     - 0
   * - ``tlast`` before the count, or count wrong for type
     - packet dropped, no result for a job
     - 1
   * - count reached without ``tlast``
     - packet ends at its count and is used (a job processed, a configuration applied), following beats are checked as a header
     - 1
   * - unknown type
     - packet dropped through its count or ``tlast``
     - 2
   * - configuration field out of range
     - packet dropped, settings kept
     - 3
   * - job descriptor fails its check
     - job dropped through its count or ``tlast``
     - 4
   * - a job dropped for any reason
     - no result for that job
     - 5

A packet that meets several cases raises the flag of the first, and flag 5 if it is a job. Whether it raises the flags of later cases is free.

Flags gather from the previous job header that was taken up to the next one, and go into that next job's result. A dropped job therefore never produces a result, and the next job's result says that something before it in the stream was lost. A job header that is taken takes the flags gathered before it, even when the job is dropped later. The next job's result then carries the flags of that drop. The source can match every result to its job by the tag.

Ordering and backpressure
-------------------------

Jobs are processed and their results sent in the order in which their headers were taken. Two burst buffers hold jobs. A buffer is free again only after the last beat of its job's result has been taken on ``m_axis``. While no buffer is free, ``s_axis_tready`` is low, so the consumer's backpressure reaches the source without losing data. The input takes no new header while a memory test is requested or running.

A configuration packet that arrives while a job is processed changes nothing for that job or for a job already loaded. Settings are copied into a job when its header is taken.

Result packet
-------------

A result packet has 22 beats, with ``m_axis_tlast`` on beat 21.

.. list-table::
   :header-rows: 1

   * - Beat
     - Content
   * - 0
     - bits 31:16 sync ``0xC35A``, bits 15:0 the job's tag
   * - 1
     - bits 23:16 flags, bit 16 + n is flag n of the table above, bits 2:0 the number of iterations run, other bits 0
   * - 2
     - user 0 quality: bit 31 parity holds, bit 30 taps held, bits 8:0 error count, other bits 0
   * - 3 to 11
     - user 0 bits, 32 per beat, least significant bit first
   * - 12
     - user 1 quality, as beat 2
   * - 13 to 21
     - user 1 bits, as beats 3 to 11

Each user's 288-bit field holds the decoded bits ``u(0)`` to ``u(184)`` in bits 0 to 184, the class II bits (code bits 378 to 455) in bits 185 to 262, and zeros in bits 263 to 287. ``u`` is the decoder input of TS 45.003, Section 3.1.2.2, so the host rebuilds the speech bits ``d`` from it as that section states. The quality fields are defined in *Arithmetic of the detector, decoders and refit*, section Quality figure.

Bit 30 of a user's quality beat is the user's taps held bit. A refit pass is the channel refit of one burst in one iteration, and a job of ``N`` iterations runs one for each burst in iterations 1 to ``N-1`` (*Arithmetic of the detector, decoders and refit*, section Channel refit). The bit is 1 when the refit held the user's start taps in at least one of the job's refit passes, and 0 otherwise (section Held taps of the same note). A job of one iteration runs no refit pass, so both of its taps held bits are 0.

The taps held bits of a result are those of the job whose tag beat 0 carries. They do not depend on the buffer that held the job, on when the result leaves, or on any other job. A reset discards them with the jobs and results that it discards. Up to release 1.2 bit 30 is always 0. A host written for those releases must ignore the bit, and a 0 from them does not mean that the taps were refitted.

Reset
-----

``rst_n`` resets the core alone. It is asserted asynchronously and released two ``clk`` edges after it rises. While the core is in reset, ``s_axis_tready``, ``m_axis_tvalid``, ``mbist_done`` and ``mbist_fail`` are low. A reset discards the jobs held in the burst buffers, any packet being received, any result packet in flight and the flags gathered since the last job header, and returns the settings to their defaults. A result packet cut by reset has no ``tlast``. The consumer recognizes the next packet by its sync field. The first beat taken after reset is checked as a header.

The front-end bus flops have no reset, and ``fe_bus_out`` keeps following ``fe_bus_in`` through a core reset. ``fe_clk`` has no reset of its own.

Memory test
-----------

A rising edge on ``mbist_start`` (synchronized to ``clk``) requests the test at the third ``clk`` edge after ``mbist_start`` rises (the fourth if the first synchronizer stage misses its edge). A header taken up to that edge is processed before the test, and ``mbist_done`` and ``mbist_fail`` fall at it. From then the input takes no new header, and ``s_axis_tready`` stays low once the packet in progress has ended. The test starts once the packet in progress, or a drop after a failed header, has ended, no job is held and the last result has been sent. It writes and reads every word of all 12 SRAMs through their BIST ports with a March C- sequence, at speed. When it ends, ``mbist_done`` rises and ``mbist_fail`` shows whether any read differed. Both hold until the next request, and the input then accepts packets again. A core reset clears the synchronizer, so ``mbist_start`` still high at the first ``clk`` edge after the core leaves reset counts as a rising edge and requests a test. Lower ``mbist_start`` before ``rst_n`` rises to end a test without starting another. Memory contents are undefined after the test, which is harmless because every job overwrites what it reads. A core reset during the test ends it at once. The SRAMs' rule of quiet cycles around ``A_BIST_EN`` is then not kept, which leaves their contents undefined, as after any test.

Test modes
----------

In ``test_mode`` the reset synchronizer is bypassed so that the tester drives ``rst_n`` directly, and every SRAM is disabled. ``scan_en`` shifts the ten chains.

Front-end bus
-------------

``fe_bus_out`` equals ``fe_bus_in`` delayed by exactly two rising edges of ``fe_clk``. No core logic reads or drives the bus.

Performance
-----------

A four-iteration job takes at most 12,500 ``clk`` cycles with 16 detector units and 21,500 with 8, measured between the ends of successive jobs' processing in back-to-back operation. Every job is allowed 24,000 cycles.
