.PHONY: views-commit

# COMMITTED VIEWS
# The abstract, the timing models and the constraints of each mode are kept in views/, and the
# sign-off rebuilt check holds each copy equal to the one the views stage writes. The GDS, the
# netlist and the SPEF stay in the build folder.
VIEWS_DIR ?= $(BACKEND_DIR)/views
COMMITTED_VIEWS = marengo_tjd.lef $(foreach corner,$(VIEW_CORNERS),marengo_tjd_$(corner).lib) \
  marengo_tjd_func.sdc marengo_tjd_shift.sdc

views-commit: $(VIEWS_DIR)/marengo_tjd.lef
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/
	cd views && sha256sum $(COMMITTED_VIEWS)
