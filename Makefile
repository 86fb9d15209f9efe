FLOW_DIR := build/flow
.DEFAULT_GOAL := all
include tools/flow.mk
include scripts/checks.mk
include flow/backend.mk
include scripts/reset_shift.mk
include scripts/notes.mk
include scripts/views.mk
include scripts/size.mk
include scripts/drc_extra.mk
include scripts/gating/survey.mk
include scripts/lockstep/lockstep.mk
include scripts/area/area.mk

space := $(subst ,, )
comma := ,

# DESIGN
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SDC_FILES := constraints/common.sdc constraints/func.sdc constraints/shift.sdc
SLOW_LIBS = $(shell echo 'source flow/kit.tcl; puts [corner_libs slow]' | tclsh)
LEFS = $(shell echo 'source flow/kit.tcl; puts [all_lefs]' | tclsh)

# POWER GRID
PDN_TCL ?= flow/pdn.tcl
TAPS_TCL ?= $(wildcard flow/taps.tcl)

FLOW_SCRIPTS := flow/settings.tcl flow/kit.tcl
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/checks.tcl $(PDN_TCL) $(TAPS_TCL)
PLACE_SCRIPTS := flow/place.tcl flow/ties.tcl flow/scan.tcl flow/checks.tcl $(wildcard $(PLACE_HOOK))

export FLOW_HOME PDK_ROOT

.PHONY: all synth floorplan place picture ci-flow check-floorplan check-floorplan-bad equivalence ci signoff FORCE
.DELETE_ON_ERROR:

all: place

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/placed.odb

$(FLOW_DIR) $(FLOW_DIR)/logs:
	mkdir -p $@

# CONTENT STAMPS
# A stage's stamp is rewritten only when its inputs' content, tools or settings change, so dates alone redo nothing
define stamp
$(FLOW_DIR)/$(1).sha: $(3) FORCE | $(FLOW_DIR)/logs
	@{ echo "$(TOOL_VERSIONS)"; echo "$(2)"; sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES),$(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/kit.tcl))
$(eval $(call stamp,floorplan,$(CELL_AREA_UM2),$(FLOW_DIR)/synth.v $(SDC_FILES) $(FLOW_SCRIPTS) $(FLOORPLAN_SCRIPTS)))
$(eval $(call stamp,place,,$(FLOW_DIR)/floorplan.odb $(SDC_FILES) $(FLOW_SCRIPTS) $(PLACE_SCRIPTS)))

# STAGES
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.sha
	$(call run_synth,$(FLOW_DIR),$(FUNC_SDC),$(RTL_FILES)) > $(FLOW_DIR)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/synth.log; false; }
	cat $(FLOW_DIR)/reports/synth_units.txt

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha
	NETLIST=$(FLOW_DIR)/synth.v SDC=$(FUNC_SDC) OUT_DIR=$(FLOW_DIR) PDN_TCL=$(PDN_TCL) TAPS_TCL=$(TAPS_TCL) \
	  $(call run_pnr,flow/floorplan.tcl) > $(FLOW_DIR)/logs/floorplan.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/floorplan.log; false; }
	@! grep -E '$(SDC_MISS)' $(FLOW_DIR)/logs/floorplan.log || { echo "floorplan: a constraint names nothing"; false; }
	grep '^floorplan:\|^scan:' $(FLOW_DIR)/logs/floorplan.log

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/place.sha
	SDC=$(FUNC_SDC) OUT_DIR=$(FLOW_DIR) $(if $(wildcard $(PLACE_HOOK)),PLACE_HOOK=$(PLACE_HOOK)) \
	  $(call run_pnr,flow/place.tcl) > $(FLOW_DIR)/logs/place.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/place.log; false; }
	@! grep -E '$(SDC_MISS)' $(FLOW_DIR)/logs/place.log || { echo "place: a constraint names nothing"; false; }
	@overflow=$$($(call route_overflow,$(FLOW_DIR)/logs/place.log)); \
	  test -n "$$overflow" || { echo "place: no congestion table in the log"; false; }; \
	  echo "route_overflow $$overflow" >> $(FLOW_DIR)/reports/place_summary.txt
	cat $(FLOW_DIR)/reports/place_summary.txt

# PICTURE
# The routed design once it exists, else the placed one
PICTURE_DEF ?= $(firstword $(wildcard $(BACKEND_DIR)/eco.def) $(FLOW_DIR)/placed.def)

picture: $(FLOW_DIR)/placed.odb
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) IMAGE=doc/images/layout.png \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/picture.log; false; }

# CHECKS
ci-flow: $(FLOW_DIR)/placed.odb

check-floorplan: $(FLOW_DIR)/placed.odb check-floorplan-bad
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/floorplan.def --placed $(FLOW_DIR)/placed.def \
	  --summary $(FLOW_DIR)/reports/place_summary.txt --lef $(LEFS)

# The bad floorplan must fail the check, with each of its planted faults named
check-floorplan-bad:
	python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def --lef $(LEFS) \
	  > $(FLOW_DIR)/check_floorplan_bad.txt 2>&1; test $$? -eq 1
	python3 scripts/check_floorplan.py --expect tests/cases/floorplan_bad.expect $(FLOW_DIR)/check_floorplan_bad.txt

equivalence: $(FLOW_DIR)/placed.odb
	$(call run_equiv,$(FLOW_DIR)/placed.v)

ci:
	scripts/ci.sh

# SIGN-OFF
# The layout to GDS with its hand-off views, then the sign-off command and the project's own checks at
# level marengo_tjd_compact, release 3.0: the 130 MHz grade on the compact outline. The script records the
# level's verdict, and this target fails if the level failed. Releases 1.0 to 2.0 are signed off at their
# own commits (README).
SIGNOFF_LEVELS ?= marengo_tjd_compact

.PHONY: signoff-marengo_tjd_compact

signoff:
	rm -f $(foreach level,$(SIGNOFF_LEVELS),build/signoff-own/$(level)/verdict)
	$(foreach level,$(SIGNOFF_LEVELS),$(MAKE) signoff-$(level) &&) true
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  cat build/signoff-own/$$level/verdict 2>/dev/null || { echo "$$level: not judged"; status=1; }; \
	  grep -q ' 0 failed$$' build/signoff-own/$$level/verdict 2>/dev/null || status=1; \
	done; exit $$status

signoff-marengo_tjd_compact: eco views
	-scripts/signoff.sh marengo_tjd_compact
