# METAL-ONLY ECO OF RELEASE 1.3
# The taps held bits, made of release 1.2's spare cells on its routed database. The main sources stay
# release 1.2; the change's RTL, model, documents, bench and cases are the patch, applied to a copy.
ECO2_PATCH ?= eco/marengo_tjd_eco2.patch
ECO2_BASE_COMMIT ?= HEAD
ECO2_DIR ?= build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_BACKEND := $(ECO2_DIR)/backend

# Release 1.2's routed layout, which the release stages build from the main sources
ECO2_BASE_DB ?= $(BACKEND_DIR)/eco.odb
ECO2_BASE_DEF ?= $(BACKEND_DIR)/eco.def
ECO2_BASE_GDS ?= $(BACKEND_DIR)/eco.gds

ECO2_ROUTE_SCRIPTS := flow/eco2_route.tcl flow/eco2_patch.tcl flow/settings.tcl flow/kit.tcl
ECO2_FINISH_SCRIPTS := flow/eco2_finish.tcl flow/eco2_patch.tcl flow/gds.tcl flow/merge_gds.py $(SESSION_SCRIPTS)

# The RTL, constraints and synthesis settings of the base commit, as blob hashes
ECO2_BASE_TREE = $(shell git ls-tree -r $(ECO2_BASE_COMMIT) -- rtl constraints design.json tools/synth.tcl flow/kit.tcl \
  tb tests/cases model doc | sha256sum)

.PHONY: eco2-src eco2-synth eco2 eco2-views eco2-gds-layers eco2-gds-layers-bad eco2-picture eco2-views-commit \
  eco2-reset-shift-bad eco2-flops

eco2-src: $(ECO2_DIR)/design.json
eco2-synth: $(ECO2_FLOW)/synth.v
eco2: $(ECO2_BACKEND)/eco.odb
eco2-views: $(ECO2_BACKEND)/views/marengo_tjd.lef

$(ECO2_DIR)/logs:
	mkdir -p $@

# CONTENT STAMPS
# Arguments: the stage, files that are prerequisites, files hashed only, and a line of settings
define eco2_stamp
$(ECO2_DIR)/$(1).sha: $(2) FORCE | $(ECO2_DIR)/logs
	@{ echo "$(TOOL_VERSIONS)"; echo "$(4)"; sha256sum $(2) $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco2 $(1): inputs changed"; fi
endef

$(eval $(call eco2_stamp,src,$(ECO2_PATCH) scripts/eco_design.py,,$$(ECO2_BASE_TREE)))
$(eval $(call eco2_stamp,synth,$(ECO2_DIR)/design.json,,))
$(eval $(call eco2_stamp,route,$(ECO2_ROUTE_SCRIPTS) $(ECO2_BASE_DB),$(ECO2_BASE_DEF),))
$(eval $(call eco2_stamp,finish,$(ECO2_BACKEND)/eco2_scratch.def scripts/eco2_splice.py $(ECO2_FINISH_SCRIPTS),$(ECO2_BASE_DEF),))
$(eval $(call eco2_stamp,views,$(ECO2_BACKEND)/eco.odb flow/views.tcl $(SESSION_SCRIPTS),,))

# PATCHED COPY
# The tracked files of the base commit with the patch applied, and the level's design description
$(ECO2_DIR)/design.json: $(ECO2_DIR)/src.sha
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	git archive $(ECO2_BASE_COMMIT) | tar -x -C $(ECO2_SRC)
	patch -p1 --fuzz=0 --batch -d $(ECO2_SRC) < $(ECO2_PATCH) > $(ECO2_DIR)/logs/patch.log
	python3 scripts/eco_design.py --source $(ECO2_SRC) --out $@

# SYNTHESIS
# The patched RTL by the copy's own script and file list: the reference of the equivalence check
$(ECO2_FLOW)/synth.v: $(ECO2_DIR)/synth.sha
	rm -rf $(ECO2_FLOW) && mkdir -p $(ECO2_FLOW)
	cd $(ECO2_SRC) && rtl=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') && \
	  $(call run_synth,$(abspath $(ECO2_FLOW)),$(FUNC_SDC),$$rtl) > $(abspath $(ECO2_DIR))/logs/synth.log 2>&1 \
	  || { tail -n 30 $(abspath $(ECO2_DIR))/logs/synth.log; false; }
	cat $(ECO2_FLOW)/reports/synth_units.txt

# LAYOUT
# The scratch session routes the changed nets, the splice puts their wiring into release 1.2's DEF and
# fails on any routing violation that names them, and the finish session checks, times and streams it.
$(ECO2_BACKEND)/eco2_scratch.def: $(ECO2_DIR)/route.sha
	mkdir -p $(ECO2_BACKEND)
	OUT_DIR=$(ECO2_BACKEND) BASE_DEF=$(ECO2_BASE_DEF) $(call run_pnr,flow/eco2_route.tcl) > $(ECO2_DIR)/logs/route.log 2>&1 \
	  || { tail -n 30 $(ECO2_DIR)/logs/route.log; rm -f $@; false; }
	grep '^eco2:' $(ECO2_DIR)/logs/route.log

$(ECO2_BACKEND)/eco.odb: $(ECO2_DIR)/finish.sha
	python3 scripts/eco2_splice.py --base $(ECO2_BASE_DEF) --scratch $(ECO2_BACKEND)/eco2_scratch.def \
	  --changed $(ECO2_BACKEND)/reports/eco2_changed_nets.txt --released $(ECO2_BACKEND)/reports/eco2_released_ties.txt \
	  --branches $(ECO2_BACKEND)/reports/eco2_branches.txt --drc $(ECO2_BACKEND)/reports/eco2_route_drc.rpt \
	  --out $(ECO2_BACKEND)/eco.def
	OUT_DIR=$(ECO2_BACKEND) $(call run_pnr,flow/eco2_finish.tcl) > $(ECO2_DIR)/logs/finish.log 2>&1 \
	  || { tail -n 30 $(ECO2_DIR)/logs/finish.log; false; }
	grep '^eco2:' $(ECO2_DIR)/logs/finish.log
	grep '^merge_gds:' $(ECO2_DIR)/logs/finish.log

# HAND-OFF VIEWS
# The release's views script, pointed at the ECO's folder, each corner's timing model in a session of its own
$(ECO2_BACKEND)/views/marengo_tjd.lef: $(ECO2_DIR)/views.sha
	OUT_DIR=$(ECO2_BACKEND) $(call run_pnr,flow/views.tcl) > $(ECO2_DIR)/logs/views.log 2>&1 \
	  || { tail -n 30 $(ECO2_DIR)/logs/views.log; false; }
	$(foreach corner,$(VIEW_CORNERS),OUT_DIR=$(ECO2_BACKEND) VIEW_CORNER=$(corner) $(call run_pnr,flow/views.tcl) \
	  > $(ECO2_DIR)/logs/views_$(corner).log 2>&1 || { tail -n 30 $(ECO2_DIR)/logs/views_$(corner).log; false; } &&) true
	grep -h '^views:' $(ECO2_DIR)/logs/views*.log

eco2-views-commit: $(ECO2_BACKEND)/views/marengo_tjd.lef
	mkdir -p views/eco2
	cp $(addprefix $(ECO2_BACKEND)/views/,$(COMMITTED_VIEWS)) views/eco2/
	cd views/eco2 && sha256sum $(COMMITTED_VIEWS)

# RESET IN SCAN SHIFT
# The used spare flops are on no chain, so the reset check judges them without the load by shift
ECO2_FLOPS = $(shell awk '/^set eco2\(pins\)/ {pins = 1} pins && $$1 ~ /^spare_/ && $$2 == "D" {print $$1}' flow/eco2_patch.tcl | paste -sd, -)

eco2-flops:
	@echo $(ECO2_FLOPS)

# A copy of the ECO's netlist with one used flop's reset pin tied high must fail, naming the flop
eco2-reset-shift-bad: $(ECO2_BACKEND)/eco.odb
	mkdir -p $(ECO2_DIR)/reset_shift_bad
	flop=$$(echo "$(ECO2_FLOPS)" | cut -d, -f1) && \
	  python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    start = text.index(' ' + sys.argv[2] + ' ('); end = text.index(';', start); \
	    cell = re.sub(r'\.RESET_B\([^)]*\)', '.RESET_B(1\'b1)', text[start:end]); \
	    open(sys.argv[3], 'w').write(text[:start] + cell + text[end:])" \
	    $(ECO2_BACKEND)/eco.v $$flop $(ECO2_DIR)/reset_shift_bad/eco.v && \
	  scripts/reset_shift_sim --netlist $(ECO2_DIR)/reset_shift_bad/eco.v --off-chain $(ECO2_FLOPS) \
	    --out $(ECO2_DIR)/reset_shift_bad > $(ECO2_DIR)/reset_shift_bad.txt 2>&1; test $$? -eq 1 && \
	  grep -q "reset_shift: FAIL: $$flop, listed as on no chain, does not take its reset from rst_n" $(ECO2_DIR)/reset_shift_bad.txt
	@echo "eco2-reset-shift-bad: the copy with a used spare flop's reset tied fails"

# MASKS
# Every layer of the ECO's GDS against release 1.2's, shape by shape: base layers, cells and their
# places must be equal, and the report lists the routing layers that changed
eco2-gds-layers: $(ECO2_BACKEND)/eco.odb
	$(MAKE) gds-layers BASE=$(ECO2_BASE_GDS) NEW=$(ECO2_BACKEND)/eco.gds OUT=$(ECO2_DIR)/gds_layers

eco2-gds-layers-bad: $(ECO2_BACKEND)/eco.odb
	$(MAKE) gds-layers-bad BASE=$(ECO2_BACKEND)/eco.gds OUT=$(ECO2_DIR)/gds_layers_bad

# LAYOUT PICTURE
# The whole die with the used spares by function group and the wiring that the change adds, zoomed
# where the change sits. The picture is committed after a change of the ECO.
ECO2_PICTURE ?= doc/images/eco2_layout.png
ECO2_PICTURE_REPORTS := $(addprefix $(ECO2_BACKEND)/reports/,eco2_changed_nets.txt eco2_branches.txt eco2_released_ties.txt)

eco2-picture: $(ECO2_BASE_DEF) $(ECO2_BACKEND)/eco.def flow/eco2_patch.tcl $(ECO2_PICTURE_REPORTS)
	python3 scripts/eco2_picture.py --base-def $(ECO2_BASE_DEF) --def $(ECO2_BACKEND)/eco.def \
	  --patch flow/eco2_patch.tcl --changed $(ECO2_BACKEND)/reports/eco2_changed_nets.txt \
	  --branches $(ECO2_BACKEND)/reports/eco2_branches.txt --released $(ECO2_BACKEND)/reports/eco2_released_ties.txt \
	  --lef $(LEFS) --out $(ECO2_PICTURE)
