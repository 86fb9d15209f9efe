include = ["signoff/marengo_tjd.limits.toml", "signoff/marengo_tjd_eco1.frozen.toml"]
name = "marengo_tjd_eco1"
design = "build/eco1/design.json"
patience = 3

# The functional ECO of release 1.1 on release 1.0's routed database. The patched copy of the checkout in
# build/eco1/src holds its RTL, bench and cases, and build/eco1/design.json points there.
[files]
synth = "build/eco1/flow/synth.v"
def = "build/eco1/backend/eco.def"
gds = "build/eco1/backend/eco.gds"

# DECKS
# As at release 1.0: the block is far over 10,000 cells, so the kit's extra rules run in a run of their own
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
model = ["build/eco1/src/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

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

# GOALS OF THE ECO
# The refit's squared tap error over that of its start taps, on the RTL's refitted taps of the bench's
# job at the reset default shift of 8
[[goal]]
figure = "bench_refit_error_ratio"
max = 1.0

# The patch copies 461 cells of the new netlist (460 gates and flops and one tie cell) and sweeps the 317
# cells of the old cones that drive nothing then. Repair may work only inside the re-estimator, where it
# added 313 cells and resized 35 in the trials; these bounds allow that with some room and no more.
[[goal]]
figure = "cells_added"
max = 900

[[goal]]
figure = "cells_removed"
max = 330

[[goal]]
figure = "cells_resized"
max = 80

[[goal]]
figure = "cells_moved"
max = 40

# The stage routes again the 1,322 nets whose pins changed, and the detailed router rips up and reroutes
# neighbours of those in the same area. Sign-off counts both: 1,919 nets in the trial run.
[[goal]]
figure = "nets_rerouted"
max = 2000

# HAND-OFF VIEWS OF RELEASE 1.1
[[rebuilt]]
committed = "views/eco1/marengo_tjd.lef"
built = "build/eco1/backend/views/marengo_tjd.lef"

[[rebuilt]]
committed = "views/eco1/marengo_tjd_slow.lib"
built = "build/eco1/backend/views/marengo_tjd_slow.lib"

[[rebuilt]]
committed = "views/eco1/marengo_tjd_typical.lib"
built = "build/eco1/backend/views/marengo_tjd_typical.lib"

[[rebuilt]]
committed = "views/eco1/marengo_tjd_fast.lib"
built = "build/eco1/backend/views/marengo_tjd_fast.lib"

[[rebuilt]]
committed = "views/eco1/marengo_tjd_func.sdc"
built = "build/eco1/backend/views/marengo_tjd_func.sdc"

[[rebuilt]]
committed = "views/eco1/marengo_tjd_shift.sdc"
built = "build/eco1/backend/views/marengo_tjd_shift.sdc"

# FAULTS OF THIS LEVEL
# The patched copy's refit without its hold must fail the bench: the refitted tap words of refit_shift8
# no longer equal the model's
[[fault]]
patch = "tests/faults/eco1_hold_removed.patch"
fails = "bench"
