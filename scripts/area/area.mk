# AREA SURVEY
# Where one build's area goes, and its pictures, for the record of the run named AREA_RUN
AREA_DIR := build/area
AREA_BUILD ?= build
AREA_RUN ?= $(error AREA_RUN names the run whose build is read)
AREA_CASES := tests/cases/area
AREA_NAME = $(subst -,_,$(AREA_RUN))

.PHONY: area-survey area-pictures area-survey-bad

area-survey:
	python3 scripts/area/survey.py --synth $(AREA_BUILD)/flow/synth.v --def $(AREA_BUILD)/backend/eco.def --lef $(LEFS) \
	  --route-log $(AREA_BUILD)/backend/logs/route.log --congestion $(AREA_BUILD)/backend/reports/route_congestion.rpt \
	  --run $(AREA_RUN) --out doc/generated/area_survey_$(AREA_NAME).rst

# The floorplan with the trunk nets on the final layout; the congestion map of the route stage's global route
# on the repaired placement; the units on the final layout
area-pictures:
	python3 scripts/area/picture.py --def $(AREA_BUILD)/backend/eco.def --lef $(LEFS) --mode floorplan \
	  --out doc/images/floorplan_$(AREA_NAME).png
	python3 scripts/area/picture.py --def $(AREA_BUILD)/backend/repaired.def --lef $(LEFS) --mode congestion \
	  --congestion $(AREA_BUILD)/backend/reports/route_congestion.rpt --route-log $(AREA_BUILD)/backend/logs/route.log \
	  --out doc/images/congestion_$(AREA_NAME).png
	python3 scripts/area/picture.py --def $(AREA_BUILD)/backend/eco.def --lef $(LEFS) --mode units \
	  --out doc/images/units_$(AREA_NAME).png

# The small case must give its five classes, and a cut DEF must stop the survey with its reason
area-survey-bad:
	@mkdir -p $(AREA_DIR)
	python3 scripts/area/survey.py --synth $(AREA_CASES)/small.v --def $(AREA_CASES)/small.def --lef $(LEFS) \
	  --route-log $(AREA_CASES)/route.log --run small --out $(AREA_DIR)/small.rst
	grep -q 'scan enable tree (repair buffers from the scan_en port)' $(AREA_DIR)/small.rst
	grep -A 2 '^   \* - Total standard cells' $(AREA_DIR)/small.rst | grep -q -- '- 4$$'
	rm -f $(AREA_DIR)/cut.rst
	python3 scripts/area/survey.py --synth $(AREA_CASES)/small.v --def $(AREA_CASES)/cut.def --lef $(LEFS) \
	  --route-log $(AREA_CASES)/route.log --run cut --out $(AREA_DIR)/cut.rst 2> $(AREA_DIR)/cut.txt; test $$? -eq 2
	grep -q 'AREA SURVEY ERROR .*cut.def: no COMPONENTS section' $(AREA_DIR)/cut.txt
	test ! -e $(AREA_DIR)/cut.rst

# PATH CLASSES
# Every setup endpoint of one database below 3 ns of slack, sorted into the plan's path classes: with SPEED_SPEF
# on extracted parasitics, without it on the placement's own estimate
SPEED_DB ?= $(AREA_BUILD)/backend/eco.odb
SPEED_SPEF ?=
SPEED_DIR := build/speed

.PHONY: speed-survey
speed-survey:
	@mkdir -p $(SPEED_DIR)
	DB=$(SPEED_DB) SPEF=$(SPEED_SPEF) CORNER=slow OUT=$(SPEED_DIR)/$(AREA_NAME) SURVEY_SLACK=3.0 \
	  $(call run_pnr,scripts/speed/survey.tcl) > $(SPEED_DIR)/$(AREA_NAME).log 2>&1 \
	  || { tail -n 20 $(SPEED_DIR)/$(AREA_NAME).log; false; }
	python3 scripts/speed/classify.py $(SPEED_DIR)/$(AREA_NAME).tsv --title "Path classes of run $(AREA_RUN)" \
	  > $(SPEED_DIR)/$(AREA_NAME).rst
	cat $(SPEED_DIR)/$(AREA_NAME).rst
