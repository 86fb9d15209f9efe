# Marengo-TJD

Marengo-TJD is a turbo joint detector for two VAMOS paired users on one GSM timeslot, for a base-station transceiver that shares one instance among its 12 carriers. A job is the eight bursts over which one TCH/FS speech frame of each user is interleaved. The block runs up to four iterations of a 16-state joint max-log-MAP detector, two max-log-MAP decoders and a channel refit, and returns for each user the 185 decoded class I bits and the 78 class II bits, from which the host rebuilds the 260 speech bits, with a quality figure. It is one flat block in IHP SG13G2 at 117 MHz, with 12 SRAMs, and a 128-bit front-end bus that crosses it on its own clock.

![Layout](doc/images/layout.png)

The picture shows the routed design of run `signoff-5` (commit `2ac3797`), with its clock wiring and without the supply straps and signal wires: burst buffers in the north row, the forward-metric and decoder window stores in the middle and south rows, the four LLR stores against the east edge, and the spine channel between the two columns, where the `clk` trunk climbs from its south pin. The `fe_clk` pin is the mark on the west edge.

**The design is signed off.** The whole sign-off run `signoff-5`, made by `make signoff SIGNOFF_ARGS=--record` from a clean export of commit `2ac3797` into an empty build folder, ends in `SIGNOFF PASS marengo_tjd: 28 passed` (not applicable: lock, frozen, rebuilt, levels, faults, record), and the project's own checks after it report `10 passed, 0 failed`. The release bars (`signoff run --release`) on the same build, with the locked limits and the recorded figures compared, end in `SIGNOFF PASS marengo_tjd: 30 passed`. The run and its report excerpts are in *Whole sign-off runs on the frozen RTL* in `runs/`, and its main figures in `runs/signoff.csv`. The RTL is frozen at commit `d8e1c63` (*RTL freeze* in `runs/`). No sign-off item stands on a pending list, so `signoff/pending` does not exist.

## Targets and results

Every figure below is from run `signoff-5` (commit `2ac3797`) unless the row says otherwise.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock `clk`, setup at the slow corner | 8.55 ns, 0.26 ns uncertainty, 5% OCV, maximum RC | +0.584 ns worst slack, no failing endpoint | sign-off `slack` |
| Front-end clock `fe_clk` | 9.615 ns, 0.29 ns uncertainty | met; the worst slack of all clocks is the `clk` figure above | sign-off `slack` |
| Hold at the fast corner | 0.05 ns uncertainty, minimum RC | +0.054 ns in `func` and `shift` | sign-off `slack` |
| Scan shift mode | 40 ns on both clocks | setup +12.091 ns, hold +0.054 ns | sign-off `slack` |
| Port budgets from the mean clock arrival | as the limits give them | met; port registers within 0.114 ns of the mean arrival (0.5 ns allowed) | sign-off `slack`, `clocks`, `sdc` |
| Job cycles, four iterations, 8 units | at most 21,500 by the plan (24,000 allowed) | 21,433 | bench run `test=workload`, sign-off `bench` and `goals` |
| Cells | 32,000 in the statement of work, corrected to about 80,000 by the first synthesis; the limits plan 64,000 and allow 1.5 times | 78,164 after synthesis (74,804 without buffers and ties), 91,892 placed | sign-off `size`, `placement`; *First synthesis and the choice of ACS_UNITS* |
| Outline | 1.6:1 at 52% starting utilization | core 2,589.60 x 1,617.84 um (1.601:1), die 2,629.92 x 1,663.20 um; 55.2% final utilization | *RTL freeze*; sign-off `placement` |
| Setup after placement at the slow corner | within about 5% of the period (-0.43 ns) | -0.322 ns | `make place` |
| Global-route overflow, detailed-route violations | 0 | 0, 0 | route stage; sign-off `routing` |
| Clock insertion and skew, every sink | at most 3.0 ns and 0.6 ns per domain | `clk` 1.630 ns and 0.370 ns, `fe_clk` 0.857 ns and 0.034 ns at the slow corner | `make check-clocks` |
| Root and trunk clock nets | Metal4 or Metal5 at twice the minimum width | 445 nets, 108,226 um, pass | `make check-trunks` |
| Static IR drop | at most 1.6% at the workload's power, 2.0% at 1.25 times | 0.506% on VDD, 0.518% on VSS; 0.632% and 0.647% at 1.25 times | sign-off `ir`; `make grid-report` |
| Electromigration on every supply wire and via | under 0.42 of the LEF DC limit | 0 over; the most loaded at 0.643 of that bound | `make grid-report` |
| Power at the workload, every SRAM active | reported | 182.7 mW at the typical corner (SRAMs 79.4 mW) | sign-off `power` |
| DRC, LVS, antennas | clean | 0 markers in the kit's main rules, LVS clean, no antenna violation | sign-off `drc`, `lvs`, `antenna` |
| Equivalence | routed netlist equal to the RTL | proved, with scan_en at 0 | sign-off `equiv`, `rtl`; `make eqcheck-final` |
| Memory BIST and scan on the final netlist | pass | bench runs `mbist` and `mbist_during_job` pass on the routed netlist; all ten chains shift at zero delay and at both corners | sign-off `gatesim`; `make scan-shift-sim` |
| Outputs known after reset | no control output unknown | 0 unknowns in 412 cycles on the routed netlist | `make reset-xcheck-netlist` |
| Coverage | 90% of lines and branches | 99.8% and 99.2% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% and 85% | sign-off `mutants` |

## Closed and open

Closed:

- the specification (*Marengo-TJD plan*, *Marengo-TJD interface*, *Arithmetic of the detector, decoders and refit*, *Marengo-TJD units and their interfaces*), the design review table with every finding's test and result, and the integration notes in `doc/`,
- the bit-exact reference model and its tests (`model/`, `tests/model/`),
- the full RTL (`rtl/`), frozen at `d8e1c63`, and the self-checking testbench (`tb/`), whose ten runs pass on the RTL and on the synthesized and routed netlists,
- the constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS and the hand-off views (`flow/`, `make views`: GDS, LEF, Liberty at three corners, netlist, SPEF, and SDC for each mode),
- the whole sign-off run and the project's own checks above.

Open, unchecked or weak, as the run records say:

- the kit's extra DRC rules and its density rules were not run (`[decks] extra_rules = false` for a block of this size), and no metal fill is inserted,
- the SRAMs are the kit's and are black boxes to DRC and LVS,
- 617 of 35,018 compare points of sign-off's `rtl` check rest on 20,000 random cycles, not a proof,
- five mutants survive; each is explained in *Marengo-TJD verification*,
- no scan pattern generation or fault simulation has been run,
- hold at the fast corner has 54 ps of slack against 50 ps of uncertainty,
- the layout tool's timing sees no edge on tied nets, whose slew sign-off measures: the repair stage upsizes the buffers behind tie cells, and nothing else in the flow checks them,
- minimum and maximum RC come from the nominal extraction's capacitance times 0.88 and 1.12, and the static drop takes ideal supplies at the five taps of each rail.

## Building

The project needs the sign-off command `signoff` and the synthesis, layout, simulation and equivalence tools that *Tools* in `tools/` names with their versions, and the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: model tests, `signoff run --only lock,design,bench,mutants`, the four-state reset check, the flow through global placement, the floorplan check, early sign-off and equivalence |
| `make place` | synthesis, floorplan with the power grid, scan swap and global placement |
| `make signoff` | every stage to GDS and the hand-off views, the sign-off command, then the project's own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make -C tb` | the testbench's runs in the simulator |

CI runs `bash .ci/run`, which installs its packages and calls `make ci`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model, stimulus generator and traces |
| `tests/` | model tests, unit testbenches, generated cases and bad inputs of the checks |
| `constraints/` | SDC by mode |
| `flow/` | layout stages in Tcl |
| `tools/` | what names the tools: synthesis script, make include, hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and records |
| `doc/` | specification and notes |
