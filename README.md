# Marengo-TJD

Marengo-TJD is a turbo joint detector for two VAMOS paired users on one GSM timeslot, for a base-station transceiver that shares one instance among its 12 carriers. A job is the eight bursts over which one TCH/FS speech frame of each user is interleaved. The block runs up to four iterations of a 16-state joint max-log-MAP detector, two max-log-MAP decoders and a channel refit, and returns for each user the 185 decoded class I bits and the 78 class II bits, from which the host rebuilds the 260 speech bits, with a quality figure. It is one flat block in IHP SG13G2 at 117 MHz, with 12 SRAMs, and a 128-bit front-end bus that crosses it on its own clock.

Release 1.2 is release 1.1's function with the clocks of its register banks gated, laid out anew on release 1.1's outline and pins, with spare cells for later metal-only changes. It draws 137.2 mW at the workload against 181.7 mW. Release 1.1 changed the channel refit of release 1.0, so that a metric shift larger than the samples call for, the reset default of 8 among them, no longer makes the taps worse.

![Layout](doc/images/gating_layout.png)

The picture shows the routed design of run `signoff-10` (commits `8984544` and `e161440`): the 61 bank clock gates and the 12 SRAM gates in red, the flops of gated banks in green and the 693 spare cells in blue, around the burst buffers in the north row, the forward-metric and decoder window stores in the middle and south rows and the four LLR stores against the east edge.

## Release 1.2

**Release 1.2 is signed off at commit `f5a04a1`.** Run `signoff-11` was a clone of that commit with an empty build folder, placed where the locked limits are compared, and `make signoff SIGNOFF_ARGS=--record` built synthesis, the layout and its views and ended in `SIGNOFF PASS marengo_tjd: 31 passed` (not applicable: frozen, levels, record), with the project's own checks at `18 passed, 0 failed` (the sign-off verdict and 17 checks of the project). Its figures equal those of run `signoff-10`, and its `--record` left `runs/signoff.csv` unchanged. The release bars, `signoff run --release` in the same clone with the locked limits compared (run `release-11`), ended in `SIGNOFF PASS marengo_tjd: 32 passed` (not applicable: frozen, levels), the 6 planted faults caught among them. Run `signoff-10` had made the release layout first, from commit `8984544`, whose views were committed as `e161440`; later commits up to `f5a04a1` changed a planted case of the own checks, a unit bench case, report scripts and records. Commits after `f5a04a1` change records and documents alone.

- The gating plan comes from a survey of release 1.1's RTL, in which every flop's enable was extracted and counted in the workload run, and it was reviewed before the RTL (*Marengo-TJD plan*, section Clock gating; *Marengo-TJD design review*, items G1 to G14).
- The RTL has 61 bank gates and the 12 SRAM gates, each through `tjd_clock_gate` with `scan_en` on its test enable. The enable multiplexers that the gates replace are gone: 69,188 cells after synthesis against 77,854.
- Its function is release 1.1's: the locked testbench passes every run, and `make lockstep` runs release 1.2's RTL beside release 1.1's with the same inputs and compares every port and SRAM pin in every cycle of every run, 33 runs with 0 differences.
- The die, core, pins, taps and grid are release 1.1's, and `make check-lef` finds the built LEF's outline, 388 pins and their layers and shapes equal to those of `views/eco1/marengo_tjd.lef`.
- The power goal of at most 160 mW stands in `signoff/marengo_tjd.toml`, and runs `signoff-10` and `signoff-11` read 137.17 mW. The measured saving by component, unit and bank, beside the plan's estimate, is in *Power recovery of release 1.2* in `runs/`.

The hand-off views of release 1.2 are in `views/`, and sign-off's `rebuilt` check holds them equal to the build. The integration notes, the supply record and their generated tables come from run `signoff-10`.

## Releases 1.1 and 1.0

**Release 1.1 is signed off at commit `ddc6482`** (run `signoff-9`: `SIGNOFF PASS marengo_tjd_eco1: 31 passed`, release bars 33 passed), made as a functional ECO on release 1.0's routed database. **Release 1.0 is signed off at commit `036c771`** (run `signoff-8`: `SIGNOFF PASS marengo_tjd: 30 passed`, release bars 32 passed). Release 1.1's change is folded into the main sources since commit `4f3101d`, and the ECO's stage, patch and configuration stand at `ddc6482`. Each release rebuilds from its own commit: `git checkout ddc6482 && make signoff` rebuilds release 1.0 and then release 1.1's ECO and judges both, and `git checkout 036c771 && make signoff` rebuilds release 1.0 alone. The README of each of those commits gives its figures in full. Release 1.1's views are kept in `views/eco1/`, and release 1.0's views are those of `036c771`.

## Targets and results

Release 1.2's figures are from run `signoff-11`, which gave the same figures as run `signoff-10`, and release 1.1's from run `signoff-9`, unless a row says otherwise.

| Target | Specification | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| Power at the workload, typical corner | release 1.2: at most 160 mW, with the locked SRAM figures | 181.73 mW (registers 55.85, clock 21.95, other logic 24.52, SRAMs 79.41) | 137.17 mW (registers 27.48, clock 13.90, other logic 17.05, SRAMs 78.73) | sign-off `power`, `goals` |
| Core clock `clk`, setup at the slow corner | 8.55 ns, 0.26 ns uncertainty, 5% OCV, maximum RC | +0.454 ns worst slack | +0.454 ns | sign-off `slack` |
| Front-end clock `fe_clk` | 9.615 ns, 0.29 ns uncertainty | met | met | sign-off `slack` |
| Hold at the fast corner | 0.05 ns uncertainty, minimum RC | +0.079 ns in `func` and `shift` | +0.053 ns in `func` and `shift` | sign-off `slack` |
| Clock-gating checks | every gate's enable, setup and hold at both corners | the 12 SRAM gates | 73 gates; worst setup +2.709 ns (slow), worst hold +0.352 ns (fast) | sign-off `slack`; `make gate-enable-report` |
| Scan shift mode | 40 ns on both clocks | setup +12.816 ns, hold +0.079 ns | setup +10.832 ns, hold +0.053 ns | sign-off `slack` |
| Port budgets from the mean clock arrival | as the limits give them | met | met | sign-off `slack`, `clocks`, `sdc` |
| Job cycles, four iterations, 8 units | at most 21,500 by the plan (24,000 allowed) | 21,433 | 21,433 | bench run `test=workload`, sign-off `bench` and `goals` |
| Refit at the default shift of 8, small samples | ratio at most 1.00 | 1.000 | 1.000 | bench run `test=refit_shift8`, sign-off `goals` |
| Function against release 1.1 | every port and SRAM pin equal in every cycle | | 33 runs (11 bench runs from zero and two random starts), 0 differences | `make lockstep` |
| Cells | the limits plan 64,000 and allow 1.5 times | 77,842 after synthesis, 92,568 placed | 69,176 after synthesis, 86,596 placed, 73 clock gates, 693 spare cells | sign-off `size`, `placement` |
| Outline, pins and pin layers | release 1.2: those of release 1.1 | die 2,637.12 x 1,648.08 um (4,346,185 um2), 55.1% final utilization | the same die, core, pins and layers; 54.4% final utilization | `make check-lef`; sign-off `placement`, `goals` |
| Global-route overflow, detailed-route violations | none in detailed routing | 0 violations | 1 track of global overflow, 0 violations | route stage; sign-off `routing` |
| Clock insertion and skew, every sink | at most 3.0 ns and 0.6 ns per domain | `clk` 1.616 ns and 0.230 ns, `fe_clk` 0.869 ns and 0.038 ns at the slow corner | `clk` 2.445 ns and 0.463 ns (10,434 sinks), `fe_clk` 0.956 ns and 0.075 ns at the slow corner | `make check-clocks` |
| Root and trunk clock nets | Metal4 or Metal5 at twice the minimum width | 393 nets, 104,481 um, pass | 825 nets, 206,964 um, pass | `make check-trunks` |
| Static IR drop | at most 1.6% at the workload's power, 2.0% at 1.25 times | 0.494% on VDD, 0.486% on VSS | 0.380% on VDD, 0.373% on VSS; 0.475% and 0.466% at 1.25 times | sign-off `ir`; `make grid-report` |
| Electromigration on every supply wire and via | under 0.42 of the LEF DC limit | 0 over; the most loaded at 0.756 of that bound | 0 over; the most loaded at 0.587 of that bound | `make grid-report`; *Marengo-TJD supply electromigration and static drop* |
| DRC, LVS, antennas | clean | 0 markers in the kit's main rules, LVS clean, no antenna violation; 0 markers in the extra rules (run `drc-extra-2`) | 0 markers in the kit's main rules, LVS clean, no antenna violation; 0 markers in the extra rules on run `signoff-10`'s GDS (run `drc-extra-3`); on run `signoff-11`'s GDS (run `drc-extra-4`) the extra rules had not finished when these figures were written | sign-off `drc`, `lvs`, `antenna`; `make drc-extra` |
| Equivalence | routed netlist equal to the RTL | proved, with scan_en at 0 | proved, with scan_en at 0; 205 of 34,989 compare points on random cycles (628 in `signoff-10`) | sign-off `equiv`, `rtl`; `make equivalence-final` |
| Memory BIST and scan on the final netlist | pass | bench runs `mbist` and `mbist_during_job` pass; the 14 new flops on no chain | bench runs pass on the synthesized and final netlists; all ten chains (1,283 or 1,284 flops on `clk`, 128 on `fe_clk`), every register on a chain, shift at zero delay and at both corners | sign-off `gatesim`; `make scan-shift-sim` |
| Reset in scan shift | `rst_n` clears every reset flop in `test_mode` within 20 ns | 1,008 reset flops cleared | 1,008 reset flops cleared | `make reset-shift-sim` |
| Hand-off views | committed views equal to the build | 6 of 6 (`views/eco1/`) | 6 of 6 (`views/`) | sign-off `rebuilt` |
| Planted faults | each caught | 1 of 1 | 6 of 6, every clock gate held open among them | sign-off `faults` |
| Coverage | 90% of lines and branches | 99.8% and 99.2% | 99.8% and 99.2% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 85% | 93.3% and 85%; one new survivor, caught by the job input's unit bench | sign-off `mutants` |

## Closed and open

Closed for every release:

- the specification (*Marengo-TJD plan*, *Marengo-TJD interface*, *Arithmetic of the detector, decoders and refit*, *Marengo-TJD units and their interfaces*), the design review table with every finding's test, and the integration notes in `doc/`,
- the bit-exact reference model and its tests (`model/`, `tests/model/`), the self-checking testbench (`tb/`) and the unit benches,
- the constraints for `func` and `shift` (`constraints/`), the flow from synthesis to GDS and the hand-off views.

Closed for release 1.2:

- the clock-gating survey, plan and review, the gated RTL, the lockstep check against release 1.1, the fixed outline with its LEF comparison, the spare cells, the release runs `signoff-10` and `signoff-11` with their own checks, the supply record and the views.

Closed for release 1.1, at `ddc6482`: the refit change with its specification and review (items E1 to E6), the ECO stage and level, the extra DRC rules on its GDS.

Open, unchecked or weak in release 1.2:

- hold at the fast corner has 53 ps of slack against 50 ps of uncertainty, and the `clk` skew of 0.463 ns leaves 0.137 ns to the limit,
- the tree builder's own balancing is off, and the trees are evened out afterwards, so the skew rests on that step,
- the lockstep and the bench hold `scan_en` and `test_mode` at 0, so capture with closed gates in test mode was not simulated, and `scan_en`'s path to the gates' test enables is timed in neither mode, since it is constant in each,
- a two-state simulation that starts the reset synchronizer low gives no reset edge, so a register behind a closed gate keeps a random start value; the lockstep starts the synchronizers high, and four-state simulation and the silicon act on the level,
- the spare cells have not been used in a trial metal-only change, and the equivalence check treats them as unread logic,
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
| `make ci` | the CI checks: model tests, `signoff run --only lock,design,bench,mutants`, the lockstep run against release 1.1 and its planted faults, the four-state reset check, the flow through global placement, the floorplan check, the LEF check's planted case, early sign-off and equivalence |
| `make place` | synthesis, floorplan with the power grid, scan swap and global placement |
| `make views` | the layout to GDS and its hand-off views |
| `make signoff` | the layout and its views, then the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make lockstep`, `make lockstep-bad` | release 1.2's RTL beside release 1.1's in every bench run, and the run on two planted faults |
| `make check-lef`, `make check-lef-bad` | the built LEF abstract against release 1.1's, and the check on a planted LEF |
| `make gating-survey GATING_SIGNOFF=DIR` | the clock-gating survey of release 1.1's RTL and the plan's bank table, priced with release 1.1's sign-off run in DIR |
| `make gating-duty`, `make gate-enable-report` | each clock gate's load share in the workload run, and each gate's enable slack at both corners |
| `make gating-measured ...`, `make gating-picture RUN=NAME` | the measured power tables of two runs, and the layout picture with gates and spares |
| `make drc-extra DRC_GDS=... DRC_DEF=... DRC_OUT=...` | the kit's extra DRC rules on one GDS, in a folder of their own |
| `make views-commit` | copies the built LEF, Liberty and constraints into `views/` |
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
| `views/` | the committed hand-off views of release 1.2, those of release 1.1 in `views/eco1/` |
| `runs/` | run table and records |
| `doc/` | specification and notes |
