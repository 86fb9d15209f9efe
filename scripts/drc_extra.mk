DRC_GDS ?= $(BACKEND_DIR)/eco.gds
DRC_DEF ?= $(BACKEND_DIR)/eco.def
DRC_OUT ?= build/drc-extra
DRC_CORES ?= 8

.PHONY: drc-extra

# DRC WITH THE KIT'S EXTRA RULES
# The files are taken as they are and nothing is rebuilt, so any level's GDS and DEF can be checked.
# The run empties DRC_OUT first, so it is refused where that folder holds the layout under test.
drc-extra:
	@test -f $(DRC_GDS) && test -f $(DRC_DEF) || { echo "drc-extra: give DRC_GDS and DRC_DEF of one layout"; false; }
	@case "$(abspath $(DRC_GDS)) $(abspath $(DRC_DEF))" in *"$(abspath $(DRC_OUT))/"*) \
	  echo "drc-extra: DRC_OUT holds the layout and would be emptied"; false;; esac
	signoff run signoff/marengo_tjd_extra_drc.toml --only drc -j $(DRC_CORES) --out $(DRC_OUT) \
	  -D gds=$(DRC_GDS) -D def=$(DRC_DEF)
