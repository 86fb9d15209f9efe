# INTEGRATION NOTES
# The tables of the integration notes come from one run's build folder, and RUN names that run in them
NOTES_BUILD ?= build
NOTES_LEVEL ?= marengo_tjd_compact
NOTES_OUT := doc/generated
NOTES_TECH_LEF = $(shell echo 'source flow/kit.tcl; puts $$tech_lef' | tclsh)

.PHONY: integration-tables

integration-tables:
	@test -n "$(RUN)" || { echo "integration-tables: give RUN=NAME, the run that made the build in $(NOTES_BUILD)"; false; }
	python3 scripts/integration_tables.py layout --run $(RUN) --level $(NOTES_LEVEL) --build $(NOTES_BUILD) --tech-lef $(NOTES_TECH_LEF) --out $(NOTES_OUT)
	python3 scripts/integration_tables.py shift --out $(NOTES_OUT)
