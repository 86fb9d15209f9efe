# Marengo-TJD

Marengo-TJD is a turbo joint detector for two VAMOS paired users on one GSM timeslot, for a base-station transceiver that shares one instance among its 12 carriers. A job is the eight bursts over which one TCH/FS speech frame of each user is interleaved. The block runs up to four iterations of a 16-state joint max-log-MAP detector, two max-log-MAP decoders and a channel refit, and returns for each user the 185 decoded class I bits and the 78 class II bits, from which the host rebuilds the 260 speech bits, with a quality figure. It is one flat block in IHP SG13G2 at 117 MHz, with 12 SRAMs, and a 128-bit front-end bus that crosses it on its own clock.

![Layout](doc/images/layout.png)

The picture shows the routed design of run `signoff-8` (commit `036c771`), with its clock wiring and without the supply straps and signal wires: burst buffers in the north row, the forward-metric and decoder window stores in the middle and south rows, the four LLR stores against the east edge, and the spine channel between the two columns, where the `clk` trunk climbs from its south pin. The `fe_clk` pin is the mark on the west edge.

## Release 1.0

**Release 1.0 is signed off at commit `036c771`.** The whole sign-off run `signoff-8`, made by `make signoff SIGNOFF_ARGS=--record` from a clean export of that commit into an empty build folder, ends in `SIGNOFF PASS marengo_tjd: 30 passed` (not applicable: lock and frozen in the export, levels, record), and the project's own checks after it report `15 passed, 0 failed`. The release bars (`signoff run --release`) on the same build, with the locked limits and the recorded figures compared, end in `SIGNOFF PASS marengo_tjd: 32 passed` (not applicable: frozen, levels). CI (`bash .ci/run` in a fresh clone with an empty `HOME`) passed 8 of 8 steps at the same commit. Later commits change only records and documents. The run, with short excerpts of its reports, is in *Whole sign-off runs on the frozen RTL* in `runs/`, its main figures in `runs/signoff.csv`, and the closure work that led to it in *Closure on the 1.6:1 outline*. The RTL is frozen at commit `d8e1c63` (*RTL freeze* in `runs/`). No sign-off item stands on a pending list, so `signoff/pending` does not exist.

The hand-off views (LEF abstract, Liberty at three corners, constraints of both modes) are committed in `views/`, and sign-off's `rebuilt` check proves them equal to the release build's. The GDS, netlist, DEF and SPEF are products of `make signoff` (`views/README.rst`). The chip team's document is *Marengo-TJD integration notes*, and the supply record is *Marengo-TJD supply electromigration and static drop*, both in `doc/`.

## Targets and results

Every figure below is from run `signoff-8` (commit `036c771`) unless the row says otherwise.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock `clk`, setup at the slow corner | 8.55 ns, 0.26 ns uncertainty, 5% OCV, maximum RC | +0.454 ns worst slack, no failing endpoint | sign-off `slack` |
| Front-end clock `fe_clk` | 9.615 ns, 0.29 ns uncertainty | met; the worst slack of all clocks is the `clk` figure above | sign-off `slack` |
| Hold at the fast corner | 0.05 ns uncertainty, minimum RC | +0.078 ns in `func` and `shift` | sign-off `slack` |
| Scan shift mode | 40 ns on both clocks | setup +12.817 ns, hold +0.078 ns | sign-off `slack` |
| Port budgets from the mean clock arrival | as the limits give them | met | sign-off `slack`, `clocks`, `sdc` |
| Job cycles, four iterations, 8 units | at most 21,500 by the plan (24,000 allowed) | 21,433 | bench run `test=workload`, sign-off `bench` and `goals` |
| Cells | planned about 77,700 at 8 ACS units (32,000 in the statement of work, corrected per unit in *Marengo-TJD plan*, section Size); the limits plan 64,000 and allow 1.5 times | 77,741 after synthesis (74,423 without buffers and ties), 92,111 placed | sign-off `size`, `placement`; *Cells by function in the branch-metric unit and decoders* |
| Outline | die 1.6:1, core at 52% starting utilization; die area at most 4,390,000 um2 | die 2,637.12 x 1,648.08 um (1.6001:1, 4,346,185 um2), core 2,596.80 x 1,602.72 um; 55.0% final utilization | `make check-floorplan`; sign-off `placement`, `goals` |
| Global-route overflow, detailed-route violations | none in detailed routing | 2 tracks over the reserve at one street mouth, 0 violations | route stage; sign-off `routing` |
| Tie-off | no repeater on a constant net | 2,078 tie cells for 10,482 tied pins, at most 8 and 5.04 on average, 0 repeaters; worst slew on a tied pin 0.014 ns | `make tie-report`, `make tie-slew` |
| Clock insertion and skew, every sink | at most 3.0 ns and 0.6 ns per domain | `clk` 1.616 ns and 0.231 ns, `fe_clk` 0.869 ns and 0.038 ns at the slow corner | `make check-clocks` |
| Root and trunk clock nets | Metal4 or Metal5 at twice the minimum width | 393 nets, 104,482 um, pass | `make check-trunks` |
| Static IR drop | at most 1.6% at the workload's power, 2.0% at 1.25 times | 0.493% on VDD, 0.485% on VSS; 0.616% and 0.606% at 1.25 times | sign-off `ir`; `make grid-report` |
| Electromigration on every supply wire and via | under 0.42 of the LEF DC limit | 0 over; the most loaded at 0.754 of that bound | `make grid-report`; *Marengo-TJD supply electromigration and static drop* |
| Power at the workload, every SRAM active | reported | 181.4 mW at the typical corner (SRAMs 79.40 mW) | sign-off `power` |
| DRC, LVS, antennas | clean | 0 markers in the kit's main rules, LVS clean, no antenna violation | sign-off `drc`, `lvs`, `antenna` |
| Equivalence | routed netlist equal to the RTL | proved, with scan_en at 0 | sign-off `equiv`, `rtl`; `make equivalence-final` |
| Memory BIST and scan on the final netlist | pass | bench runs `mbist` and `mbist_during_job` pass on the routed netlist; all ten chains shift at zero delay and at both corners | sign-off `gatesim`; `make scan-shift-sim` |
| Reset in scan shift | `rst_n` clears every reset flop in `test_mode` within the shift constraints' 20 ns, and leaves shift unchanged held high | 1,008 reset flops cleared within 4.537 ns (slow) and 1.889 ns (fast), released without the synchronizer; 25,820 shifted bits unchanged; fails on a copy with the bypass select tied | `make reset-shift-sim` |
| Outputs known after reset | no control output unknown | 0 unknowns in 412 cycles on the routed netlist | `make reset-xcheck-netlist` |
| Hand-off views | committed views equal to the build | 6 of 6 | sign-off `rebuilt` |
| Planted faults of this block | each caught | 5 of 5 (bus stage, trunk width, tap, scan chain, outline) | sign-off `faults` |
| Coverage | 90% of lines and branches | 99.8% and 99.2% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 85% | sign-off `mutants` |

## Closed and open

Closed:

- the specification (*Marengo-TJD plan*, *Marengo-TJD interface*, *Arithmetic of the detector, decoders and refit*, *Marengo-TJD units and their interfaces*), the design review table with every finding's test and result, and the integration notes in `doc/`,
- the bit-exact reference model and its tests (`model/`, `tests/model/`),
- the full RTL (`rtl/`), frozen at `d8e1c63`, and the self-checking testbench (`tb/`), whose ten runs pass on the RTL and on the synthesized and routed netlists,
- the constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS and the hand-off views (`flow/`, `make views`),
- the release run, the release bars and the project's own checks above, the supply electromigration record and the committed views.

Open, unchecked or weak, as the run records say:

- the kit's extra DRC rules and its density rules were not run (`[decks] extra_rules = false` for a block of this size), and no metal fill is inserted,
- the SRAMs are the kit's and are black boxes to DRC and LVS,
- 190 of 34,944 compare points of sign-off's `rtl` check rest on 20,000 random cycles, not a proof,
- five mutants survive; each is explained in *Marengo-TJD verification*,
- no scan pattern generation or fault simulation has been run,
- hold at the fast corner has 78 ps of slack against 50 ps of uncertainty,
- the route stage lets detailed routing start with up to two tracks of global overflow over the reserve, which the router leaves where the halo band under the burst buffers meets the street; the detailed router must then end clean, and did,
- a tie cell stands up to 140 um from a reset pin of the front-end bus's first stage, outside the corridor region that holds those registers,
- minimum and maximum RC come from the nominal extraction's capacitance times 0.88 and 1.12, and the static drop and the supply current take ideal supplies at the five taps of each rail,
- the electromigration record covers the supply nets alone, at DC, without the inside of the SRAMs or the chip's TopMetal2.

## Building

The project needs the sign-off command `signoff` and the synthesis, layout, simulation and equivalence tools that *Tools* in `tools/` names with their versions, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: model tests, `signoff run --only lock,design,bench,mutants`, the four-state reset check, the flow through global placement, the floorplan check, early sign-off and equivalence |
| `make place` | synthesis, floorplan with the power grid, scan swap and global placement |
| `make signoff` | every stage to GDS and the hand-off views, the sign-off command, then the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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
| `views/` | the committed hand-off views |
| `runs/` | run table and records |
| `doc/` | specification and notes |
