Functional ECO
==============

A functional ECO changes the logic of release 1.0's routed block without a new floorplan or
placement. Release 1.1 was made so. Its change is folded into the main sources since, and the stage, its
patch and its configuration stand at commit ``ddc6482``, from which ``make signoff`` rebuilds both levels.
The stage as it stood there is described below. The change is given as a patch of the RTL, and the stage writes a layout of its own in
``build/eco1/backend`` under the same file names as the release's eco stage, so that the views stage
can write the hand-off views from it unchanged.

Running it
----------

The ECO is level ``eco1``. Its patch is ``eco/marengo_tjd_eco1.patch`` unless ``ECO1_PATCH`` names
another, and it is applied with ``patch -p1`` to the tracked files of ``ECO1_BASE_COMMIT`` (default
``HEAD``). ``ECO1_DIR`` moves the whole level to another folder, for a trial beside it::

    make eco1-synth    # build/eco1/src, patched, and its netlist in build/eco1/flow
    make eco1-patch    # build/eco1/patch/edits.tcl and build/eco1/reports/eco_patch.txt
    make eco1          # build/eco1/backend/eco.odb, .def, .v, .spef, _slow.sdf, _fast.sdf, .gds
    make eco1-views    # hand-off views of the ECO layout

The stage reads the release's netlist (``build/flow/synth.v``) and its routed database with DEF and
SPEF (``build/backend/eco.*``). These are built by the release stages only where they are missing;
where they exist they are taken as they are, since the ECO must start from the signed-off layout
and not from a rebuild after later commits. ``ECO1_SCOPE`` names the instances that the change is
meant for (the re-estimator by default). Changed endpoints outside them are counted in the report.

Every stage has a content stamp in ``build/eco1``. Synthesis is redone when the patch or the base
commit's RTL, constraints or synthesis settings change, the patch when either netlist or the patch
script changes, and the layout when the edit file, the layout scripts or the release's database change.

How the patch is found
----------------------

The patched copy is synthesized by its own synthesis script with the settings of release 1.0. The
synthesis keeps registers and their names, but its timing-driven mapping reaches across the
hierarchy, so a change in one module gives other gates and nets in every unit. The patch therefore
compares functions, not gates.

- Endpoints are the input pins of registers, clock gates and SRAMs, and the output ports.
- Each endpoint's fan-in is compared first by a structural hash over named leaves (ports, register
  and SRAM outputs, constants), then by simulation of both netlists with 2048 random values on the
  same leaves. Endpoints of other structure but equal values go to the combinational checker
  (``ABC`` in the tools' make include), which must prove them equal. An endpoint is changed where the
  values differ or the proof fails.
- The cone of each changed endpoint and of each added register is walked back in the new netlist.
  A net of the cone is taken from the release where a net of equal structure, or of equal and not
  nearly constant value, is still driven or loaded by a cell of the database. Otherwise its gate is
  copied. Every net taken by value is proved equal as well, and the cone is walked again without
  those that are not.
- Release nets are found in the database at their driver's pin or at a register or SRAM pin that
  loads them. The nearest such net with fewer than eight loads is taken, or the nearest of all where
  none has room. Gate inputs are not used, because repair may have swapped like pins. Clock, reset
  and scan enable thus come from the leaf nets of their own trees next to the new cell, and a clock
  leaf stays within the fanout limit of 8.
- Constants come from a tie net within 40 um that has fewer than eight pins, or from a new tie cell.
- New cells are placed at the mean place of what they connect to. Nets with more than 40 pins in the
  database do not pull.

Added registers keep the plain masters of synthesis and join no scan chain. A removed scan flop's
successor takes its scan input, so the chain stays closed but one shorter.

Random values alone are not enough. A change that shows only when many leaves take given values (an
address or a state decode) passes 2048 random values, and one such merge on the second stand-in made
sign-off's equivalence check fail on three address registers. Every net that the patch takes by value
is therefore proved equal by the combinational checker first. Sign-off's equivalence check of the
ECO's layout against the new netlist remains the proof of the whole patch.

The layout session
------------------

``flow/eco1.tcl`` opens the release database with the eco stage's extracted parasitics
(``ECO1_BASE_SPEF``, which can name sign-off's instead) and runs these steps:

1. Fill is removed and an incremental global route is opened.
2. The edit file adds cells and nets and reconnects the changed endpoints.
3. Cells whose outputs reach nothing are swept until none is left. Registers, SRAMs, the cells of
   the clock networks and tie cells with loads stay.
4. Every cell of the release that kept its master is locked, the placement is legalized, and the
   locks are released. Only new and resized cells move.
5. Limits, setup and hold are repaired with the clock trees held as built, and with every cell outside
   ``ECO1_SCOPE`` and the added cells held as well, so that repair resizes and buffers only inside the
   changed module. Setup is repaired up to 10 ps under the release's own worst slack at the slow
   corner, so that only paths made worse by the change are worked on. A hold endpoint that is left
   gets a delay cell.
6. Each net whose pins changed or moved loses its wires, and the router routes them again. Where
   the router reports violations, the nets it names lose their wires too and are routed once more.
   It must end with no violation. Antenna faults are repaired and routed again, up to three times.
7. Fill, supplies, the placement check, and the outputs as in the release's eco stage.

``build/eco1/backend/reports`` holds the slack before the edits, after them, and after routing
(``eco1_before_slack.txt``, ``eco1_edited_slack.txt``, ``eco_slack.txt``), the lists of cells added,
removed, resized and moved and of nets routed again (``eco1_changes.txt``), and the names that a
frozen comparison with the release must pass over (``eco1_frozen_except.txt``: removed and moved
cells and added registers, sorted).

Sign-off of an ECO
------------------

The sign-off configuration of an ECO takes the new netlist as ``files.synth`` and the ECO layout's
DEF and GDS. Its ``[frozen]`` section starts from the release's DEF and keeps ports, pins, pin order,
outline, clock tree and placement. Its ``except`` list comes from the stage's ``eco1_changes.txt``
through ``make eco1-frozen``, which writes ``signoff/marengo_tjd_eco1.frozen.toml`` by group with a
reason each, and the table needs a ``reason`` of its own. The list is sorted, and repeated
runs of the stand-in on 4 and 8 threads gave the same DEF byte for byte, so it follows from the patch
and the release alone. The ``rtl`` check must see the patched RTL, so the level's design description,
``build/eco1/design.json``, names every file in ``build/eco1/src``.

Metal-only ECO of release 1.3
-----------------------------

Release 1.3 is made on release 1.2's routed layout in metal alone: no cell is added, removed, resized or moved, and only spare cells that release 1.2 placed take new connections. The main sources stay release 1.2, and the change's specification, RTL, model, bench and cases are ``eco/marengo_tjd_eco2.patch``. The level is ``marengo_tjd_eco2`` (``signoff/marengo_tjd_eco2.toml``)::

    make eco2-src      # build/eco2/src: the base commit's tracked files with the patch, and build/eco2/design.json
    make eco2-synth    # the patched RTL synthesized in build/eco2/flow, the reference of the equivalence check
    make eco2          # build/eco2/backend/eco.def, .odb, .v, .spef, _slow.sdf, _fast.sdf, .gds
    make eco2-views    # hand-off views of the ECO layout
    make eco2-gds-layers, make eco2-gds-layers-bad, make eco2-picture

No tool computes a metal-only patch, so the gate-level patch is written by hand in ``flow/eco2_patch.tcl``: a list of spare cell pins and the nets that they join, named as in release 1.2's DEF. A net of release 1.2 is chosen by its function, which a simulation of release 1.2's netlist on random register values compares with the RTL's, and the equivalence of the patched netlist with the patched RTL proves the choice.

The stage has two sessions and a splice between them.

1. ``flow/eco2_route.tcl`` reads release 1.2's DEF in a scratch session, connects the listed pins and releases the tie nets that the used spares leave (a released tie net keeps its tie cell and loses its wire). Every other net becomes a special net with its shapes as special wiring, so that the global and detailed routers take it as fixed. The new nets and the nets that lose a pin are routed whole, on Metal2 and Metal3 with Metal1 for pin access. A net of release 1.2 that only gains loads keeps its wiring, and its new loads are routed as a branch net whose pin is the old net's Metal2 or Metal3 segment nearest to them.
2. ``scripts/eco2_splice.py`` copies release 1.2's DEF line for line and puts in the routed nets, each branch after its net's old wiring, and the released tie nets without wire. It fails on any violation of the scratch routing that names a routed net against another net. The held nets' own violations in the scratch session come from their conversion to special wiring and stay there, since their shapes leave the session unchanged.
3. ``flow/eco2_finish.tcl`` reads the spliced DEF, checks placement and antennas, extracts parasitics, reports setup and hold on the new paths (``build/eco2/backend/reports/eco2_paths.txt``), and writes the database, netlist, SDF and GDS under the release's file names.

``scripts/gds_layers.py`` then compares the ECO's GDS with release 1.2's per layer, and every base layer, every cell and every cell's place must be equal. Sign-off's ``frozen`` check holds the base layers, placement, ports, pins, outline and clock tree, and every wire and via from Via3 up.
