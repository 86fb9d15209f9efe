# Marengo-TJD

Marengo-TJD is a turbo joint detector for two VAMOS paired users on one GSM timeslot, for a base-station transceiver that shares one instance among its 12 carriers. A job is the eight bursts over which one TCH/FS speech frame of each user is interleaved. The block runs up to four iterations of a 16-state joint max-log-MAP detector, two max-log-MAP decoders and a channel refit, and returns for each user the 185 decoded class I bits and the 78 class II bits, from which the host rebuilds the 260 speech bits, with a quality figure. It is one flat block in IHP SG13G2 at 117 MHz, with 12 SRAMs, and a 128-bit front-end bus that crosses it on its own clock.

Release 1.3 adds one result bit: bit 30 of each user's quality beat says whether the channel refit held that user's start taps in any refit pass of the job. It is made in metal alone on release 1.2's routed layout, from 20 of its spare cells, so its base layers are release 1.2's. Release 1.2 is release 1.1's function with the clocks of its register banks gated, laid out anew on release 1.1's outline and pins, with spare cells for later metal-only changes. It draws 137.2 mW at the workload against 181.7 mW. Release 1.1 changed the channel refit of release 1.0, so that a metric shift larger than the samples call for, the reset default of 8 among them, no longer makes the taps worse.

![Layout](doc/images/gating_layout.png)

The picture shows the routed design of run `signoff-10` (commits `8984544` and `e161440`), whose base layers release 1.3 keeps: the 61 bank clock gates and the 12 SRAM gates in red, the flops of gated banks in green and the 693 spare cells in blue, around the burst buffers in the north row, the forward-metric and decoder window stores in the middle and south rows and the four LLR stores against the east edge. The spares that release 1.3 uses and their new wires are in `doc/images/eco2_layout.png`.

## Release 1.3

**Release 1.3 is signed off at commit `4b42220`.** Run `signoff-12` was a clone of commit `d722f15` with an empty build folder, placed where the locked limits are compared. `make signoff SIGNOFF_ARGS=--record` built release 1.2's layout from the main sources and signed it off again (`SIGNOFF PASS marengo_tjd: 31 passed`, own checks `18 passed, 0 failed`, every figure as in `signoff-11`). The ECO's level stopped there for want of its patched copy, which `4b42220` mends. The same clone at `4b42220`, with the layout of release 1.3 already built, ran `make signoff SIGNOFF_LEVELS=marengo_tjd_eco2 SIGNOFF_ARGS=--record` (run `signoff-12-eco2`): `SIGNOFF PASS marengo_tjd_eco2: 32 passed` (not applicable: levels, record) and the project's own checks at `22 passed, 0 failed`. Its `--record` wrote the level's rows of `runs/signoff.csv`, committed after it. The release bars, `signoff run --release` in the same clone (run `release-12`), ended in `SIGNOFF PASS marengo_tjd_eco2: 33 passed` (not applicable: levels), with the recorded figures compared. Commits after `4b42220` change records and documents alone.

- The change: bit 30 of each user's quality beat is 1 when the refit held that user's start taps in at least one refit pass of the job (*Marengo-TJD interface*, section Result packet, in the patched copy). It was reviewed before its RTL and gate-level patch (*Marengo-TJD design review*, items T1 to T10).
- The main sources stay release 1.2. The change's specification, RTL, model, bench, unit benches and cases are `eco/marengo_tjd_eco2.patch`, applied to a copy of the checkout by `make eco2-src`. The patched bench adds the run `taps_held` and checks the bit in every result of every run against the model.
- The ECO is mapped by hand onto 20 spare cells of release 1.2 (`flow/eco2_patch.tcl`): four flops, which take the synchronized reset and keep `clk`, and 16 gates and buffers. The changed nets are routed on Metal2 and Metal3 while every other net's wiring is held as it was, and spliced into release 1.2's DEF (*Functional ECO*, section Metal-only ECO of release 1.3, in `doc/`).
- No cell was added, removed, resized or moved, 56 nets were rerouted against a bound of 66, and the GDS differs from release 1.2's on Metal1, Via1, Metal2, Via2 and Metal3 alone, every base layer, cell and place equal.
- The record, with the spare cells used, the nets, the masks, the new paths' timing and the layout picture of the change, is *Metal-only ECO of release 1.3* in `runs/`. Release 1.3's views are in `views/eco2/`.

## Release 1.2

**Release 1.2 is signed off at commit `f5a04a1`.** Run `signoff-11` was a clone of that commit with an empty build folder, placed where the locked limits are compared, and `make signoff SIGNOFF_ARGS=--record` built synthesis, the layout and its views and ended in `SIGNOFF PASS marengo_tjd: 31 passed` (not applicable: frozen, levels, record), with the project's own checks at `18 passed, 0 failed` (the sign-off verdict and 17 checks of the project). Its figures equal those of run `signoff-10`, and its `--record` left `runs/signoff.csv` unchanged. The release bars, `signoff run --release` in the same clone with the locked limits compared (run `release-11`), ended in `SIGNOFF PASS marengo_tjd: 32 passed` (not applicable: frozen, levels), the 6 planted faults caught among them. Run `signoff-10` had made the release layout first, from commit `8984544`, whose views were committed as `e161440`; later commits up to `f5a04a1` changed a planted case of the own checks, a unit bench case, report scripts and records. Commits after `f5a04a1` change records and documents of release 1.2 and add release 1.3's patch, ECO flow, checks and views, and its run `signoff-12` rebuilt release 1.2 with the same figures.

- The gating plan comes from a survey of release 1.1's RTL, in which every flop's enable was extracted and counted in the workload run, and it was reviewed before the RTL (*Marengo-TJD plan*, section Clock gating; *Marengo-TJD design review*, items G1 to G14).
- The RTL has 61 bank gates and the 12 SRAM gates, each through `tjd_clock_gate` with `scan_en` on its test enable. The enable multiplexers that the gates replace are gone: 69,188 cells after synthesis against 77,854.
- Its function is release 1.1's: the locked testbench passes every run, and `make lockstep` runs release 1.2's RTL beside release 1.1's with the same inputs and compares every port and SRAM pin in every cycle of every run, 33 runs with 0 differences.
- The die, core, pins, taps and grid are release 1.1's, and `make check-lef` finds the built LEF's outline, 388 pins and their layers and shapes equal to those of `views/eco1/marengo_tjd.lef`.
- The power goal of at most 160 mW stands in `signoff/marengo_tjd.toml`, and runs `signoff-10` and `signoff-11` read 137.17 mW. The measured saving by component, unit and bank, beside the plan's estimate, is in *Power recovery of release 1.2* in `runs/`.

The hand-off views of release 1.2 are in `views/`, and sign-off's `rebuilt` check holds them equal to the build. The integration notes, the supply record and their generated tables come from run `signoff-10`.

## Releases 1.1 and 1.0

**Release 1.1 is signed off at commit `ddc6482`** (run `signoff-9`: `SIGNOFF PASS marengo_tjd_eco1: 31 passed`, release bars 33 passed), made as a functional ECO on release 1.0's routed database. **Release 1.0 is signed off at commit `036c771`** (run `signoff-8`: `SIGNOFF PASS marengo_tjd: 30 passed`, release bars 32 passed). Release 1.1's change is folded into the main sources since commit `4f3101d`, and the ECO's stage, patch and configuration stand at `ddc6482`. Each release rebuilds from its own commit: `git checkout ddc6482 && make signoff` rebuilds release 1.0 and then release 1.1's ECO and judges both, and `git checkout 036c771 && make signoff` rebuilds release 1.0 alone. The README of each of those commits gives its figures in full. Release 1.1's views are kept in `views/eco1/`, and release 1.0's views are those of `036c771`.

## Targets and results

Release 1.3's figures are from run `signoff-12-eco2` and its own checks, release 1.2's from run `signoff-11`, which runs `signoff-10` and `signoff-12` equal, unless a row says otherwise. Release 1.1's figures are in the README of `ddc6482`.

| Target | Specification | Release 1.2 | Release 1.3 | Source |
|---|---|---|---|---|
| Power at the workload, typical corner | at most 160 mW, with the locked SRAM figures | 137.17 mW (registers 27.48, clock 13.90, other logic 17.05, SRAMs 78.73) | 137.17 mW, the same split | sign-off `power`, `goals` |
| Core clock `clk`, setup at the slow corner | 8.55 ns, 0.26 ns uncertainty, 5% OCV, maximum RC | +0.454 ns worst slack | +0.454 ns; the new path into `m_axis_tdata[30]` +1.058 ns in the flow's nominal timing | sign-off `slack`; ECO stage's report |
| Front-end clock `fe_clk` | 9.615 ns, 0.29 ns uncertainty | met | met | sign-off `slack` |
| Hold at the fast corner | 0.05 ns uncertainty, minimum RC | +0.053 ns in `func` and `shift` | +0.053 ns in `func` and `shift`; paths into and out of the used spare flops at least +0.223 ns | sign-off `slack`; ECO stage's report |
| Clock-gating checks | every gate's enable, setup and hold at both corners | 73 gates; worst setup +2.709 ns (slow), worst hold +0.352 ns (fast) | met (the gates are release 1.2's) | sign-off `slack`; `make gate-enable-report` (release 1.2) |
| Scan shift mode | 40 ns on both clocks | setup +10.832 ns, hold +0.053 ns | setup +10.831 ns, hold +0.053 ns | sign-off `slack` |
| Port budgets from the mean clock arrival | as the limits give them | met | met | sign-off `slack`, `clocks`, `sdc` |
| Job cycles, four iterations, 8 units | at most 21,500 by the plan (24,000 allowed) | 21,433 | 21,433 | bench run `test=workload`, sign-off `bench` and `goals` |
| Refit at the default shift of 8, small samples | ratio at most 1.00 | 1.000 | 1.000 | bench run `test=refit_shift8` |
| Taps held bits | bit 30 of each quality beat equal to the model's in every result | always 0 | every result of 12 runs equal; run `taps_held` receives 6 set and 6 clear for user 0, 5 and 7 for user 1 | patched bench, sign-off `bench` |
| Function against the previous release | every port and SRAM pin equal in every cycle | 33 runs against release 1.1, 0 differences | 36 runs against release 1.2 (12 bench runs from zero and two random starts), 0 differences outside bit 30 of the quality beats; that bit differed in 69 of 168 quality beats of user 0 and 66 of 165 of user 1 | `make lockstep`, `make lockstep-eco2` |
| Metal-only change | no cell added, removed, resized or moved; base layers, placement, pins, outline and clock tree of release 1.2; at most 66 nets rerouted | | 0, 0, 0, 0; all equal; Via3 to TopMetal2 unchanged; 56 nets rerouted; 20 spares used, 673 left | sign-off `frozen`, `goals` |
| Masks changed | fewest that the routes allow; never Metal5, TopVia1, TopMetal1 | | Metal1, Via1, Metal2, Via2, Metal3; every base layer, cell and instance equal to release 1.2's | `make eco2-gds-layers` |
| Cells | the limits plan 64,000 and allow 1.5 times | 69,176 after synthesis, 86,596 placed, 73 clock gates, 693 spare cells | release 1.2's 86,596 placed cells; the patched RTL synthesizes to 69,267 | sign-off `size`, `placement` |
| Outline, pins and pin layers | those of release 1.1 | the same die, core, pins and layers; 54.4% final utilization | those of release 1.2 | `make check-lef`; sign-off `placement`, `goals`, `frozen` |
| Global-route overflow, detailed-route violations | none in detailed routing | 1 track of global overflow, 0 violations | 0 violations on the routed nets; routing clean in sign-off | route stage; ECO splice; sign-off `routing` |
| Clock insertion and skew, every sink | at most 3.0 ns and 0.6 ns per domain | `clk` 2.445 ns and 0.463 ns (10,434 sinks), `fe_clk` 0.956 ns and 0.075 ns at the slow corner | the same | `make check-clocks` |
| Root and trunk clock nets | Metal4 or Metal5 at twice the minimum width | 825 nets, 206,964 um, pass | the same | `make check-trunks` |
| Static IR drop | at most 1.6% at the workload's power, 2.0% at 1.25 times | 0.380% on VDD, 0.373% on VSS; 0.475% and 0.466% at 1.25 times | 0.380% on VDD, 0.373% on VSS | sign-off `ir`; `make grid-report` |
| Electromigration on every supply wire and via | under 0.42 of the LEF DC limit | 0 over; the most loaded at 0.587 of that bound | 0 over; the most loaded at 0.587 of that bound | `make grid-report`; *Marengo-TJD supply electromigration and static drop* |
| DRC, LVS, antennas | clean | 0 markers in the kit's main rules, LVS clean, no antenna violation; 0 markers in the extra rules on run `signoff-10`'s GDS (run `drc-extra-3`) and on the rebuilt GDS (run `drc-extra-4`) | 0 markers in the kit's main rules, LVS clean, no antenna violation; 0 markers in the extra rules (run `drc-extra-5`) | sign-off `drc`, `lvs`, `antenna`; `make drc-extra` |
| Equivalence | routed netlist equal to the RTL | proved, with scan_en at 0; 205 of 34,989 compare points on random cycles | the ECO's netlist proved equal to the patched RTL's synthesis; 199 of 34,998 compare points of the RTL check on random cycles | sign-off `equiv`, `rtl`; `make equivalence-final` |
| Memory BIST and scan on the final netlist | pass | bench runs pass on the synthesized and final netlists; all ten chains, every register on a chain, shift at zero delay and at both corners | the same chains shift; the 4 used spare flops are on no chain | sign-off `gatesim`; `make scan-shift-sim` |
| Reset in scan shift | `rst_n` clears every reset flop in `test_mode` within 20 ns | 1,008 reset flops cleared | 1,012 reset flops cleared, the 4 used spare flops judged without the load | `make reset-shift-sim` |
| Hand-off views | committed views equal to the build | 6 of 6 (`views/`) | 6 of 6 (`views/eco2/`) | sign-off `rebuilt` |
| Planted faults | each caught | 6 of 6 | 1 of 1 at this level (engine bits kept across results) | sign-off `faults` |
| Coverage | 90% of lines and branches | 99.8% and 99.2% | 99.8% and 99.2% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 85% | 93.3% and 85%, the same five survivors | sign-off `mutants` |

## Closed and open

Closed for every release:

- the specification (*Marengo-TJD plan*, *Marengo-TJD interface*, *Arithmetic of the detector, decoders and refit*, *Marengo-TJD units and their interfaces*), the design review table with every finding's test, and the integration notes in `doc/`,
- the bit-exact reference model and its tests (`model/`, `tests/model/`), the self-checking testbench (`tb/`) and the unit benches,
- the constraints for `func` and `shift` (`constraints/`), the flow from synthesis to GDS and the hand-off views.

Closed for release 1.2:

- the clock-gating survey, plan and review, the gated RTL, the lockstep check against release 1.1, the fixed outline with its LEF comparison, the spare cells, the release runs `signoff-10` and `signoff-11` with their own checks, the supply record and the views.

Closed for release 1.1, at `ddc6482`: the refit change with its specification and review (items E1 to E6), the ECO stage and level, the extra DRC rules on its GDS.

Closed for release 1.3: the taps held bits with their specification, review (items T1 to T10), RTL, model, bench run and unit-bench checks in the patch; the gate-level patch on 20 spare cells; the metal-only routing that holds every other net's wiring; the per-layer GDS comparison; the lockstep against release 1.2; the level's sign-off, views and own checks; the kit's extra DRC rules on release 1.2's and release 1.3's GDS.

Open, unchecked or weak in release 1.3:

- the four used spare flops are on no scan chain, since metal alone cannot make a plain flop a scan flop, so they and the 16 gates around them are not testable by scan; the reset check in shift judges them without the load by shift,
- the taps held bit is one bit per user and job, so the top-level bench cannot tell a hold in the wrong burst from the right one; the branch-metric unit's bench compares the holds burst by burst,
- the gate-level patch is mapped by hand onto nets found by simulation, and rests on the equivalence checks for its function,
- the scratch routing session leaves 3,179 violations among the held nets, from their conversion to special wiring, which were not examined one by one; their shapes leave the session unchanged, and sign-off's `drc` and `routing` judge the spliced layout,
- from random starts the lockstep compares idle SRAM data pins only while either copy enables the macro, as release 1.2's check does,
- the 21 released tie cells stay in place with nothing to drive, and 673 spare cells remain,
- release 1.2's timing items below hold unchanged: hold at the fast corner has 53 ps of slack against 50 ps of uncertainty.

Open, unchecked or weak in release 1.2:

- hold at the fast corner has 53 ps of slack against 50 ps of uncertainty, and the `clk` skew of 0.463 ns leaves 0.137 ns to the limit,
- the tree builder's own balancing is off, and the trees are evened out afterwards, so the skew rests on that step,
- the lockstep and the bench hold `scan_en` and `test_mode` at 0, so capture with closed gates in test mode was not simulated, and `scan_en`'s path to the gates' test enables is timed in neither mode, since it is constant in each,
- a two-state simulation that starts the reset synchronizer low gives no reset edge, so a register behind a closed gate keeps a random start value; the lockstep starts the synchronizers high, and four-state simulation and the silicon act on the level,
- the equivalence check of release 1.2 treats the spare cells as unread logic,
- the plan counted about 250 trunk nets before layout; the layout has 825,
- one mutant that the locked testbench cannot reach is caught only by a unit bench.

Open, unchecked or weak in every release, as the run records say:

- the kit's density rules were not run, and no metal fill is inserted,
- the SRAMs are the kit's and are black boxes to DRC and LVS,
- some compare points of sign-off's `rtl` check rest on 20,000 random cycles, not a proof (205 of 34,989 in run `signoff-11` of release 1.2),
- no scan pattern generation or fault simulation has been run,
- minimum and maximum RC come from the nominal extraction's capacitance times 0.88 and 1.12, and the static drop and the supply current take ideal supplies at the five taps of each rail,
- the electromigration record covers the supply nets alone, at DC, without the inside of the SRAMs or the chip's TopMetal2,
- a shift below the rule's still clamps the metrics, and at the highest sample level shifts 0 to 3 leave the taps up to 1.46 times worse than supplied; the decoded bits' error rate against the shift was not measured.

## Building

The project needs the sign-off command `signoff` and the synthesis, layout, simulation and equivalence tools that *Tools* in `tools/` names with their versions, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: model tests, `signoff run --only lock,design,bench,mutants`, the lockstep runs of release 1.2 against release 1.1 and of release 1.3 against release 1.2 with their planted faults, the four-state reset check, the flow through global placement, the floorplan check, the LEF check's planted case, early sign-off and equivalence |
| `make place` | synthesis, floorplan with the power grid, scan swap and global placement |
| `make views` | the layout to GDS and its hand-off views |
| `make signoff` | for release 1.2 and then release 1.3 (`SIGNOFF_LEVELS` picks either), the layout and its views, then the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make eco2-src`, `make eco2-synth`, `make eco2`, `make eco2-views` | release 1.3: the patched copy in `build/eco2/src`, its synthesis, the metal-only ECO on release 1.2's routed layout and its views |
| `make lockstep-eco2`, `make lockstep-eco2-bad` | release 1.3's RTL beside release 1.2's in every run of its bench, and the run on four planted faults |
| `make eco2-gds-layers`, `make eco2-gds-layers-bad` | release 1.3's GDS against release 1.2's, layer by layer, and the comparison on six planted changes |
| `make eco2-reset-shift-bad`, `make eco2-picture` | the reset check in shift on a copy with a used spare flop's reset tied, and the picture of the used spares and their wires |
| `make lockstep`, `make lockstep-bad` | release 1.2's RTL beside release 1.1's in every bench run, and the run on two planted faults |
| `make check-lef`, `make check-lef-bad` | the built LEF abstract against release 1.1's, and the check on a planted LEF |
| `make gating-survey GATING_SIGNOFF=DIR` | the clock-gating survey of release 1.1's RTL and the plan's bank table, priced with release 1.1's sign-off run in DIR |
| `make gating-duty`, `make gate-enable-report` | each clock gate's load share in the workload run, and each gate's enable slack at both corners |
| `make gating-measured ...`, `make gating-picture RUN=NAME` | the measured power tables of two runs, and the layout picture with gates and spares |
| `make drc-extra DRC_GDS=... DRC_DEF=... DRC_OUT=...` | the kit's extra DRC rules on one GDS, in a folder of their own |
| `make views-commit`, `make eco2-views-commit` | copies the built LEF, Liberty and constraints into `views/`, or release 1.3's into `views/eco2/` |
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
| `views/` | the committed hand-off views of release 1.2, those of release 1.3 in `views/eco2/` and those of release 1.1 in `views/eco1/` |
| `eco/` | the patch of release 1.3: its specification, RTL, model, bench and cases |
| `runs/` | run table and records |
| `doc/` | specification and notes |
