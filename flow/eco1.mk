# FUNCTIONAL ECO 1
ECO1_PATCH ?= eco/marengo_tjd_eco1.patch
ECO1_BASE_COMMIT ?= HEAD
ECO1_THREADS ?= 8
ECO1_DIR ?= build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_BACKEND := $(ECO1_DIR)/backend
ECO1_REPORTS := $(ECO1_DIR)/reports

# Release 1.0's synthesized netlist and routed database, with the eco stage's DEF, SPEF and netlist.
# They are built by the release stages when absent and never remade when present, since the ECO
# starts from the signed-off layout whatever the dates of later commits.
ECO1_BASE_NETLIST ?= $(FLOW_DIR)/synth.v
ECO1_BASE_DB ?= $(BACKEND_DIR)/eco.odb
ECO1_BASE_DEF ?= $(BACKEND_DIR)/eco.def
ECO1_BASE_SPEF ?= $(BACKEND_DIR)/eco.spef
ECO1_BASE_VERILOG ?= $(BACKEND_DIR)/eco.v
ECO1_BASE_MISSING = $(filter-out $(wildcard $(ECO1_BASE_NETLIST) $(ECO1_BASE_DB)),$(ECO1_BASE_NETLIST) $(ECO1_BASE_DB))

# Instance paths that the change is meant for; changed endpoints outside them are counted in the report
ECO1_SCOPE ?= u_detector.u_bmu.u_reestimator

ECO1_SCRIPTS := flow/eco1.tcl flow/clocks.tcl flow/ties.tcl flow/gds.tcl flow/merge_gds.py $(SESSION_SCRIPTS)
ECO1_LIBS = $(shell echo 'source flow/kit.tcl; puts [corner_libs slow]' | tclsh)

# The RTL, constraints and synthesis settings of the base commit, as blob hashes
ECO1_BASE_TREE = $(shell git ls-tree -r $(ECO1_BASE_COMMIT) -- rtl constraints design.json tools/synth.tcl flow/kit.tcl | sha256sum)

.PHONY: eco1-synth eco1-patch eco1 eco1-views

eco1-synth: $(ECO1_FLOW)/synth.v
eco1-patch: $(ECO1_DIR)/patch/edits.tcl
eco1: $(ECO1_BACKEND)/eco.odb
eco1-views: $(ECO1_BACKEND)/views/marengo_tjd.lef

$(ECO1_DIR)/logs:
	mkdir -p $@

# CONTENT STAMPS
# Arguments: the stage, files that are prerequisites, files hashed only, and a line of settings
define eco1_stamp
$(ECO1_DIR)/$(1).sha: $(2) FORCE | $(ECO1_DIR)/logs
	@{ echo "$(TOOL_VERSIONS)"; echo "$(4)"; sha256sum $(2) $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco1 $(1): inputs changed"; fi
endef

$(eval $(call eco1_stamp,synth,$(ECO1_PATCH),,$$(ECO1_BASE_TREE)))
$(eval $(call eco1_stamp,patch,$(ECO1_FLOW)/synth.v scripts/eco_patch.py $(ECO1_BASE_MISSING),$(ECO1_BASE_NETLIST) $(ECO1_BASE_DEF),$$(ECO1_LIBS) $(ECO1_SCOPE) $(ABC)))
$(eval $(call eco1_stamp,layout,$(ECO1_DIR)/patch/edits.tcl $(ECO1_SCRIPTS) $(ECO1_BASE_MISSING),$(ECO1_BASE_DB) $(ECO1_BASE_SPEF),$(ECO1_THREADS) $(ECO1_SCOPE)))
$(eval $(call eco1_stamp,views,$(ECO1_BACKEND)/eco.odb flow/views.tcl $(SESSION_SCRIPTS),,))

# SYNTHESIS
# The tracked files of the base commit with the patch applied, synthesized by the copy's own script
# and RTL list, so that only the patch differs from release 1.0
$(ECO1_FLOW)/synth.v: $(ECO1_DIR)/synth.sha
	rm -rf $(ECO1_SRC) $(ECO1_FLOW) && mkdir -p $(ECO1_SRC) $(ECO1_FLOW)
	git archive $(ECO1_BASE_COMMIT) | tar -x -C $(ECO1_SRC)
	patch -p1 --fuzz=0 --batch -d $(ECO1_SRC) < $(ECO1_PATCH) > $(ECO1_DIR)/logs/patch_rtl.log
	cd $(ECO1_SRC) && rtl=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') && \
	  $(call run_synth,$(abspath $(ECO1_FLOW)),$(FUNC_SDC),$$rtl) > $(abspath $(ECO1_DIR))/logs/synth.log 2>&1 \
	  || { tail -n 30 $(abspath $(ECO1_DIR))/logs/synth.log; false; }
	cat $(ECO1_FLOW)/reports/synth_units.txt

# FUNCTIONAL PATCH
# Changed cones of the new netlist against release 1.0's, as odb edits for the layout session
$(ECO1_DIR)/patch/edits.tcl: $(ECO1_DIR)/patch.sha
	mkdir -p $(ECO1_DIR)/patch $(ECO1_REPORTS)
	python3 scripts/eco_patch.py --old $(ECO1_BASE_NETLIST) --new $(ECO1_FLOW)/synth.v --layout $(ECO1_BASE_DEF) \
	  $(foreach lib,$(ECO1_LIBS),--lib $(lib)) $(foreach scope,$(ECO1_SCOPE),--scope $(scope)) \
	  --abc $(ABC) --work $(ECO1_DIR)/patch --tcl $@.new --report $(ECO1_REPORTS)/eco_patch.txt > $(ECO1_DIR)/logs/eco_patch.log 2>&1 \
	  || { tail -n 30 $(ECO1_DIR)/logs/eco_patch.log; false; }
	mv $@.new $@
	grep '^eco_patch:' $(ECO1_DIR)/logs/eco_patch.log

# LAYOUT
$(ECO1_BACKEND)/eco.odb: $(ECO1_DIR)/layout.sha
	mkdir -p $(ECO1_BACKEND)
	OUT_DIR=$(ECO1_BACKEND) BASE_DB=$(ECO1_BASE_DB) BASE_SPEF=$(ECO1_BASE_SPEF) EDITS=$(ECO1_DIR)/patch/edits.tcl \
	  ECO_THREADS=$(ECO1_THREADS) ECO_SCOPE="$(ECO1_SCOPE)" $(call run_pnr,flow/eco1.tcl) > $(ECO1_DIR)/logs/layout.log 2>&1 \
	  || { tail -n 30 $(ECO1_DIR)/logs/layout.log; false; }
	grep '^eco1:' $(ECO1_DIR)/logs/layout.log

# HAND-OFF VIEWS
# The release's views script, pointed at the ECO's folder
$(ECO1_BACKEND)/views/marengo_tjd.lef: $(ECO1_DIR)/views.sha
	OUT_DIR=$(ECO1_BACKEND) $(call run_pnr,flow/views.tcl) > $(ECO1_DIR)/logs/views.log 2>&1 \
	  || { tail -n 30 $(ECO1_DIR)/logs/views.log; false; }
	$(foreach corner,$(VIEW_CORNERS),OUT_DIR=$(ECO1_BACKEND) VIEW_CORNER=$(corner) $(call run_pnr,flow/views.tcl) \
	  > $(ECO1_DIR)/logs/views_$(corner).log 2>&1 || { tail -n 30 $(ECO1_DIR)/logs/views_$(corner).log; false; } &&) true
	grep -h '^views:' $(ECO1_DIR)/logs/views*.log

# RECORDS OF THE ECO
# The frozen comparison's exceptions by group, from the stage's change list, and the layout picture
# with the changed cells marked. Both are committed after a change of the ECO.
.PHONY: eco1-frozen eco1-picture eco1-views-commit

eco1-frozen: $(ECO1_BACKEND)/eco.odb
	python3 scripts/eco_frozen.py --changes $(ECO1_BACKEND)/reports/eco1_changes.txt --start $(ECO1_BASE_DEF) \
	  --scope $(ECO1_SCOPE) --out signoff/marengo_tjd_eco1.frozen.toml

ECO1_PICTURE ?= doc/images/eco1_layout.png

eco1-picture: $(ECO1_BACKEND)/eco.odb
	python3 scripts/eco_picture.py --base-def $(ECO1_BASE_DEF) --def $(ECO1_BACKEND)/eco.def \
	  --changes $(ECO1_BACKEND)/reports/eco1_changes.txt --lef $(LEFS) --out $(ECO1_PICTURE)

eco1-views-commit: $(ECO1_BACKEND)/views/marengo_tjd.lef
	mkdir -p views/eco1
	cp $(addprefix $(ECO1_BACKEND)/views/,$(COMMITTED_VIEWS)) views/eco1/
	cd views/eco1 && sha256sum $(COMMITTED_VIEWS)

# The level's design description, with every path in its patched copy
$(ECO1_DIR)/design.json: $(ECO1_FLOW)/synth.v scripts/eco_design.py
	python3 scripts/eco_design.py --source $(ECO1_SRC) --out $@
