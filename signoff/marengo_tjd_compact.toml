include = "signoff/marengo_tjd_130.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def = "build/backend/eco.def"
gds = "build/backend/eco.gds"

# DECKS
# The block is far over 10,000 cells, so the kit's extra rules stay out, as in a release run
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The burst buffers' model is the project's own, which also records the refit's tap words for the bench
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizer is bypassed so that the tester drives the reset directly"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; each scan_out leaves its chain through an AND with test_mode"

# GOALS OF RELEASE 3.0
# Area recovery on the 130 MHz grade. Each goal is this level's own and tightens what the locked limits allow;
# the figures of release 2.0 are those of its sign-off run, signoff-15.
# The die at most 80% of release 2.0's 4,346,180 um2, on the same 1.6:1 shape (2358.72 x 1474.20 um)
[[goal]]
figure = "die_area_um2"
max = 3480000

# Standard cells, fill left out, below release 2.0's 1,428,810 um2
[[goal]]
figure = "cell_area_um2"
max = 1350000

# Power at the workload with the locked SRAM figures at 130 MHz, not above release 2.0's 154.72 mW
[[goal]]
figure = "power_mw"
max = 155

# HAND-OFF VIEWS
# The copies in views/ must equal what the views stage writes from this build
[[rebuilt]]
committed = "views/marengo_tjd.lef"
built = "build/backend/views/marengo_tjd.lef"

[[rebuilt]]
committed = "views/marengo_tjd_slow.lib"
built = "build/backend/views/marengo_tjd_slow.lib"

[[rebuilt]]
committed = "views/marengo_tjd_typical.lib"
built = "build/backend/views/marengo_tjd_typical.lib"

[[rebuilt]]
committed = "views/marengo_tjd_fast.lib"
built = "build/backend/views/marengo_tjd_fast.lib"

[[rebuilt]]
committed = "views/marengo_tjd_func.sdc"
built = "build/backend/views/marengo_tjd_func.sdc"

[[rebuilt]]
committed = "views/marengo_tjd_shift.sdc"
built = "build/backend/views/marengo_tjd_shift.sdc"

# FAULTS OF THIS BLOCK
# The built files are damaged in the copy, and each own check runs on them alone. make -o keeps
# make from remaking the databases, which the copy does not hold.
[[fault]]
patch = "tests/faults/passthrough_third_stage.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/clock_gate_open.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "trunk_at_minimum_width"
build = "python3 tests/faults/narrow_trunk.py build/backend/eco.def"
command = "make -o build/backend/eco.odb check-trunks"
says = "rule None is not 2 times the minimum width"
needs = ["build/backend/eco.def"]

# The sign-off IR files are not copied with the build, so the tap goes from the grid report's own case
[[fault]]
name = "tap_removed"
build = "python3 tests/faults/remove_tap.py tests/cases/grid/taps.def"
command = "make grid-report GRID_DEF=tests/cases/grid/taps.def GRID_IR=tests/cases/grid/taps/ir"
says = "GRID FAIL VDD: 4 taps"

[[fault]]
name = "scan_chain_broken"
build = "python3 tests/faults/cut_scan_enable.py build/backend/eco.v 'u_passthrough.stage1[0]'"
command = "scripts/scan_shift_sim --netlist build/backend/eco.v --out build/faults/scan_shift"
says = "scan_shift: FAIL"
needs = ["build/backend/eco.v"]

[[fault]]
name = "outline_not_1_6"
build = "python3 tests/faults/stretch_outline.py build/flow/floorplan.def build/flow/placed.def"
command = "make -o build/flow/placed.odb check-floorplan"
says = "FAULT aspect"
needs = ["build/flow/floorplan.def", "build/flow/placed.def"]
