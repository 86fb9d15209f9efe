# Marengo-TJD

Marengo-TJD is a turbo joint detector for two VAMOS paired users on one GSM timeslot, for a base-station transceiver that shares one instance among its 12 carriers. A job is the eight bursts over which one TCH/FS speech frame of each user is interleaved. The block runs up to four iterations of a 16-state joint max-log-MAP detector, two max-log-MAP decoders and a channel refit, and returns for each user the 185 decoded class I bits and the 78 class II bits, from which the host rebuilds the 260 speech bits, with a quality figure whose bit 30 says whether the refit held that user's start taps. It is one flat block in IHP SG13G2 with 12 SRAMs, and a 128-bit front-end bus crosses it on its own clock.

Release 2.0 is the 130 MHz speed grade (`clk` at 7.69 ns): release 1.3's function in the main sources, laid out anew from the RTL on release 1.2's outline, pins, taps and grid, so a chip can take either grade on the same footprint. A four-iteration job of 21,433 cycles takes 164.8 us, against 183.3 us at 117 MHz. **Release 2.0 is signed off at commit `ed31fe0`** (run `signoff-15`, release bars `release-13` at `91dc768`). Later commits change records, documents and report scripts alone.

![Layout](doc/images/layout.png)

The routed layout of release 2.0 (the build of trial `speed-9`, whose DEF equals that of run `signoff-15`): the burst buffers in the north row with their read registers along their pin edges, the forward-metric and decoder window stores in the middle and south rows, and the four LLR stores against the east edge.

## Targets and results

Release 2.0's figures are from run `signoff-15` (sign-off command and the project's own checks on a clean clone of `ed31fe0` with an empty build folder), release 1.3's from run `signoff-12-eco2` at 8.55 ns, unless a row names another source. The account of each release is in its run record in `runs/`, release 2.0's in *Speed grade at 130 MHz*.

| Target | Specification | Release 2.0 (`signoff-15`) | Release 1.3 (`signoff-12-eco2`) | Source |
|---|---|---|---|---|
| Core clock `clk`, setup at the slow corner | 7.69 ns from release 2.0 (8.55 ns before), 0.26 ns uncertainty, 5% OCV, maximum RC | +0.214 ns | +0.454 ns at 8.55 ns | sign-off `slack` |
| Hold at the fast corner, both modes | 0.05 ns uncertainty, minimum RC | +0.051 ns | +0.053 ns | sign-off `slack` |
| Front-end clock `fe_clk`, clock-gating checks, recovery | 9.615 ns; every gate's enable | met | met | sign-off `slack` |
| Scan shift and capture | 40 ns on both clocks; `scan_en` timed in `shift` from release 2.0 | setup +10.997 ns | setup +10.831 ns (`scan_en` held) | sign-off `slack` |
| Port budgets from the mean clock arrival | 3.4 ns outside on the job input, 4.3 ns on the results and the bus | met; ports at +0.443 ns or more | met | sign-off `slack`, `clocks`, `sdc`; *Speed grade at 130 MHz* |
| Job cycles, four iterations, 8 units | at most 21,500 | 21,433 (164.8 us at 7.69 ns) | 21,433 (183.3 us) | bench run `test=workload`, sign-off `bench`, `goals` |
| Power at the workload, typical corner | at most 160 mW, with the locked SRAM figures at 130 MHz | 154.72 mW (SRAMs 87.52, clock 18.13, registers 30.54, other logic 18.53) | 137.17 mW at 117 MHz | sign-off `power`, `goals` |
| Static IR drop | at most 1.6% at the workload's power | 0.433% | 0.380% | sign-off `ir`; `make grid-report` |
| Electromigration on every supply wire and via | under 0.42 of the LEF DC limit | 0 over; 0.663 of the bound at most | 0 over; 0.587 of the bound at most | `make grid-report`; *Marengo-TJD supply electromigration and static drop* |
| Clock insertion and skew, every sink | at most 3.0 ns and 0.6 ns per domain | `clk` 2.114 ns and 0.441 ns (10,454 sinks, SRAM pins included), `fe_clk` 0.905 ns and 0.032 ns, slow corner | `clk` 2.445 ns and 0.463 ns | `make check-clocks`; sign-off `clocks` |
| Root and trunk clock nets | Metal4 or Metal5 at twice the minimum width | 757 nets, 204,908 um, pass | 825 nets, pass | `make check-trunks` |
| Outline, pins, pin layers, taps and grid | release 1.2's | equal: 2637.12 x 1648.08 um, 388 pins | equal | `make check-lef` against `views/release-1.2/`; sign-off `placement`, `grid` |
| Cells and utilization | 64,000 planned, 1.5 times allowed | 70,184 after synthesis, 88,407 placed, 55.2% utilization | 69,267 after synthesis, 54.4% | sign-off `size`, `placement` |
| Spare cells | 1% per unit region, as in release 1.2 | 702 (139 scan flops, 563 gates and buffers), all unused | 693, 673 left | ECO stage's spare report |
| Every register on a scan chain | taps held flops and spare flops included | 10,686 flops on 10 chains, shift passes at zero delay and both corners | 4 used spare flops on no chain | `make scan-shift-sim`, `make reset-shift-sim` |
| Reset in scan shift | `rst_n` clears every reset flop in `test_mode` within 20 ns | 1,028 reset flops cleared | 1,012 | `make reset-shift-sim` |
| Global-route overflow, detailed-route violations | none in detailed routing | 1 track of global-route overflow (the route stage allows 2), 0 violations | 0 violations | route stage; sign-off `routing` |
| DRC, LVS, antennas | clean | 0 markers in the kit's main rules, LVS clean, no antenna violation; extra rules 0 markers (run `drc-extra-7`) | clean | sign-off `drc`, `lvs`, `antenna`; `make drc-extra` |
| Equivalence | routed netlist equal to the RTL | proved; own check EQUIVALENT | proved | sign-off `equiv`, `rtl`; `make equivalence-final` |
| Memory BIST and scan on the final netlist | pass | every bench run on the final netlist passes | pass | sign-off `gatesim` |
| Function against release 1.3 | every port and SRAM pin in every cycle | 36 runs, 0 differences | not applicable | `make lockstep` |
| Hand-off views | committed views equal to the build | 6 of 6 | 6 of 6 | sign-off `rebuilt` |
| Planted faults | each caught | 6 of 6 | 1 of 1 | sign-off `faults` |
| Coverage | 90% of lines and branches | 99.8% and 99.2% | 99.8% and 99.2% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 85% | 93.3% and 85% | sign-off `mutants` |

## Releases

| Release | Commit | Level | Sign-off run | What changed |
|---|---|---|---|---|
| 2.0 | `ed31fe0` | `marengo_tjd_130` | `signoff-15`, release bars `release-13` | 130 MHz grade: release 1.3's function folded into the main sources, read registers at the burst buffers' pins and clocked after their SRAMs, the branch-metric lane select copied per lane, spare flops on the chains, `scan_en` timed in `shift`; new layout on release 1.2's outline and pins |
| 1.3 | `4b42220` | `marengo_tjd_eco2` | `signoff-12-eco2`, release bars `release-12` | taps held bit in each quality beat, as a metal-only ECO on release 1.2 from 20 spare cells |
| 1.2 | `f5a04a1` | `marengo_tjd` | `signoff-11` (figures equal in `signoff-10` and `signoff-12`), release bars `release-11` | register banks clock-gated, new layout on release 1.1's outline with spare cells, 137.17 mW against 181.73 mW |
| 1.1 | `ddc6482` | `marengo_tjd_eco1` | `signoff-9-eco1` (release 1.0 rebuilt in `signoff-9`), release bars on its build | the refit holds a user's start taps, as a functional ECO on release 1.0's routed database |
| 1.0 | `036c771` | `marengo_tjd` | `signoff-8`, release bars on its build | first release at 117 MHz on the 1.6:1 outline |

Release 2.0 rebuilds and signs off with `make signoff` on this commit. Releases 1.0 to 1.3 rebuild from their own commits with `git checkout COMMIT && make signoff`: at `ddc6482` that rebuilds release 1.0 and then release 1.1's ECO and judges both, and at `4b42220` release 1.2 and then release 1.3 (`SIGNOFF_LEVELS` picks either). Their 117 MHz limits and levels stand at those commits. Each release's account as signed off ends its run record in `runs/`: *Whole sign-off runs on the frozen RTL*, *Functional ECO of release 1.1*, *Power recovery of release 1.2* and *Metal-only ECO of release 1.3*, each in its section Release 1.x as signed off, and *Speed grade at 130 MHz* for release 2.0.

## Closed and open

Closed:

- release 2.0 at level `marengo_tjd_130`: `SIGNOFF PASS marengo_tjd_130: 31 passed` with the project's own checks at `19 passed, 0 failed`, and the release bars `SIGNOFF PASS marengo_tjd_130: 32 passed` with the locked limits and the recorded figures compared,
- the specification (*Marengo-TJD plan*, *Marengo-TJD interface*, *Arithmetic of the detector, decoders and refit*, *Marengo-TJD units and their interfaces*), the design review with every finding's test (items S1 to S12 for the grade), and the integration notes in `doc/`,
- the bit-exact reference model and its tests (`model/`, `tests/model/`), the self-checking testbench (`tb/`) and the unit benches,
- the constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS with its hand-off views stage,
- releases 1.0 to 1.3, each signed off at its commit.
- CI (`.ci/run`) in a fresh clone of `1359d91` with an empty `HOME`: 11 passed, 0 failed.

Open:

- `A_BIST_EN` of the SRAMs has no timing arc in the kit's views, so no mode times it (design review item S11); the memory test changes it only with both memory enables low,
- the read registers' offset step inserted no buffer in release 2.0, since the evening out left every 512-word SRAM's clock 0.20 to 0.38 ns before its read registers; the offset rests on that step's result, and the flow's step is a floor that was seen to act only in trials,
- the LLR stores' read registers are placed freely; their reads stand at +0.298 ns or more, and no distance check holds them near the pins,
- the taps held bit is one bit per user and job, so the top-level bench cannot tell a hold in the wrong burst from the right one; the branch-metric unit's bench compares the holds burst by burst,
- from random starts the lockstep compares idle SRAM data pins only while either copy enables the macro,
- capture in test mode is timed in `shift` from release 2.0, but not simulated, and no scan pattern generation or fault simulation has been run,
- a two-state simulation that starts the reset synchronizer low gives no reset edge, so a register behind a closed gate keeps a random start value; the lockstep starts the synchronizers high, and four-state simulation and the silicon act on the level,
- the tree builder's own balancing is off, and the trees are evened out afterwards, so the skew rests on that step,
- the plan counted about 250 trunk nets before layout, and release 2.0's layout has 757,
- the equivalence check treats the spare cells as unread logic,
- one mutant that the locked testbench cannot reach is caught only by a unit bench,
- the kit's density rules were not run, and no metal fill is inserted,
- the SRAMs are the kit's and are black boxes to DRC and LVS,
- some compare points of sign-off's `rtl` check rest on random cycles, not a proof,
- minimum and maximum RC come from the nominal extraction's capacitance times 0.88 and 1.12, and the static drop and the supply current take ideal supplies at the five taps of each rail,
- the electromigration record covers the supply nets alone, at DC, without the inside of the SRAMs or the chip's TopMetal2,
- a shift below the rule's still clamps the metrics, and at the highest sample level shifts 0 to 3 leave the taps up to 1.46 times worse than supplied; the decoded bits' error rate against the shift was not measured.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the CI checks (`scripts/ci.sh`): model tests, `signoff run --only lock,design,bench,mutants`, the lockstep against release 1.3 and its planted faults, the four-state reset check, the flow through global placement, the floorplan check, the LEF check's planted case, early sign-off and equivalence |
| `make place` | synthesis, floorplan with the power grid, scan swap and global placement |
| `make views` | the layout to GDS and its hand-off views |
| `make signoff` | the layout and its views at level `marengo_tjd_130`, then the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make lockstep`, `make lockstep-bad` | the RTL beside release 1.3's (`LOCKSTEP_COMMIT`, with that commit's patch) in every bench run, and the run on seven planted faults |
| `make check-lef`, `make check-lef-bad` | the built LEF abstract against release 1.2's (`views/release-1.2/`), and the check on a planted LEF |
| `make gating-duty`, `make gate-enable-report` | each clock gate's load share in the workload run, and each gate's enable slack at both corners |
| `make drc-extra DRC_GDS=... DRC_DEF=... DRC_OUT=...` | the kit's extra DRC rules on one GDS, in a folder of their own |
| `make views-commit` | copies the built LEF, Liberty and constraints into `views/` |
| `make integration-tables RUN=NAME`, `make grid-em-record GRID_RUN=NAME`, `make cell-breakdown SIZE_RUN=NAME` | the generated tables of the integration notes, the electromigration record and the cell breakdown, from one run's build |
| `make bench-xsim`, `make -C tb` | the testbench's runs in the four-state simulator at `design.json`'s period, and in the testbench's own build (8.55 ns unless `PERIOD=+period_ns=7.69`) |

CI runs `bash .ci/run`, which installs its packages and calls `make ci`, and that runs `scripts/ci.sh`.

## Tools

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools that *Tools* (`tools/README.rst`) names with their versions and the steps each one runs. The model tests need Python 3 with pytest and numpy, which `.ci/run` installs.
