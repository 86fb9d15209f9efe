Metal-only ECO of release 1.3
=============================

Release 1.3 reports the refit's holds to the host: bit 30 of each user's quality beat, the taps held bit, is 1 when the refit held that user's start taps in at least one refit pass of the job (*Marengo-TJD interface*, section Result packet, in the patched copy). The change is made in metal alone on release 1.2's routed layout, as on a block whose base layers are on masks, from the spare cells that release 1.2 carries. The main sources stay release 1.2, so ``make signoff`` still rebuilds release 1.2 and signs it off unchanged. The change's specification, RTL, model, bench and cases are the patch ``eco/marengo_tjd_eco2.patch``, which ``make eco2-src`` applies to a copy of the checkout in ``build/eco2/src``.

Run ``signoff-12`` made the release. It was a clone of commit ``d722f15`` with an empty build folder, placed where the locked limits are compared. ``make signoff SIGNOFF_ARGS=--record`` built release 1.2's layout and views from the main sources and signed that level off again: ``SIGNOFF PASS marengo_tjd: 31 passed`` (not applicable: frozen, levels, record) with the own checks at ``18 passed, 0 failed``, every figure as in run ``signoff-11``, and ``runs/signoff.csv`` left unchanged for that level. The level of release 1.3 then stopped, since the target did not build the patched copy first (fixed in ``4b42220``). The same clone, at ``4b42220``, ran ``make signoff SIGNOFF_LEVELS=marengo_tjd_eco2 SIGNOFF_ARGS=--record`` (run ``signoff-12-eco2``): the ECO's layout, already built from release 1.2's, was taken as it was, and only the patched copy and its synthesis were made. Its DEF equals, byte for byte, that of the build of commit ``bef7ec7`` on which the extra DRC rules ran (run ``drc-extra-5``). The release bars, ``signoff run --release`` in the same clone with the recorded figures compared (run ``release-12``), ended in ``SIGNOFF PASS marengo_tjd_eco2: 33 passed`` (not applicable: levels). The project's own checks of the level ended at ``22 passed, 0 failed``: the clock, trunk, scan shift, reset in shift, reset, grid, tie, equivalence, LEF, lockstep and GDS layer checks, and each check's planted cases.

::

    PASS  frozen       15 of 15 items passed, 350 s
    PASS  slack        39 of 39 items passed, 232 s
    PASS  electrical   19 of 19 items passed, 229 s
    PASS  power        4 of 4 items passed, 447 s
    PASS  drc          3 of 3 items passed, 850 s
    PASS  lvs          13 of 13 items passed, 828 s
    PASS  rtl          7 of 7 items passed, 1128 s
    PASS  equiv        6 of 6 items passed, 1232 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 21 s
    SIGNOFF PASS marengo_tjd_eco2: 32 passed; not applicable: levels, record

The change
----------

Four registers in the sequencer hold the bits (*Marengo-TJD units and their interfaces*, section Taps held bits, in the patched copy). ``engine_taps_held[u]`` is set while the re-estimator writes a pass's taps with user ``u`` held and cleared when a result starts, and ``result_taps_held[u]`` takes it then. The result output puts ``result_taps_held[u]`` in bit 30 of beats 2 and 12. One pair of engine registers serves both buffers, because every refit write of a job comes after the start of the previous job's result and before the start of its own. The sequencer's assertion ``taps_held_owner`` checks that in every bench run. The change was reviewed from the requirements and the changed specification before the RTL and the gate-level patch were written (*Marengo-TJD design review*, items T1 to T10).

Gate-level patch
----------------

No tool computes a metal-only patch, so the change was mapped by hand (``flow/eco2_patch.tcl``). The nets of release 1.2 that it reads were found by simulating release 1.2's routed netlist on random register values against the RTL function each must have. Equivalence of the patched netlist with the patched RTL proves the choice.

- ``write_request`` is the re-estimator's state 4 or 5, which synthesis kept in binary: ``nor2(!state[2], state[1])``. There was no net for it in release 1.2, and ``!state[2]`` was.
- A user is held while bit 6 of its count of confident positions is 0: ``refit_taps_held[u] = nor2(!write_request, strong_count[u][6])``.
- ``engine_taps_held[u]`` takes ``nor2(nor2(engine_taps_held[u], refit_taps_held[u]), send_start)``, and ``result_taps_held[u]`` takes ``mux2(result_taps_held[u], engine_taps_held[u], send_start)``. ``send_start`` is the D input of the sequencer's ``result_start`` register.
- Bit 30 is ``beat == 2 & result_taps_held[0] | beat[3:0] == 12 & result_taps_held[1]``, from two decodes that release 1.2's result output already had. With ``hold``, the complement of ``m_axis_tdata``'s load enable, ``a21oi(nand2(beat == 2, result_taps_held[0]), nand2(beat[3:0] == 12, result_taps_held[1]), hold)`` is 1 when a quality beat of a held user loads. A mux ahead of the register's D input, with that signal on its select and its second input, passes 1 then and the old D input otherwise. The old D input is 0 on every quality beat load.
- Each of the two held tests drives about 1 mm of wire from the re-estimator to the sequencer, so a spare buffer halfway repeats it. Without them the slow corner's slew reached 2.534 ns at the far end, over the library's 2.507 ns.

.. list-table:: Spare cells used, with their places from release 1.2's spare report
   :header-rows: 1

   * - Cell
     - Master
     - x, um
     - y, um
     - Function
   * - ``spare_u_detector_u_bmu_55``
     - ``nor2_1``
     - 2207.04
     - 661.50
     - ``write_request``
   * - ``spare_u_detector_u_bmu_58``
     - ``inv_1``
     - 2183.04
     - 706.86
     - ``!write_request``
   * - ``spare_u_detector_u_bmu_32``
     - ``nor2_1``
     - 2148.96
     - 510.30
     - ``refit_taps_held[0]``
   * - ``spare_u_detector_u_bmu_192``
     - ``buf_1``
     - 2181.12
     - 1088.64
     - repeater of ``refit_taps_held[0]``
   * - ``spare_u_detector_u_bmu_25``
     - ``nor2_1``
     - 1975.20
     - 487.62
     - ``refit_taps_held[1]``
   * - ``spare_u_detector_u_bmu_147``
     - ``buf_1``
     - 1930.08
     - 1016.82
     - repeater of ``refit_taps_held[1]``
   * - ``spare_u_detector_u_bmu_257``
     - ``nor2_1``
     - 2088.48
     - 1357.02
     - ``!(engine_taps_held[0] | refit_taps_held[0])``
   * - ``spare_u_detector_u_bmu_250``
     - ``nor2_1``
     - 2107.20
     - 1330.56
     - next ``engine_taps_held[0]``
   * - ``spare_u_detector_u_bmu_239``
     - ``dfrbpq_1``
     - 2032.80
     - 1285.20
     - ``engine_taps_held[0]``
   * - ``spare_u_sequencer_10``
     - ``nor2_1``
     - 1896.00
     - 1546.02
     - ``!(engine_taps_held[1] | refit_taps_held[1])``
   * - ``spare_u_sequencer_2``
     - ``nor2_1``
     - 1942.56
     - 1391.04
     - next ``engine_taps_held[1]``
   * - ``spare_u_job_input_0``
     - ``dfrbpq_1``
     - 2025.60
     - 1394.82
     - ``engine_taps_held[1]``
   * - ``spare_u_detector_u_bmu_248``
     - ``mux2_1``
     - 2019.84
     - 1304.10
     - next ``result_taps_held[0]``
   * - ``spare_u_detector_u_bmu_231``
     - ``dfrbpq_1``
     - 1879.68
     - 1239.84
     - ``result_taps_held[0]``
   * - ``spare_u_sequencer_8``
     - ``mux2_1``
     - 1930.56
     - 1523.34
     - next ``result_taps_held[1]``
   * - ``spare_u_decoder0_96``
     - ``dfrbpq_1``
     - 2048.16
     - 1508.22
     - ``result_taps_held[1]``
   * - ``spare_u_detector_u_bmu_249``
     - ``nand2_1``
     - 1898.40
     - 1315.44
     - ``!(beat == 2 & result_taps_held[0])``
   * - ``spare_u_result_output_1``
     - ``nand2_1``
     - 1867.20
     - 1281.42
     - ``!(beat[3:0] == 12 & result_taps_held[1])``
   * - ``spare_u_detector_u_bmu_229``
     - ``a21oi_1``
     - 2090.40
     - 1232.28
     - a quality beat of a held user loads
   * - ``spare_u_detector_u_bmu_173``
     - ``mux2_1``
     - 2125.92
     - 1065.96
     - new D input of ``m_axis_tdata[30]``

The spares lie by region over the whole die, so the cells nearest to the logic that each joins came from five regions. Each flop's reset pin moved from its tie to the nearest buffer of the synchronized reset with a load to spare under the library's fanout limit of 8 (``net9683``, ``net9694``, ``net9651``, ``net22563``). Each flop keeps its leaf of the ``clk`` tree.

Nets and routing
----------------

The patch changes the connections of 56 nets: 20 new nets, 15 nets of release 1.2 and 21 tie nets, whose spare inputs it releases. A released tie net keeps its tie cell and loses its wire. Of the 15, 12 only gain loads and 3 lose a pin: ``u_result_output._0669_``, the old D input of ``m_axis_tdata[30]``, and ``tie_net_2061`` and ``tie_net_396``, which tied the reset pins of used flops among others.

The routing stage (``flow/eco2_route.tcl``) reads release 1.2's DEF in a scratch session, applies the patch and turns every other net into a special net with its shapes as special wiring, so that the routers take them as fixed. The 20 new nets and the 3 nets that lost a pin are routed whole. A net that only gains loads keeps its wiring, since 3 of the 12 run on Metal4, one of them on Metal5 too: its new loads are routed as a branch from its Metal2 or Metal3 segment nearest to them. Routing is limited to Metal2 and Metal3, with Metal1 for pin access. ``scripts/eco2_splice.py`` then copies release 1.2's DEF line for line, puts the routed nets' entries in place, adds each branch after its net's old wiring, drops the released tie nets, and fails on any routing violation that names a routed net. The router's final check counts 3,179 violations among the held nets, where its own conversion of their shapes to special wiring leaves patches off the grid, and 40 where a branch meets its own net's segment, which are one shape in the spliced layout. None names a routed net against another net. The splice leaves every held net's shapes as they were in release 1.2, and sign-off's ``drc`` and ``routing`` checks judge the spliced layout.

Masks
-----

``make eco2-gds-layers`` compares the ECO's GDS with release 1.2's, shape by shape on every layer (``scripts/gds_layers.py``). Every base layer, all 629 cells of the library and all 232,320 cell instances with their places are equal. The changed layers are Metal1, Via1, Metal2, Via2 and Metal3::

    subcells compared: 629, differing: 0
    cell instances in top cell: base 232320, new 232320, removed 0, added 0
    wiring instances in top cell: base 778834, new 779053, removed 58, added 277
    LAYER Metal1.drawing (8/0): added 29, removed 30, XOR area 0.0000 um2
    LAYER Metal2.drawing (10/0): added 741, removed 136, XOR area 860.7520 um2
    LAYER Via1.drawing (19/0): added 29, removed 30, XOR area 1.8772 um2
    LAYER Via2.drawing (29/0): added 248, removed 28, XOR area 9.9636 um2
    LAYER Metal3.drawing (30/0): added 503, removed 44, XOR area 630.5900 um2
    GDS LAYERS PASS base layers, subcells and cell instances are equal

No route needed Metal4 or Via3: none crosses a macro, and the router found no antenna to mend. Metal4 to TopMetal2 and their vias are unchanged, which sign-off's ``frozen`` check also holds. On Metal1 the new and removed shapes are the landings of Via1, and they lie where cell pins already have Metal1, so the Metal1 mask's XOR area is 0 in the comparison's report. ``make eco2-gds-layers-bad`` plants a Metal2 wire, a via, a GatPoly box, a spare moved by one site, an Activ box inside a library cell and an unnamed layer into copies of the ECO's GDS: the routing changes pass and list their layers, and each base-layer, cell or instance change fails, naming it.


Sign-off
--------

Run ``signoff-12-eco2`` judged the level against the locked limits and the ECO's own goals. ``equiv`` proved the ECO's netlist equal to the patched RTL's synthesis, and ``rtl`` to the patched RTL, with 199 of 34,998 compare points resting on random cycles (206 in the trial). The patched bench passed all 12 runs on the RTL and in sign-off's gate-level runs, with coverage at 99.8% of lines and 99.2% of branches and the mutants at 93.3% and 85% in control logic. The same five mutants survive as in release 1.2 (*Marengo-TJD verification*, section Mutants). The planted fault, the engine bits kept across results, failed the bench.

.. list-table:: Frozen figures and goals of the ECO, run ``signoff-12-eco2``
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - cells added, removed, resized, moved
     - 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 66 (56 whose connections the patch changes, and 10)
     - 56
   * - base layers, placement, ports, pins, pin order, outline, clock tree
     - unchanged
     - 0 changes each
   * - Via3 to TopMetal2, wires and vias
     - unchanged
     - 0 changes on each of the 8 layers
   * - power at the workload
     - at most 160 mW
     - 137.17 mW, as in release 1.2 (the 20 spares drew power before)

``make lockstep-eco2`` ran release 1.3's RTL beside release 1.2's in all 12 runs of the patched bench from zero and two random starts: 36 runs with 0 differences outside bit 30 of the quality beats, where the bit differed in 69 of 168 quality beats of user 0 and 66 of 165 of user 1. Its four planted faults each failed, naming their pin. The own equivalence check proved the ECO's netlist equal to the patched RTL with ``scan_en`` at 0.

Every limit of release 1.2 holds at this level. Setup is +0.454 ns at the slow corner on the burst buffer's read data register, as in release 1.2, and hold +0.053 ns at the fast corner in both modes. ``clk`` has 2.445 ns of insertion and 0.463 ns of skew on 10,434 sinks, ``fe_clk`` 0.956 ns and 0.075 ns (``make check-clocks``), and the 825 trunk nets pass the trunk rule. The static drop is 0.380% on ``VDD`` and 0.373% on ``VSS``. DRC with the kit's main rules, LVS and antennas are clean, and the extra rules gave 0 markers on this GDS (run ``drc-extra-5``, 46 minutes) and on release 1.2's rebuilt GDS (run ``drc-extra-4``, 44 minutes). The LEF abstract's outline, 388 pins and their layers and shapes equal those of ``views/marengo_tjd.lef`` (``make check-lef``).

The new paths, in the finish session's extracted timing (nominal RC, ``build/eco2/backend/reports/eco2_paths.txt``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow corner
     - Hold, fast corner
   * - ``m_axis_tdata[30]``, from ``m_axis_tready`` through the load enable's complement
     - +1.058 ns
     - +1.535 ns
   * - ``engine_taps_held[1]`` (``spare_u_job_input_0``)
     - +3.656 ns
     - +1.197 ns
   * - ``engine_taps_held[0]`` (``spare_u_detector_u_bmu_239``)
     - +4.116 ns
     - +0.775 ns
   * - ``result_taps_held[0]`` (``spare_u_detector_u_bmu_231``)
     - +5.336 ns
     - +0.650 ns
   * - ``result_taps_held[1]`` (``spare_u_decoder0_96``)
     - +5.454 ns
     - +0.683 ns

In sign-off's timing the path from ``m_axis_tready`` to ``m_axis_tdata[30]`` is now the worst setup path at the typical and fast corners (+2.170 ns and +2.850 ns), and at the slow corner it is not the worst. The paths out of the used flops have at least +0.223 ns of hold at the fast corner.

First trial
-----------

The first sign-off run of the level (run ``eco2-trial-1``, main's build of commit ``d62c3cf``, the sign-off command alone and then the own checks up to the equivalence step, which was stopped) ended in ``SIGNOFF FAIL marengo_tjd_eco2: 29 passed; failed: frozen, electrical, goals, record``. Bench, coverage, mutants, ``equiv``, ``rtl``, DRC, LVS, slack and power passed.

- ``frozen``: the configuration listed Metal1 to Metal3 with their vias under ``layers``, which sign-off holds unchanged, so the check failed on every new wire. The list now names the layers that must not change, Via3 to TopMetal2, and the change may alter the five below.
- ``electrical``: each held test drove about 1 mm from a ``nor2_1``, and the slow corner's slew reached 2.534 ns at ``spare_u_sequencer_10/B`` and 2.523 ns at ``spare_u_detector_u_bmu_25/Y``, over the library's 2.507 ns. Two spare buffers now repeat them halfway. The load enable of ``m_axis_tdata`` (``net7167``) and one reset buffer (``net9672``) had 8 and 7 loads before the change, which made 10 and 9 against the fanout limit of 8. The patch now reads the load enable's complement on ``net17973`` (6 loads), which an ``a21oi_1`` takes in place of two ``nand2_1``, and that reset buffer is ``net9694`` (6 loads).
- ``goals``: 21 cells counted as removed. The trial disconnected the released tie cells' outputs, and sign-off counts a cell with no connection as removed from the netlist, although its place and layers stayed. A released tie net now keeps its tie cell and loses only its wire.
- ``record``: the level had no row in ``runs/signoff.csv`` before its first run with ``--record``.
- Own checks: the reset check in scan shift could not run, since 4 reset flops are on no chain. It now takes the used spare flops by name (``--off-chain``), judges their clear, hold and release without the load by shift, and fails if a listed flop does not take its reset from ``rst_n`` (``make eco2-reset-shift-bad`` ties one flop's reset pin high and sees that). The tie report stopped on a tie cell with no net, which the kept tie nets mend.

A run of ``frozen``, ``electrical``, ``structure`` and ``slack`` on the mended layout (commit ``bef7ec7``'s build) passed, with 0 cells added, removed, resized or moved and 56 nets rerouted.


Layout
------

.. image:: ../doc/images/eco2_layout.png

What failed or went unchecked
-----------------------------

- The four used spare flops are on no scan chain, since metal alone cannot make a plain flop a scan flop. They and the 16 gates around them cannot be tested by scan. ``make scan-shift-sim`` on the ECO's netlist shows all ten chains still shift, at zero delay and at both corners, and the reset check in shift judges the four flops on their clear, hold and release without the load.
- The gate-level patch was mapped by hand. The nets that it reads were found by simulating release 1.2's netlist, and only the equivalence checks show that the choice is right.
- The scratch routing session leaves 3,179 violations among the held nets, where converting their wires to special wiring put patches off the routing grid, and 40 where a branch meets its own net. They were counted by kind and not examined one by one. The held nets' shapes leave the session unchanged, and sign-off's ``routing`` and ``drc`` checks judged the spliced layout clean.
- The 21 released tie cells stay in place with nothing to drive. Sign-off counts them as kept. 673 spare cells remain for later changes.
- The first release run (``signoff-12``) left the level unjudged, because its target did not build the patched copy first.
- The kit's density rules were not run, as in every release.


Release 1.3 as signed off
-------------------------

Release 1.3 is signed off at commit ``4b42220``, level ``marengo_tjd_eco2``, by run ``signoff-12-eco2`` (``SIGNOFF PASS marengo_tjd_eco2: 32 passed``, own checks ``22 passed, 0 failed``) and its release bars ``release-12`` (``SIGNOFF PASS marengo_tjd_eco2: 33 passed``). The run's ``--record`` wrote the level's rows of ``runs/signoff.csv``, which were committed after it as ``7fe4122``. In the same clone, run ``signoff-12`` had signed release 1.2 off again with every figure as in ``signoff-11``. Commits after ``4b42220`` changed records and documents alone, until ``8c00002`` folded the change into the main sources for release 2.0.

At ``4b42220`` the main sources are release 1.2, and ``eco/marengo_tjd_eco2.patch`` holds the change's specification, RTL, model, bench, unit benches and cases. ``git checkout 4b42220 && make signoff`` builds release 1.2 and then release 1.3 and judges both, and ``SIGNOFF_LEVELS`` picks either. The patched bench adds the run ``taps_held`` and checks the bit in every result of every run against the model. The views of release 1.3 are in ``views/eco2/`` at that commit. Its base layers are release 1.2's, shown in *Power recovery of release 1.2*, section Layout. The ECO stage is described in *Functional ECO*, section Metal-only ECO of release 1.3.

Closed with the release were the taps held bits with their specification, review, RTL, model, bench run and unit-bench checks in the patch, the gate-level patch on 20 spare cells, the metal-only routing that holds every other net's wiring, the per-layer GDS comparison, the lockstep against release 1.2, the level's sign-off, views and own checks, and the kit's extra DRC rules on release 1.2's and release 1.3's GDS.

The figures of the release that are not given above, from run ``signoff-12-eco2`` and its own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Source
   * - power at the workload, by component
     - 137.17 mW: registers 27.48, clock 13.90, other logic 17.05, SRAMs 78.73
     - sign-off ``power``
   * - clock-gating checks
     - met, on release 1.2's 73 gates
     - sign-off ``slack``
   * - scan shift mode
     - setup +10.831 ns, hold +0.053 ns
     - sign-off ``slack``
   * - port budgets
     - met
     - sign-off ``slack``, ``clocks``, ``sdc``
   * - job cycles, refit ratio at shift 8
     - 21,433, 1.000
     - bench runs ``workload`` and ``refit_shift8``
   * - taps held bits
     - every result of the 12 runs equal to the model; run ``taps_held`` receives 6 set and 6 clear for user 0, 5 and 7 for user 1
     - patched bench, sign-off ``bench``
   * - cells
     - release 1.2's 86,596 placed cells; the patched RTL synthesizes to 69,267
     - sign-off ``size``, ``placement``
   * - final utilization
     - 54.4%
     - sign-off ``placement``
   * - electromigration on every supply wire and via
     - 0 over 0.42 of the LEF DC limit, the most loaded at 0.587 of that bound
     - ``make grid-report``
   * - reset in scan shift
     - 1,012 reset flops cleared, the 4 used spare flops judged without the load
     - ``make reset-shift-sim``
   * - hand-off views
     - 6 of 6 equal to the build
     - sign-off ``rebuilt``

Beside the items under What failed or went unchecked, these stayed open at the release:

- The taps held bit is one bit per user and job, so the top-level bench cannot tell a hold in the wrong burst from the right one. The branch-metric unit's bench compares the holds burst by burst.
- From random starts the lockstep compares idle SRAM data pins only while either copy enables the macro, as release 1.2's check does.
- Release 1.2's timing margins hold unchanged, so hold at the fast corner has 53 ps of slack against 50 ps of uncertainty.
