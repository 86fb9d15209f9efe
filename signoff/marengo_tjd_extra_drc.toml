include = "signoff/marengo_tjd_130.limits.toml"
design = "design.json"
patience = 3

# LAYOUT UNDER TEST
# Any level's GDS and DEF can be given with -D gds=PATH -D def=PATH
[vars]
gds = "build/backend/eco.gds"
def = "build/backend/eco.def"

[files]
def = "$def"
gds = "$gds"

# DECKS
# This configuration is run with --only drc alone. It turns on the kit's extra rules, which the
# block's own configuration leaves out above 10,000 cells as a release run does.
[decks]
extra_rules = true

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
