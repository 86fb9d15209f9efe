# Marengo-TJD

Marengo-TJD is a turbo joint detector for two VAMOS paired users on one GSM timeslot, for a base-station transceiver that shares one instance among its 12 carriers. A job is the eight bursts over which one TCH/FS speech frame of each user is interleaved. The block runs up to four iterations of a 16-state joint max-log-MAP detector, two max-log-MAP decoders and a channel refit, and returns for each user the 185 decoded class I bits and the 78 class II bits, from which the host rebuilds the 260 speech bits, with a quality figure. It is one flat block in IHP SG13G2 at 117 MHz, with 12 SRAMs, and a 128-bit front-end bus that crosses it on its own clock.

Release 1.1 is release 1.0 with one change of the channel refit, made as a functional ECO on release 1.0's routed layout: the refit holds a user's start taps when its a-posteriori values are mostly weak, so that a metric shift larger than the samples call for, the reset default of 8 among them, no longer makes the taps worse.

![Layout](doc/images/layout.png)

The picture shows the routed design of run `signoff-8` (commit `036c771`), with its clock wiring and without the supply straps and signal wires: burst buffers in the north row, the forward-metric and decoder window stores in the middle and south rows, the four LLR stores against the east edge, and the spine channel between the two columns, where the `clk` trunk climbs from its south pin. The `fe_clk` pin is the mark on the west edge.

## Release 1.1

**Release 1.1 is signed off at commit `ddc6482`.** The whole sign-off run `signoff-9`, made by `make signoff SIGNOFF_ARGS=--record` from a fresh clone into an empty build folder, rebuilt release 1.0 and judged it, then made the ECO on its routed database and judged that. It started at commit `fe01e02` and took `b9875c4`, which changed only the ECO level's configuration, before the ECO level's sign-off began. Release 1.0's level ends in `SIGNOFF PASS marengo_tjd: 30 passed` (not applicable: lock in the clone, frozen, levels, record) with its own checks at `15 passed, 0 failed`, and the ECO's level in `SIGNOFF PASS marengo_tjd_eco1: 31 passed` (not applicable: lock in the clone, levels, record). One of the ECO level's own checks could not write its log. After the fix in `ddc6482` they ran again on the same build: 14 own checks passed, 0 failed. The release bars (`signoff run --release`) on the same build, from the repository with the locked limits and the recorded figures compared, end in `SIGNOFF PASS marengo_tjd: 32 passed` (not applicable: frozen, levels) and `SIGNOFF PASS marengo_tjd_eco1: 33 passed` (not applicable: levels). CI (`bash .ci/run` in a fresh clone with an empty `HOME`) passed 12 of 12 steps at `b9875c4` and again at `5fde1cb`, in 14 minutes. Commit `ddc6482` changed only the sign-off script, which CI does not run, and later commits change only records, documents and a GDS comparison script that the records cite.

The change is `eco/marengo_tjd_eco1.patch`: the RTL of the re-estimator, the reference model, the bench cases and a new bench run, the model tests and the specification (*Arithmetic of the detector, decoders and refit*, section Held taps, in the patched copy). The RTL, synthesis script and layout stages of release 1.0 are untouched, so `make signoff` still rebuilds release 1.0's database, sign-off and views exactly, as run `signoff-9` did. The ECO stage (`flow/eco1.tcl`, described in *Functional ECO* in `doc/`) synthesizes the patched copy, copies the changed registers' fan-in cones into release 1.0's routed database, sweeps the dead gates, places the new cells with every other cell locked, repairs only inside the re-estimator, and routes the touched nets again. Its sign-off configuration, `signoff/marengo_tjd_eco1.toml`, includes the same locked limits and holds release 1.0's ports, pins, pin order, outline, clock tree and placement frozen but for the cells it lists with their reasons. Its goals are the refit's figure and the change's bounds on cells and nets. The run record is *Functional ECO of release 1.1* in `runs/`, and the figures are in `runs/signoff.csv` under `marengo_tjd_eco1`.

![Release 1.1](doc/images/eco1_layout.png)

The picture marks the 774 cells that the ECO added (red), the 317 that it removed, at their places in release 1.0 (blue), and the cells that its repair resized or moved (green), over every cell of the layout. The change lies in the re-estimator east of the spine; the counters of confident positions sit near the detector's outputs to the south.

The hand-off views of release 1.1 are committed in `views/eco1/`. The LEF and the `func` constraints equal release 1.0's. The Liberty views differ in their area and timing figures, and the `shift` constraints in the register whose clock pin stands for the mean clock arrival, since the 14 added flops moved the mean. The kit's extra DRC rules, which sign-off leaves out for a block of this size, were run once on the GDS of each release as runs of their own (`make drc-extra`): 0 markers from 862 rules on release 1.0's GDS (run `drc-extra-1`) and on release 1.1's (run `drc-extra-2`, on the trial run's GDS, which holds the same shapes as that of `signoff-9`).

## Release 1.0

**Release 1.0 is signed off at commit `036c771`.** The whole sign-off run `signoff-8`, made by `make signoff SIGNOFF_ARGS=--record` from a clean export of that commit into an empty build folder, ends in `SIGNOFF PASS marengo_tjd: 30 passed` (not applicable: lock and frozen in the export, levels, record), and the project's own checks after it report `15 passed, 0 failed`. The release bars (`signoff run --release`) on the same build, with the locked limits and the recorded figures compared, end in `SIGNOFF PASS marengo_tjd: 32 passed` (not applicable: frozen, levels). The run, with short excerpts of its reports, is in *Whole sign-off runs on the frozen RTL* in `runs/`, and the closure work that led to it in *Closure on the 1.6:1 outline*. The RTL is frozen at commit `d8e1c63` (*RTL freeze* in `runs/`). Run `signoff-9` rebuilt it from a later commit with the same figures. No sign-off item of either release stands on a pending list, so `signoff/pending` does not exist.

The hand-off views of release 1.0 (LEF abstract, Liberty at three corners, constraints of both modes) are committed in `views/`, and sign-off's `rebuilt` check proves them equal to the release build's. The GDS, netlist, DEF and SPEF are products of `make signoff` (`views/README.rst`). The chip team's document is *Marengo-TJD integration notes*, and the supply record is *Marengo-TJD supply electromigration and static drop*, both in `doc/`.

## Targets and results

Release 1.0's figures are from run `signoff-8` (commit `036c771`), which run `signoff-9` repeated exactly, and release 1.1's from run `signoff-9` (commit `ddc6482`), unless a row says otherwise.

| Target | Specification | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Core clock `clk`, setup at the slow corner | 8.55 ns, 0.26 ns uncertainty, 5% OCV, maximum RC | +0.454 ns worst slack, no failing endpoint | +0.454 ns, the same path as release 1.0; the ECO's new paths repaired to the release's slack | sign-off `slack` |
| Front-end clock `fe_clk` | 9.615 ns, 0.29 ns uncertainty | met; the worst slack of all clocks is the `clk` figure above | met, as release 1.0 | sign-off `slack` |
| Hold at the fast corner | 0.05 ns uncertainty, minimum RC | +0.078 ns in `func` and `shift` | +0.079 ns in `func` and `shift` | sign-off `slack` |
| Scan shift mode | 40 ns on both clocks | setup +12.817 ns, hold +0.078 ns | setup +12.816 ns, hold +0.079 ns | sign-off `slack` |
| Port budgets from the mean clock arrival | as the limits give them | met | met | sign-off `slack`, `clocks`, `sdc` |
| Job cycles, four iterations, 8 units | at most 21,500 by the plan (24,000 allowed) | 21,433 | 21,433 | bench run `test=workload`, sign-off `bench` and `goals` |
| Refit at the default shift of 8, small samples | release 1.1: squared tap error after the refit at most that of the start taps (ratio at most 1.00) | 10.262 | 1.000 | bench run `test=refit_shift8` (`FIGURE refit_error_ratio`), sign-off `goals` |
| Refit from the rule's shift to 12, six sample levels, four seeds | release 1.1: ratio at most 1.00, and below 1 at the rule's shift | up to 12.59; 0.25 to 0.47 at the rule's shift | at most 1.00; 0.23 to 0.36 at the rule's shift | reference model, *Marengo-TJD integration notes*, section Metric shift |
| Cells | planned about 77,700 at 8 ACS units (32,000 in the statement of work, corrected per unit in *Marengo-TJD plan*, section Size); the limits plan 64,000 and allow 1.5 times | 77,741 after synthesis (74,423 without buffers and ties), 92,111 placed | 77,842 after synthesis of the patched copy, 92,568 placed | sign-off `size`, `placement`; *Cells by function in the branch-metric unit and decoders* |
| The ECO's footprint | release 1.1: ports, pins, outline, clock tree and placement of release 1.0 kept but for the listed cells; at most 900 cells added, 330 removed, 80 resized, 40 moved, 2,000 nets rerouted | | 774 cells added, 317 removed, 35 resized, 19 moved, 1,919 nets rerouted; frozen comparison passes with 336 placement and 14 clock-tree exceptions | sign-off `frozen` and `goals` |
| Outline | die 1.6:1, core at 52% starting utilization; die area at most 4,390,000 um2 | die 2,637.12 x 1,648.08 um (1.6001:1, 4,346,185 um2), core 2,596.80 x 1,602.72 um; 55.0% final utilization | the same outline; 55.1% final utilization | `make check-floorplan`; sign-off `placement`, `goals` |
| Global-route overflow, detailed-route violations | none in detailed routing | 2 tracks over the reserve at one street mouth, 0 violations | 0 violations after the ECO's incremental route | route stage, ECO stage; sign-off `routing` |
| Tie-off | no repeater on a constant net | 2,078 tie cells for 10,482 tied pins, at most 8 and 5.04 on average, 0 repeaters; worst slew on a tied pin 0.014 ns | 2,079 tie cells for 10,496 tied pins, at most 8 and 5.05 on average, 0 repeaters; worst slew 0.014 ns | `make tie-report`, `make tie-slew` |
| Clock insertion and skew, every sink | at most 3.0 ns and 0.6 ns per domain | `clk` 1.616 ns and 0.231 ns, `fe_clk` 0.869 ns and 0.038 ns at the slow corner | `clk` 1.616 ns and 0.230 ns (10,295 sinks), `fe_clk` 0.869 ns and 0.038 ns | `make check-clocks` |
| Root and trunk clock nets | Metal4 or Metal5 at twice the minimum width | 393 nets, 104,482 um, pass | 393 nets, 104,481 um, pass | `make check-trunks` |
| Static IR drop | at most 1.6% at the workload's power, 2.0% at 1.25 times | 0.493% on VDD, 0.485% on VSS; 0.616% and 0.606% at 1.25 times | 0.494% on VDD, 0.486% on VSS; 0.617% and 0.607% at 1.25 times | sign-off `ir`; `make grid-report` |
| Electromigration on every supply wire and via | under 0.42 of the LEF DC limit | 0 over; the most loaded at 0.754 of that bound | 0 over; the most loaded at 0.756 of that bound | `make grid-report`; *Marengo-TJD supply electromigration and static drop* |
| Power at the workload, every SRAM active | reported | 181.4 mW at the typical corner (SRAMs 79.40 mW) | 181.7 mW (SRAMs 79.41 mW) | sign-off `power` |
| DRC, LVS, antennas | clean | 0 markers in the kit's main rules, LVS clean, no antenna violation; 0 markers in the extra rules (run `drc-extra-1`) | 0 markers in the kit's main rules, LVS clean, no antenna violation; 0 markers in the extra rules (run `drc-extra-2`) | sign-off `drc`, `lvs`, `antenna`; `make drc-extra` |
| Equivalence | routed netlist equal to the RTL | proved, with scan_en at 0 | proved against the patched RTL and the new synthesized netlist, with scan_en at 0 | sign-off `equiv`, `rtl`; `make equivalence-final` |
| Memory BIST and scan on the final netlist | pass | bench runs `mbist` and `mbist_during_job` pass on the routed netlist; all ten chains shift at zero delay and at both corners | the same runs pass on the ECO's netlist; all ten chains shift; the 14 new flops are on no chain | sign-off `gatesim`; `make scan-shift-sim` |
| Reset in scan shift | `rst_n` clears every reset flop in `test_mode` within the shift constraints' 20 ns, and leaves shift unchanged held high | 1,008 reset flops cleared within 4.537 ns (slow) and 1.889 ns (fast), released without the synchronizer; 25,820 shifted bits unchanged; fails on a copy with the bypass select tied | 1,008 reset flops cleared within 4.538 ns (slow) and 1.889 ns (fast); 25,820 shifted bits unchanged | `make reset-shift-sim` |
| Outputs known after reset | no control output unknown | 0 unknowns in 412 cycles on the routed netlist | 0 unknowns in 412 cycles | `make reset-xcheck-netlist` |
| Hand-off views | committed views equal to the build | 6 of 6 | 6 of 6 (`views/eco1/`) | sign-off `rebuilt` |
| Planted faults | each caught | 5 of 5 (bus stage, trunk width, tap, scan chain, outline) | 1 of 1 (the hold removed) | sign-off `faults` |
| Coverage | 90% of lines and branches | 99.8% and 99.2% | 99.8% and 99.2% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 85% | 93.3% and 85%, the same five survivors | sign-off `mutants` |

## Closed and open

Closed for both releases:

- the specification (*Marengo-TJD plan*, *Marengo-TJD interface*, *Arithmetic of the detector, decoders and refit*, *Marengo-TJD units and their interfaces*), the design review table with every finding's test and result, and the integration notes in `doc/`,
- the bit-exact reference model and its tests (`model/`, `tests/model/`),
- the full RTL (`rtl/`), frozen at `d8e1c63`, and the self-checking testbench (`tb/`), whose runs pass on the RTL and on the synthesized and routed netlists,
- the constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS and the hand-off views (`flow/`, `make views`),
- the release runs, the release bars and the project's own checks above, the supply electromigration record and the committed views.

Closed for release 1.1:

- the change's specification in the patched copy, reviewed from the requirements and the changed specification before its RTL was written (*Marengo-TJD design review*, items E1 to E6), and the model's candidate and shift tables (*Functional ECO of release 1.1*),
- the patch (`eco/marengo_tjd_eco1.patch`) with its RTL, model, cases, bench run and figure, and the integration notes' shift rule as it stands after the change,
- the ECO stage (`flow/eco1.tcl`, `scripts/eco_patch.py`) and the level's sign-off configuration with its frozen comparison and goals,
- the kit's extra DRC rules on the GDS of each release, as runs of their own.

Open, unchecked or weak, as the run records say, for both releases:

- the kit's density rules were not run, and no metal fill is inserted,
- the SRAMs are the kit's and are black boxes to DRC and LVS, and the extra DRC rules did not look inside them,
- some compare points of sign-off's `rtl` check rest on 20,000 random cycles, not a proof: 190 of 34,944 in release 1.0, and 626 of 34,986 in release 1.1 in run `signoff-9` and 193 in its release bars,
- five mutants survive in release 1.0; each is explained in *Marengo-TJD verification*,
- no scan pattern generation or fault simulation has been run,
- hold at the fast corner has 78 to 79 ps of slack against 50 ps of uncertainty,
- the route stage lets detailed routing start with up to two tracks of global overflow over the reserve, which the router leaves where the halo band under the burst buffers meets the street; the detailed router must then end clean, and did,
- a tie cell stands up to 140 um from a reset pin of the front-end bus's first stage, outside the corridor region that holds those registers,
- minimum and maximum RC come from the nominal extraction's capacitance times 0.88 and 1.12, and the static drop and the supply current take ideal supplies at the five taps of each rail,
- the electromigration record covers the supply nets alone, at DC, without the inside of the SRAMs or the chip's TopMetal2,
- the layout holds no spare cells, so any later change, however small, needs every layer; *Functional ECO of release 1.1* says what a metal-only version of this change would have needed.

Open, unchecked or weak in release 1.1 alone:

- the 14 flops that the ECO added are plain flops on no scan chain,
- the held flags are visible at no port. The bench measures the refitted taps at the burst buffers' write port through the project's own model of the 512x64 SRAM, which stands in for the kit's model in the level's sign-off, and the unit bench does not compare the model's trace of the flags,
- a shift below the rule's still clamps the metrics, and at the highest sample level of the table shifts 0 to 3 leave the taps up to 1.46 times worse than supplied (release 1.0: up to 3.27); no target covers it,
- the decoded bits' error rate against the shift was not measured, only the taps' error,
- the goal on rerouted nets was set at first from the stage's own count and raised after the trial run, when sign-off counted the neighbours that the router rerouted as well (*Functional ECO of release 1.1*).

## Building

The project needs the sign-off command `signoff` and the synthesis, layout, simulation and equivalence tools that *Tools* in `tools/` names with their versions, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: model tests, `signoff run --only lock,design,bench,mutants`, the four-state reset check, the flow through global placement, the floorplan check, early sign-off and equivalence; for the ECO level its patched copy, synthesis, model tests, front end and early sign-off |
| `make place` | synthesis, floorplan with the power grid, scan swap and global placement |
| `make signoff` | both levels: release 1.0 to GDS and its hand-off views, the functional ECO of release 1.1 on release 1.0's routed database and its views, and on each level the sign-off command and then the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make eco1`, `make eco1-views` | the functional ECO of release 1.1 alone, from release 1.0's build, and its hand-off views |
| `make eco1-frozen`, `make eco1-picture`, `make eco1-views-commit` | the ECO level's frozen exceptions, its layout picture and its committed views, after a change of the ECO |
| `make drc-extra DRC_GDS=... DRC_DEF=... DRC_OUT=...` | the kit's extra DRC rules on one level's GDS, in a folder of their own |
| `make views-commit` | copies release 1.0's built LEF, Liberty and constraints into `views/` |
| `make integration-tables RUN=NAME` | the generated tables of the integration notes, from one run's build |
| `make grid-em-record GRID_RUN=NAME` | the tables and pictures of the electromigration record |
| `make cell-breakdown SIZE_RUN=NAME` | cells per unit and by function, from the synthesized netlist |
| `make -C tb` | the testbench's runs in the simulator |

CI runs `bash .ci/run`, which installs its packages and calls `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model, stimulus generator and traces |
| `tests/` | model tests, unit testbenches, generated cases, bad inputs of the checks and the planted faults |
| `constraints/` | SDC by mode, and the views' SDC |
| `flow/` | layout stages in Tcl |
| `tools/` | what names the tools: synthesis script, make include, hooks |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration and the specification's limits |
| `views/` | the committed hand-off views, those of release 1.1 in `views/eco1/` |
| `eco/` | the change of release 1.1, as a patch of the checkout |
| `runs/` | run table and records |
| `doc/` | specification and notes |
