BACKEND_DIR := build/backend
PLACED_DB ?= $(FLOW_DIR)/placed.odb

# The constraints are found here, since the Makefile may include this file ahead of its own lists
SESSION_SCRIPTS := flow/session.tcl flow/settings.tcl flow/kit.tcl $(wildcard constraints/*.sdc)
CTS_HOOK ?= $(wildcard tools/hooks/cts.tcl)
REPAIR_HOOK ?= $(wildcard tools/hooks/repair.tcl)
ROUTE_HOOK ?= $(wildcard tools/hooks/route.tcl)
ECO_SCRIPTS := $(sort $(wildcard eco/*.tcl))

export FLOW_HOME PDK_ROOT

.PHONY: stitch cts repair route finish eco views backend backend-checks backend-checks-bad \
  check-clocks check-trunks scan-shift-sim equivalence-final

stitch: $(BACKEND_DIR)/stitched.odb
cts: $(BACKEND_DIR)/cts.odb
repair: $(BACKEND_DIR)/repaired.odb
route: $(BACKEND_DIR)/routed.odb
finish: $(BACKEND_DIR)/final.odb
eco: $(BACKEND_DIR)/eco.odb
views: $(BACKEND_DIR)/views/marengo_tjd.lef
backend: views

$(BACKEND_DIR)/logs:
	mkdir -p $@

# CONTENT STAMPS
# As in the flow through placement: a stage runs again only when the content of its inputs changes
define backend_stamp
$(BACKEND_DIR)/$(1).sha: $(2) FORCE | $(BACKEND_DIR)/logs
	@{ echo "$(TOOL_VERSIONS)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call backend_stamp,stitch,$(PLACED_DB) flow/stitch.tcl flow/scan.tcl $(SESSION_SCRIPTS)))
$(eval $(call backend_stamp,cts,$(BACKEND_DIR)/stitched.odb flow/cts.tcl flow/clocks.tcl $(CTS_HOOK) $(SESSION_SCRIPTS)))
$(eval $(call backend_stamp,repair,$(BACKEND_DIR)/cts.odb flow/repair.tcl flow/clocks.tcl $(REPAIR_HOOK) $(SESSION_SCRIPTS)))
$(eval $(call backend_stamp,route,$(BACKEND_DIR)/repaired.odb flow/route.tcl $(ROUTE_HOOK) $(SESSION_SCRIPTS)))
$(eval $(call backend_stamp,finish,$(BACKEND_DIR)/routed.odb flow/finish.tcl flow/gds.tcl flow/merge_gds.py $(SESSION_SCRIPTS)))
$(eval $(call backend_stamp,eco,$(BACKEND_DIR)/final.odb flow/eco.tcl flow/clocks.tcl flow/parasitics.tcl $(REPAIR_HOOK) flow/gds.tcl flow/merge_gds.py $(ECO_SCRIPTS) $(SESSION_SCRIPTS)))
$(eval $(call backend_stamp,views,$(BACKEND_DIR)/eco.odb flow/views.tcl $(SESSION_SCRIPTS)))

# STAGES
# Each stage reads the last one's database from BACKEND_DIR and writes its own there.
# Arguments: the stage's script, and the log's name if it differs.
backend_run = OUT_DIR=$(BACKEND_DIR) PLACED=$(PLACED_DB) $(if $(CTS_HOOK),CTS_HOOK=$(CTS_HOOK)) \
  $(if $(REPAIR_HOOK),REPAIR_HOOK=$(REPAIR_HOOK)) \
  $(if $(ROUTE_HOOK),ROUTE_HOOK=$(ROUTE_HOOK)) ECO_SCRIPTS="$(ECO_SCRIPTS)" \
  $(call run_pnr,flow/$(1).tcl) > $(BACKEND_DIR)/logs/$(or $(2),$(1)).log 2>&1 \
  || { tail -n 30 $(BACKEND_DIR)/logs/$(or $(2),$(1)).log; false; }

$(BACKEND_DIR)/stitched.odb: $(BACKEND_DIR)/stitch.sha
	$(call backend_run,stitch)
	grep '^stitch:' $(BACKEND_DIR)/logs/stitch.log

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.sha
	$(call backend_run,cts)
	cat $(BACKEND_DIR)/reports/cts_clocks.txt

$(BACKEND_DIR)/repaired.odb: $(BACKEND_DIR)/repair.sha
	$(call backend_run,repair)
	cat $(BACKEND_DIR)/reports/repair_slack.txt

# The last congestion table of the global router, after the repairs, must show at most the two tracks of
# overflow that the route stage allows (route(overflow_tracks)), and the detailed router no violation
last_overflow = awk '/GRT-0096/ {table = 1} table && /^Total/ {total = $$NF; table = 0} END {print total}' $(1)

$(BACKEND_DIR)/routed.odb: $(BACKEND_DIR)/route.sha
	$(call backend_run,route)
	grep '^route:' $(BACKEND_DIR)/logs/route.log
	@overflow=$$($(call last_overflow,$(BACKEND_DIR)/logs/route.log)); \
	  test -n "$$overflow" || { echo "route: no congestion table in the log"; rm -f $@; false; }; \
	  echo "route: overflow $$overflow in the last congestion table"; \
	  test "$$overflow" -le 2 || { rm -f $@; false; }
	cat $(BACKEND_DIR)/reports/route_slack.txt

$(BACKEND_DIR)/final.odb: $(BACKEND_DIR)/finish.sha
	$(call backend_run,finish)
	grep '^merge_gds:' $(BACKEND_DIR)/logs/finish.log

$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.sha
	$(call backend_run,eco)
	grep '^eco:' $(BACKEND_DIR)/logs/eco.log

# Each corner's timing model comes from a session of its own
VIEW_CORNERS := slow typical fast

$(BACKEND_DIR)/views/marengo_tjd.lef: $(BACKEND_DIR)/views.sha
	$(call backend_run,views)
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) $(call backend_run,views,views_$(corner)) &&) true
	grep -h '^views:' $(BACKEND_DIR)/logs/views*.log
	ls -l $(BACKEND_DIR)/views

# CHECKS
backend-checks: check-clocks check-trunks scan-shift-sim

# The clock check times with sign-off's parasitics of the same layout, so it follows a sign-off run
CLOCKS_SIGNOFF_RUN ?= build/signoff/marengo_tjd_compact

check-clocks: $(BACKEND_DIR)/eco.odb
	OUT_DIR=$(BACKEND_DIR) SIGNOFF_RUN=$(CLOCKS_SIGNOFF_RUN) DB=$(BACKEND_DIR)/eco.odb $(call run_pnr,scripts/check_clocks.tcl) \
	  > $(BACKEND_DIR)/logs/check_clocks.log 2>&1; status=$$?; grep '^check_clocks:' $(BACKEND_DIR)/logs/check_clocks.log; test $$status -eq 0

check-trunks: $(BACKEND_DIR)/eco.odb
	python3 scripts/check_trunks.py --def $(BACKEND_DIR)/eco.def --lef $(LEFS)

# Shift runs on the final netlist with zero delays and with each corner's delays
scan-shift-sim: $(BACKEND_DIR)/eco.odb
	scripts/scan_shift_sim --netlist $(BACKEND_DIR)/eco.v --out $(BACKEND_DIR)/scan_shift
	scripts/scan_shift_sim --netlist $(BACKEND_DIR)/eco.v --sdf $(BACKEND_DIR)/eco_slow.sdf --out $(BACKEND_DIR)/scan_shift_slow
	scripts/scan_shift_sim --netlist $(BACKEND_DIR)/eco.v --sdf $(BACKEND_DIR)/eco_fast.sdf --out $(BACKEND_DIR)/scan_shift_fast

# Each check must fail on its planted bad input, and for the planted reason
backend-checks-bad:
	python3 scripts/check_trunks.py --def tests/cases/trunks_bad.def --lef $(LEFS) > $(BACKEND_DIR)/check_trunks_bad.txt 2>&1; \
	  test $$? -eq 1 && grep -q 'clknet_bad_layer' $(BACKEND_DIR)/check_trunks_bad.txt && grep -q 'clknet_bad_width' $(BACKEND_DIR)/check_trunks_bad.txt
	mkdir -p $(BACKEND_DIR)/clocks_bad/reports
	OUT_DIR=$(BACKEND_DIR)/clocks_bad SIGNOFF_RUN=$(CLOCKS_SIGNOFF_RUN) DB=$(BACKEND_DIR)/eco.odb EDIT=tests/cases/clock_tree_bad.tcl $(call run_pnr,scripts/check_clocks.tcl) \
	  > $(BACKEND_DIR)/check_clocks_bad.txt 2>&1; test $$? -eq 1 && grep -q 'fe_clk .* skew .* over' $(BACKEND_DIR)/check_clocks_bad.txt
	scripts/scan_shift_sim --netlist $(BACKEND_DIR)/eco.v --plant tests/cases/scan_chain_bad.txt --out $(BACKEND_DIR)/scan_shift_bad \
	  > $(BACKEND_DIR)/scan_shift_bad.txt 2>&1; test $$? -eq 1 && grep -q 'chain 3 cycle' $(BACKEND_DIR)/scan_shift_bad.txt

# EQUIVALENCE
# The final netlist against the RTL, in a job folder of the back end's own
equivalence-final: EQUIV_DIR := $(BACKEND_DIR)/equiv
equivalence-final: $(BACKEND_DIR)/eco.odb
	$(call run_equiv,$(BACKEND_DIR)/eco.v)
