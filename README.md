# Marengo-TJD

Marengo-TJD is a turbo joint detector for two VAMOS paired users on one GSM timeslot, for a base-station transceiver that shares one instance among its 12 carriers. A job is the eight bursts over which one TCH/FS speech frame of each user is interleaved. The block runs up to four iterations of a 16-state joint max-log-MAP detector, two max-log-MAP decoders and a channel refit, and returns for each user the 185 decoded class I bits and the 78 class II bits, from which the host rebuilds the 260 speech bits, with a quality figure whose bit 30 says whether the refit held that user's start taps. It is one flat block in IHP SG13G2 with 12 SRAMs, and a 128-bit front-end bus crosses it on its own clock.

Release 3.0 is the area recovery of the 130 MHz grade (`clk` at 7.69 ns): release 2.0's function with 2.4% less standard-cell area and 3.5% less power, on an outline of 2594.40 x 1621.62 um at the specification's 52% starting utilization, with the same 1.6:1 shape and the same pins, edges, pin order, pin layers and taps. A four-iteration job of 21,433 cycles takes 164.8 us. **Release 3.0 is not signed off.** At commit `c57c446` (run `signoff-19`) every target of the specification is met, every check of the sign-off command and every own check passes, and two goals of release 3.0 are open in `tb/pending`: the die, at 4,207,131 um2 against 3,480,000 um2, which the specification's 52% starting utilization does not allow, and the standard cells, at 1,394,758 um2 against 1,350,000 um2 after three attempts. A chip that keeps release 2.0's footprint builds release 2.0 from `ed31fe0`.

![Layout](doc/images/layout.png)

The routed layout of release 3.0 (the build of trial `clock-5`, whose DEF equals that of run `signoff-19`): the burst buffers in the north row, the forward-metric and decoder window stores in the middle and south rows, the four LLR stores against the east edge, and the wires of the clock nets over the logic.

## Targets and results

Release 3.0's figures are from run `signoff-19` (sign-off command and the project's own checks on a clean clone of `c57c446` with an empty build folder), release 2.0's from run `signoff-15`, unless a row names another source. Every target of the specification has a row; goals of release 3.0 say so. The account of release 3.0 is in the run records *Area recovery* and *Starting utilization and clock skew* in `runs/`.

| Target | Specification or goal | Release 3.0 (`signoff-19`) | Release 2.0 (`signoff-15`) | Source |
|---|---|---|---|---|
| Outline | rectangle of 1.6:1, long side west to east, at 52% starting utilization (cells after the scan swap and SRAMs over the core) | 2594.40 x 1621.62 um, 1.5999:1, 52.0% at the floorplan | 2637.12 x 1648.08 um, 50.5% | `make check-floorplan`; sign-off `placement` |
| Die | at most 3,480,000 um2 (goal of release 3.0) | 4,207,131 um2, **open** (`tb/pending`): at 52% the cells and SRAMs need a core of 4.03 mm2 | 4,346,185 um2 | sign-off `placement`, `goals` |
| Standard cells | at most 1,350,000 um2 (goal of release 3.0) | 1,394,758 um2, **open** (`tb/pending`) | 1,428,807 um2 | sign-off `placement`, `goals` |
| Power at the workload, typical corner | at most 155 mW (goal of release 3.0), locked SRAM figures at 130 MHz | 149.28 mW (SRAMs 87.52, clock 13.05) | 154.72 mW (SRAMs 87.52, clock 18.13) | sign-off `power`, `goals` |
| Core clock `clk`, setup at the slow corner | 7.69 ns (the 130 MHz grade; 8.55 ns specified), 0.26 ns uncertainty, 5% OCV, maximum RC | +0.141 ns | +0.214 ns | sign-off `slack` |
| Hold at the fast corner, both modes | 0.05 ns uncertainty, minimum RC | +0.079 ns | +0.051 ns | sign-off `slack` |
| Front-end clock `fe_clk`, clock-gating checks, recovery | 9.615 ns, 0.29 ns setup uncertainty; every gate's enable | met | met | sign-off `slack` |
| Scan shift and capture | 40 ns (25 MHz) on both clocks, `scan_en` timed in `shift` | setup +10.637 ns | setup +10.997 ns | sign-off `slack` |
| Port budgets from the mean clock arrival | job input 3.4 ns, results 4.3 ns, bus in and out 4.3 ns | met; port registers within 0.289 ns of the mean arrival | met | sign-off `slack`, `clocks`, `sdc` |
| Clock insertion and skew over the registers (sign-off's figures) | mean arrival at most 3.0 ns, skew at most 0.6 ns | `clock_latency_ns` 2.233 ns, `clock_skew_ns` 0.453 ns (largest over modes and corners) | not judged then | sign-off `clocks`, `goals` |
| Clock insertion and skew over every sink, SRAM clock pins included | at most 3.0 ns and 0.6 ns per domain, slow corner with maximum RC and fast corner with minimum RC | `clk` 2.517 ns and 0.482 ns (slow), 1.154 ns and 0.334 ns (fast), 10,464 sinks; `fe_clk` 0.987 ns and 0.082 ns (slow), 0.433 ns and 0.042 ns (fast) | `clk` 2.114 ns and 0.441 ns on the nominal extraction | `make check-clocks` |
| Root and trunk clock nets | Metal4 or Metal5 at twice the minimum width | 765 nets, 186,690 um, pass | 757 nets, pass | `make check-trunks` |
| Edges, pins, pin order and layers, shape | bus in west, bus out east, job input north, results south; release 2.0's order | same 388 pins on the same edges, layers and order, 1.5999:1 | release 1.2's, equal | `make check-lef` against `views/release-2.0/`; sign-off `placement` |
| Layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, TopMetal2 left to the chip | met | met | sign-off `routing`, `grid` |
| Supply taps | five per rail from the chip's TopMetal2, three north and two south | met | met | sign-off `grid`; `make grid-report` |
| Static IR drop | at most 2% at 1.25 times the workload's power (1.6% at the workload) | 0.602% (`VDD`), 0.471% (`VSS`); 0.753% and 0.588% at 1.25 times | 0.433% | sign-off `ir`; `make grid-report` |
| Electromigration on every supply wire and via | under 0.42 of the LEF DC limit at the workload | 0 over; 0.666 of the bound at most | 0 over; 0.663 of the bound at most | `make grid-report`; *Marengo-TJD supply electromigration and static drop* |
| Job cycles, four iterations, 8 units | at most 21,500 | 21,433 (164.8 us) | 21,433 | sign-off `bench`, `goals` |
| Memory BIST and scan on the final netlist | pass | every bench run on the synthesized and final netlists passes; scan shift at zero delay and both corners | pass | sign-off `gatesim`; `make scan-shift-sim` |
| Every register on a scan chain | taps held flops and spare flops included | 10,696 flops on 10 chains (8 of 1,305, 2 of 128) | 10,686 flops on 10 chains | `make scan-shift-sim` |
| Reset in scan shift | `rst_n` clears every reset flop in `test_mode` within 20 ns | 1,039 reset flops cleared | 1,028 | `make reset-shift-sim` |
| Cells | 64,000 planned, 1.5 times allowed | 69,051 after synthesis, 87,144 placed, 56.2% of the core | 70,184, 88,407, 55.2% | sign-off `size`, `placement` |
| Spare cells | 1% per unit region | 690 (138 scan flops) | 702 | ECO stage's spare report |
| Global-route overflow, detailed-route violations | none in detailed routing | 0 tracks, 0 violations | 1 track, 0 violations | route stage; sign-off `routing` |
| DRC, LVS, antennas | clean, with the kit's extra rules | 0 markers in the kit's main rules, LVS clean, no antenna violation; extra rules 0 markers (run `drc-extra-10`, 862 rules, on the GDS of `clock-5`, whose DEF equals `signoff-19`'s) | clean; extra rules 0 (`drc-extra-7`) | sign-off `drc`, `lvs`, `antenna`; `make drc-extra` |
| Equivalence | routed netlist equal to the RTL | proved; own check EQUIVALENT | proved | sign-off `equiv`, `rtl`; `make equivalence-final` |
| Function against release 2.0 | every port and SRAM pin in every cycle | 36 runs, 0 differences | against release 1.3: 36 runs, 0 | `make lockstep` |
| Hand-off views | committed views equal to the build | 6 of 6 | 6 of 6 | sign-off `rebuilt` |
| Planted faults | each caught | 6 of 6 | 6 of 6 | sign-off `faults` |
| Coverage | 90% of lines and branches | 99.8% and 99.2% | 99.8% and 99.2% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 85% | 93.3% and 85% | sign-off `mutants` |

## Releases

| Release | Commit | Level | Sign-off run | What changed |
|---|---|---|---|---|
| 3.0 | `c57c446` | `marengo_tjd_compact` | `signoff-19`, release bars `release-15` | area recovery: the outline at 52% starting utilization with the same edges and pin order, halos, spine and channels sized from the routing demand, leaf clock buffers at `buf_2`, gated banks and SRAM clocks kept within the skew bound, the ECO stage timed on sign-off's extraction, twelve copies of the memory test's write data, synthesis at high effort; standard cells 2.4% less, power 3.5% less, die 3.2% less |
| 2.0 | `ed31fe0` | `marengo_tjd_130` | `signoff-15`, release bars `release-13` | 130 MHz grade: release 1.3's function folded into the main sources, read registers at the burst buffers' pins and clocked after their SRAMs, the branch-metric lane select copied per lane, spare flops on the chains, `scan_en` timed in `shift`; new layout on release 1.2's outline and pins |
| 1.3 | `4b42220` | `marengo_tjd_eco2` | `signoff-12-eco2`, release bars `release-12` | taps held bit in each quality beat, as a metal-only ECO on release 1.2 from 20 spare cells |
| 1.2 | `f5a04a1` | `marengo_tjd` | `signoff-11` (figures equal in `signoff-10` and `signoff-12`), release bars `release-11` | register banks clock-gated, new layout on release 1.1's outline with spare cells, 137.17 mW against 181.73 mW |
| 1.1 | `ddc6482` | `marengo_tjd_eco1` | `signoff-9-eco1` (release 1.0 rebuilt in `signoff-9`), release bars on its build | the refit holds a user's start taps, as a functional ECO on release 1.0's routed database |
| 1.0 | `036c771` | `marengo_tjd` | `signoff-8`, release bars on its build | first release at 117 MHz on the 1.6:1 outline |

Release 3.0 rebuilds and is judged with `make signoff` on this commit, and ends `SIGNOFF OPEN` while its die and cell-area goals stand in `tb/pending`. The compact die of 2358.72 x 1474.20 um, which met the die goal at a starting utilization of 63.2%, rebuilds from `c59c77c` (run `signoff-17`); its clock skew at sign-off's parasitics is 0.627 ns over the registers and 0.659 ns over every sink, over the 0.6 ns limit. Releases 1.0 to 2.0 rebuild from their own commits with `git checkout COMMIT && make signoff`: at `ed31fe0` release 2.0 at level `marengo_tjd_130`, at `ddc6482` release 1.0 and then release 1.1's ECO, and at `4b42220` release 1.2 and then release 1.3 (`SIGNOFF_LEVELS` picks either). Their limits and levels stand at those commits. Each release's account as signed off ends its run record in `runs/`: *Whole sign-off runs on the frozen RTL*, *Functional ECO of release 1.1*, *Power recovery of release 1.2* and *Metal-only ECO of release 1.3*, each in its section Release 1.x as signed off, *Speed grade at 130 MHz* for release 2.0, and *Area recovery* and *Starting utilization and clock skew* for release 3.0.

## Closed and open

Closed:

- every target of the specification at 7.69 ns, each with its figure in the table above, among them the 52% starting utilization and the clock insertion and skew over every sink at sign-off's parasitics,
- every check of release 3.0 at level `marengo_tjd_compact` but its die and cell-area goals: `SIGNOFF OPEN marengo_tjd_compact (not signed off): 30 passed; open: goals` in run `signoff-19`, with the project's own checks at `19 passed, 0 failed`,
- the power goal of release 3.0 (149.28 mW),
- the specification (*Marengo-TJD plan*, *Marengo-TJD interface*, *Arithmetic of the detector, decoders and refit*, *Marengo-TJD units and their interfaces*), the design review with every finding's test (items C1 to C14 for the area recovery), and the integration notes in `doc/`,
- the bit-exact reference model and its tests (`model/`, `tests/model/`), the self-checking testbench (`tb/`) and the unit benches,
- the constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS with its hand-off views stage,
- releases 1.0 to 2.0, each signed off at its commit,
- CI (`.ci/run`) in a fresh clone of `17c3e15` with an empty `HOME`: 12 passed, 0 failed (and at `c321092` before the ECO stage's last change).

Open:

- the die goal of release 3.0: 4,207,131 um2 against 3,480,000 um2; the specification's 52% starting utilization, on 1,223,247 um2 of cells after the scan swap and 869,760 um2 of SRAMs, needs a core of 4.03 mm2, and the goal held only at 63.2% (`tb/pending`, *Starting utilization and clock skew*),
- the standard-cell goal of release 3.0: 1,394,758 um2 against 1,350,000 um2, best 1,389,054 um2 on the compact die, after three attempts (the placement's own buffering, the clock leaves, ties, synthesis effort and hold margin, and a cheaper exact branch-metric lane, of which none was found); the flops (10,558 scan flops, 670,000 um2, every one on a chain), the logic as synthesized and the buffers that the fanout limit, hold in `shift` and the setup margin call for hold it there (`tb/pending`, *Area recovery*),
- the release bars (`signoff run --release`, run `release-15`, a clean clone of `3fe044c` with an empty build folder, where only records follow `c57c446`) end `SIGNOFF FAIL marengo_tjd_compact: 31 passed; failed: goals`, on the die and cell-area goals alone, since the release bars allow nothing open; the locked limits, the rebuilt views, the recorded figures and the planted faults were compared and passed,
- `A_BIST_EN` of the SRAMs has no timing arc in the kit's views, so no mode times it (design review item S11); the memory test changes it only with both memory enables low,
- the clock skew rests on the floor steps for the gated banks and the SRAMs and on the evening out of the trees, since the tree builder does not balance one branch against another; the clock check times with the layout tool's timer on sign-off's parasitics, which read 0.03 ns more spread than sign-off's own timer on release 3.0's compact layout,
- the clock check reads the parasitics of a sign-off run of the same layout, so it runs after the sign-off command and fails without one,
- the forward-metric and window stores' read registers are placed freely within 120 um of their pins, where the placement puts them beyond that, and no later check bounds the distance,
- the taps held bit is one bit per user and job, so the top-level bench cannot tell a hold in the wrong burst from the right one; the branch-metric unit's bench compares the holds burst by burst,
- from random starts the lockstep compares idle SRAM data pins only while either copy enables the macro,
- capture in test mode is timed in `shift` but not simulated, and no scan pattern generation or fault simulation has been run,
- a two-state simulation that starts the reset synchronizer low gives no reset edge, so a register behind a closed gate keeps a random start value; the lockstep starts the synchronizers high, and four-state simulation and the silicon act on the level,
- the plan counted about 250 trunk nets before layout, and release 3.0's layout has 765,
- the equivalence check treats the spare cells as unread logic,
- five mutants survive the locked testbench (`tjd_bmu.sv:933`, the start handshake of `starts_pending`; `tjd_mbist.sv:176` twice, on `bist_wen`; `tjd_job_input.sv:286`, the header gate's enable; `tjd_sram.sv:38`, `u_dec0_win0`'s memory enable stuck at 1); *Marengo-TJD verification*, section Mutants, explains each, and the job input's unit bench catches the header one,
- the sequencer's stand-in memory test writes one address parity bit per SRAM, so its unit bench no longer sees two wrong address bits at once or two SRAMs of the same parity swapped,
- the kit's density rules were not run, and no metal fill is inserted,
- the SRAMs are the kit's and are black boxes to DRC and LVS,
- some compare points of sign-off's `rtl` check rest on random cycles, not a proof,
- minimum and maximum RC come from the nominal extraction's capacitance times 0.88 and 1.12 (the ECO stage's own extraction, made the same way, gave 3% more capacitance than sign-off's), and the static drop and the supply current take ideal supplies at the five taps of each rail,
- the electromigration record covers the supply nets alone, at DC, without the inside of the SRAMs or the chip's TopMetal2,
- a shift below the rule's still clamps the metrics, and at the highest sample level shifts 0 to 3 leave the taps up to 1.46 times worse than supplied; above the rule's shift the hold does not keep every burst from shrinking, and in jobs with independent channels per burst and user the refit left taps up to 1.6 times worse than supplied at one and two shifts above the rule's and at the reset default of 8 for samples of 68 LSB, so a host should send the rule's shift; the decoded bits' error rate against the shift was not measured.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the CI checks (`scripts/ci.sh`): model tests, `signoff run --only lock,design,bench,mutants`, the lockstep against release 2.0 and its planted faults, the four-state reset check, the flow through global placement, the floorplan check, the LEF check's and the area survey's planted cases, early sign-off and equivalence |
| `make place` | synthesis, floorplan with the power grid, scan swap and global placement |
| `make views` | the layout to GDS and its hand-off views |
| `make signoff` | the layout and its views at level `marengo_tjd_compact`, then the sign-off command and the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-clocks` | clock insertion and skew over every sink of each domain at both corners, with the parasitics of a sign-off run of the same layout (`CLOCKS_SIGNOFF_RUN`, by default the one that `make signoff` makes) |
| `make lockstep`, `make lockstep-bad` | the RTL beside release 2.0's (`LOCKSTEP_COMMIT`) in every bench run, and the run on seven planted faults |
| `make check-lef`, `make check-lef-bad` | the built LEF abstract against release 2.0's (`views/release-2.0/`) by pins, edges, layers, order and shape, and the check on planted LEFs |
| `make area-survey AREA_RUN=NAME`, `make area-pictures AREA_RUN=NAME`, `make speed-survey AREA_RUN=NAME` | one build's cells by class, core by use, utilization by region, routing and grid share; its floorplan, congestion and unit pictures; its endpoints by path class (`AREA_BUILD`, `SPEED_DB`, `SPEED_SPEF` name the build) |
| `make gating-duty`, `make gate-enable-report` | each clock gate's load share in the workload run, and each gate's enable slack at both corners |
| `make drc-extra DRC_GDS=... DRC_DEF=... DRC_OUT=...` | the kit's extra DRC rules on one GDS, in a folder of their own |
| `make views-commit` | copies the built LEF, Liberty and constraints into `views/` |
| `make integration-tables RUN=NAME`, `make grid-em-record GRID_RUN=NAME`, `make cell-breakdown SIZE_RUN=NAME` | the generated tables of the integration notes, the electromigration record and the cell breakdown, from one run's build |
| `make bench-xsim`, `make -C tb` | the testbench's runs in the four-state simulator at `design.json`'s period, and in the testbench's own build (8.55 ns unless `PERIOD=+period_ns=7.69`) |

CI runs `bash .ci/run`, which installs its packages and calls `make ci`, and that runs `scripts/ci.sh`.

## Tools

The project needs the sign-off command `signoff`, the IHP SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools that *Tools* (`tools/README.rst`) names with their versions and the steps each one runs. The model tests need Python 3 with pytest and numpy, which `.ci/run` installs.
