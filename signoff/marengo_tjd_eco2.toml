include = "signoff/marengo_tjd.limits.toml"
name = "marengo_tjd_eco2"
design = "build/eco2/design.json"
patience = 3

# Release 1.3: the taps held bits, made in metal alone from release 1.2's spare cells on its routed
# database. The patched copy of the checkout in build/eco2/src holds the change's RTL, bench and cases,
# and build/eco2/design.json points there.
[files]
synth = "build/eco2/flow/synth.v"
def = "build/eco2/backend/eco.def"
gds = "build/eco2/backend/eco.gds"

# FROZEN
# The base layers are release 1.2's: every cell, its place and its master, fill included, the ports and
# their pins, the outline and the clock tree. The layers listed keep every wire and via, so the change
# may alter Metal1, Via1, Metal2, Via2 and Metal3 alone.
[frozen]
start = "build/backend/eco.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on a block whose base layers are on masks: spare cells are connected by new wires on Metal1 to Metal3"

# DECKS
# As at release 1.2: the block is far over 10,000 cells, so the kit's extra rules run in a run of their own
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
model = ["build/eco2/src/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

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

# POWER
# Release 1.2's target at the workload, which the change must keep
[[goal]]
figure = "power_mw"
max = 160

# GOALS OF THE ECO
# Metal alone: no cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch changes the connections of 56 nets, counted from flow/eco2_patch.tcl by the route stage before
# the routing: 20 new nets, 15 nets of release 1.2 that gain or lose pins, and 21 tie nets released from the
# used spares' inputs. The bound allows 10 more.
[[goal]]
figure = "nets_rerouted"
max = 66

# HAND-OFF VIEWS OF RELEASE 1.3
[[rebuilt]]
committed = "views/eco2/marengo_tjd.lef"
built = "build/eco2/backend/views/marengo_tjd.lef"

[[rebuilt]]
committed = "views/eco2/marengo_tjd_slow.lib"
built = "build/eco2/backend/views/marengo_tjd_slow.lib"

[[rebuilt]]
committed = "views/eco2/marengo_tjd_typical.lib"
built = "build/eco2/backend/views/marengo_tjd_typical.lib"

[[rebuilt]]
committed = "views/eco2/marengo_tjd_fast.lib"
built = "build/eco2/backend/views/marengo_tjd_fast.lib"

[[rebuilt]]
committed = "views/eco2/marengo_tjd_func.sdc"
built = "build/eco2/backend/views/marengo_tjd_func.sdc"

[[rebuilt]]
committed = "views/eco2/marengo_tjd_shift.sdc"
built = "build/eco2/backend/views/marengo_tjd_shift.sdc"

# FAULTS OF THIS LEVEL
# The patched copy's engine bits kept across results must fail the bench: a hold reaches later jobs
[[fault]]
patch = "tests/faults/eco2_flag_kept.patch"
fails = "bench"
