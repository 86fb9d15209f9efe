# Marengo-TJD

Marengo-TJD is a turbo joint detector for two VAMOS paired users on one GSM timeslot, for a base-station transceiver that shares one instance among its 12 carriers. A job is the eight bursts over which one TCH/FS speech frame of each user is interleaved. The block runs up to four iterations of a 16-state joint max-log-MAP detector, two max-log-MAP decoders and a channel refit, and returns each user's 260 speech bits with a quality figure. It is one flat block in IHP SG13G2 at 117 MHz, with 12 SRAMs, and a 128-bit front-end bus that crosses it on its own clock.

![Layout](doc/images/layout.png)

The picture shows the placed design of run `full-6` (commit `3d7e1aa`), with the supply straps left out: burst buffers in the north row, the forward-metric and decoder window stores in the middle and south rows, the four LLR stores against the east edge, and the spine channel between the two columns.

**The design is not signed off.** No whole sign-off run has passed yet. The table says what each target reached and where the figure comes from.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.55 ns, 0.26 ns uncertainty, 5% OCV | -0.099 ns worst slack after placement | run `full-6`, placement |
| Front-end clock | 9.615 ns | met after placement | run `full-6`, placement |
| Hold at the fast corner | 50 ps uncertainty | not repaired at placement | open |
| Job cycles, four iterations, 8 units | at most 21,500 (24,000 allowed) | 21,433 | bench run `test=workload`, sign-off `bench` |
| Cells | 64,000 ceiling; planned 32,000, corrected to about 80,000 | 79,338 after synthesis | *First synthesis and the choice of ACS_UNITS* |
| Outline | 1.6:1 at 52% starting utilization | 1.6:1, 53.6% after placement | run `full-6` |
| Global-route overflow | 0 | 0 | run `full-6` |
| Clock insertion and skew | at most 3.0 ns and 0.6 ns per domain | not measured on this netlist | open |
| Static IR drop | at most 1.6% at the workload's power | not measured on this netlist | open |
| Electromigration | under 0.42 of the LEF DC limit | not measured on this netlist | open |
| DRC and LVS | clean | not run | open |
| Memory BIST and scan shift on the final netlist | pass | not run | open |

## Closed and open

Closed:

- the specification (*Marengo-TJD plan*, *Marengo-TJD interface*, *Arithmetic of the detector, decoders and refit*, *Marengo-TJD units and their interfaces*), the design review table and the integration notes in `doc/`,
- the bit-exact reference model and its tests (`model/`, `tests/model/`),
- the full RTL (`rtl/`) and the self-checking testbench (`tb/`), whose ten runs pass in sign-off's `bench` check,
- the constraints for `func` and `shift` (`constraints/`), synthesis, floorplan, power grid, placement with scan, and the floorplan check.

Open:

- mutants: 25 of 30 caught over all modules against the bar of 26,
- the back end on the final netlist (clock trees, repair, routing, GDS) and the whole sign-off run,
- the power grid's via arrays, which the router's checker flags on the supply nets.

## Building

The project needs the sign-off command `signoff` and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with the IHP SG13G2 kit under `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the CI checks: model tests, `signoff run --only lock,design,bench,mutants`, the four-state reset check, the flow through global placement, the floorplan check, early sign-off and equivalence |
| `make place` | synthesis, floorplan with the power grid, scan swap and global placement |
| `make signoff` | every stage to GDS and the hand-off views, the sign-off command, then the project's own checks |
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
