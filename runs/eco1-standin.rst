Functional ECO on the stand-in change
=====================================

We ran the functional ECO stage (``make eco1 ECO1_PATCH=tests/cases/eco_standin.patch``) on a copy of
release 1.0's build from run signoff-8: its synthesized netlist and the eco stage's database, DEF and
SPEF. The stand-in adds a 13-bit accumulator of user 0's soft-symbol magnitudes and a flag that keeps
user 0's start taps, 14 registers in the re-estimator. The layout session ran on 8 threads.

Patch
-----

Synthesis of the patched copy gave 77,855 cells against the release's 77,753. Its gates differ in
every unit, since the mapping is timing-driven across the hierarchy, but no endpoint outside the
re-estimator changed its function.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints with a changed function
     - 48 (``tap_i`` and ``tap_q`` of user 0, D pins), all in the re-estimator
   * - Endpoints changed outside the re-estimator
     - 0
   * - Endpoints of other structure, proved equal
     - 9,293, in every unit
   * - Registers added, removed
     - 14, 0
   * - Cells of the edit file
     - 294, of which 14 registers (``sg13g2_dfrbpq_1``, not on a scan chain)
   * - Nets taken from the release
     - 85 by structure, 90 by value (each proved equal)

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 301 (294 of the edit file, 7 repair buffers)
   * - Cells removed
     - 141 dead gates and buffers, swept
   * - Cells resized, moved
     - 6, 0
   * - Nets routed again
     - 501
   * - Detailed route violations
     - 0, antenna check clean in the first round
   * - Layout session
     - 64 s; synthesis 31 s and the patch 20 s before it

Slack from the stage's own reports, in ns (nominal extraction, as the release's eco stage):

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func_slow
     - 0.594
     - 0.594
     - 0.243
     - 0.243
   * - func_fast
     - 2.961
     - 2.960
     - 0.077
     - 0.077
   * - shift_slow
     - 13.096
     - 13.096
     - 0.192
     - 0.192
   * - shift_fast
     - 17.114
     - 17.114
     - 0.062
     - 0.062

Right after the edits the re-estimator's tap update read 0.160 ns at func_slow. Setup is repaired up
to 10 ps under the release's worst slack, which took 7 endpoints of the changed cones back to 0.594.

Checks
------

A comparison of the layout's netlist with the new netlist by the patch script, since dropped from
the project because sign-off's ``equiv`` makes that check, found all 34,404 endpoints of the new
netlist with equal values, and failed on release 1.0's netlist (90 endpoints missing or different).

We ran sign-off's logic and layout checks with a scratch configuration: the new netlist as
``files.synth``, the ECO's DEF and GDS, the patched copy's ``design.json``, and ``[frozen]`` from
the release's DEF with ``keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]``
and the 155 names of ``eco1_frozen_except.txt`` (141 removed cells and 14 added registers).

On the first layout, electrical failed: two clock leaves took 10 and 9 sinks, over the fanout limit
of 8, because new registers took the nearest leaf whether it had room or not. The patch now takes
the nearest net with room for one more load, and the final layout passed every check that we ran:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv, rtl, structure, frozen
     - pass (rtl: 645 of 34,986 points rest on random cycles, as sign-off notes)
   * - placement, antenna, routing
     - pass
   * - slack, electrical, clocks
     - pass, setup 0.4543 ns and hold 0.0776 ns, as for release 1.0

``scripts/scan_shift_sim`` passed on the ECO's netlist with the chains of the release. The views
stage wrote the ECO's views (``make eco1-views``), and its LEF equals the committed one.

Second stand-in
---------------

``tests/cases/eco_standin_remove.patch`` adds a register without reset and lets synthesis remove the
three ``refit_burst`` registers. The patch changed 61 endpoints, 59 of them in ``u_detector``
outside the re-estimator, since the write address and request feed the detector. The stage took the
new register's reset pin to an existing tie net, swept 159 cells, added 168 and routed 339 nets
again without violation. Setup read 0.632 ns short after the edits and was repaired to 0.594 ns.
The scan chain of the removed registers closed around them (chain 6, 1,279 flops), and the scan
shift check passed on it.

On its first layout, sign-off's equiv failed: the next states of ``u_detector.u_bmu.bb_addr[1]``,
``[2]`` and ``[8]`` differed from the new netlist, while the stage's own check, then by random
values only, had passed. One net of the new cones had been merged with a release net that agreed on
all 2048 random values but not in general. The patch now proves every endpoint of other structure
and every net merged by value with the combinational checker. It refused that merge and copied the
net's gates, and on the corrected layout equiv and frozen passed. The comparison with the proof
failed on the first layout's netlist, on exactly those three registers:

.. code-block:: text

   eco_check: unproved u_detector.u_bmu.bb_addr[1]$_DFFE_PP0P_/D
   eco_check: unproved u_detector.u_bmu.bb_addr[2]$_DFFE_PP0P_/D
   eco_check: unproved u_detector.u_bmu.bb_addr[8]$_DFFE_PP0P_/D

The first stand-in's patch took no merge that the proof refused, and its layout is byte for byte the
one that passed the checks above.

Not run
-------

The bench and gate-level simulation of the patched RTL (the stand-ins change the results that the
model expects), DRC and LVS on the ECO's GDS, and sign-off's other checks. The router's second pass
on nets that it reports, the delay cells for hold endpoints left by repair, and new tie cells were
not needed in these runs, so those parts of the stage have not run in it. The delay-cell step alone
was tried in a separate session on the final database, where it mended the worst hold endpoint.
