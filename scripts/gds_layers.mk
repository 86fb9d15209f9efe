GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_PLANTS := tests/cases/gds_layers/plants.txt
OUT ?= build/gds_layers

.PHONY: gds-layers gds-layers-bad

# METAL-ONLY COMPARISON
# Changed routing layers are listed, and any change on a base layer, to a subcell or to a cell
# instance of the top cell fails.
gds-layers:
	@test -n "$(BASE)" && test -n "$(NEW)" || { echo "gds-layers: give BASE=FILE and NEW=FILE"; false; }
	$(GDS_PYTHON) scripts/gds_layers.py $(BASE) $(NEW) --report $(OUT)/gds_layers.txt

# PLANTED CASES
# Copies of BASE are written into OUT with the changes of the cases file. The two routing changes
# must pass and list their layers, and every planted base-layer change must fail, naming it.
gds-layers-bad:
	@test -f "$(BASE)" || { echo "gds-layers-bad: give BASE=FILE, a routed GDS of the design"; false; }
	@case "$(abspath $(BASE))" in "$(abspath $(OUT))"/*) echo "gds-layers-bad: OUT holds BASE"; false;; esac
	mkdir -p $(OUT)
	$(GDS_PYTHON) scripts/gds_plant.py $(BASE) $(GDS_PLANTS) $(OUT)
	$(GDS_PYTHON) scripts/gds_layers.py $(BASE) $(BASE) --report $(OUT)/same.txt > /dev/null
	tail -n 1 $(OUT)/same.txt | grep -qx 'changed layers: none'
	$(GDS_PYTHON) scripts/gds_layers.py $(BASE) $(OUT)/metal2_wire.gds --report $(OUT)/metal2_wire.txt > /dev/null
	grep -q 'LAYER Metal2.drawing (10/0): added 1, removed 0' $(OUT)/metal2_wire.txt
	tail -n 1 $(OUT)/metal2_wire.txt | grep -qx 'changed layers: Metal2.drawing (10/0)'
	$(GDS_PYTHON) scripts/gds_layers.py $(BASE) $(OUT)/via1_added.gds --report $(OUT)/via1_added.txt > /dev/null
	grep -q 'LAYER Via1.drawing (19/0): added 1, removed 0' $(OUT)/via1_added.txt
	tail -n 1 $(OUT)/via1_added.txt | grep -qx 'changed layers: Metal1.drawing (8/0) Metal2.drawing (10/0) Via1.drawing (19/0)'
	$(GDS_PYTHON) scripts/gds_layers.py $(BASE) $(OUT)/metal2_wire.gds --base-layers Metal2 \
	  --report $(OUT)/metal2_as_base.txt > /dev/null; test $$? -eq 1
	grep -q 'GDS LAYERS FAIL base layer Metal2.drawing (10/0) differs' $(OUT)/metal2_as_base.txt
	$(GDS_PYTHON) scripts/gds_layers.py $(BASE) $(OUT)/gatpoly_box.gds --report $(OUT)/gatpoly_box.txt > /dev/null; \
	  test $$? -eq 1
	grep -q 'GDS LAYERS FAIL base layer GatPoly.drawing (5/0) differs' $(OUT)/gatpoly_box.txt
	$(GDS_PYTHON) scripts/gds_layers.py $(BASE) $(OUT)/moved_spare.gds --report $(OUT)/moved_spare.txt > /dev/null; \
	  test $$? -eq 1
	grep -q 'GDS LAYERS FAIL instance spare_u_detector_u_bmu_84 moved' $(OUT)/moved_spare.txt
	grep -q 'GDS LAYERS FAIL base layer Activ.drawing (1/0) differs' $(OUT)/moved_spare.txt
	$(GDS_PYTHON) scripts/gds_layers.py $(BASE) $(OUT)/cell_activ.gds --report $(OUT)/cell_activ.txt > /dev/null; \
	  test $$? -eq 1
	grep -q 'CELL sg13g2_nand2_1 differs: Activ.drawing (1/0)' $(OUT)/cell_activ.txt
	$(GDS_PYTHON) scripts/gds_layers.py $(BASE) $(OUT)/unnamed_layer.gds --report $(OUT)/unnamed_layer.txt > /dev/null; \
	  test $$? -eq 2
	grep -q 'GDS LAYERS ERROR layers not named in the layer map: 255/0' $(OUT)/unnamed_layer.txt
	$(GDS_PYTHON) scripts/gds_layers.py $(BASE) $(GDS_PLANTS) --report $(OUT)/unreadable.txt > /dev/null; test $$? -eq 2
	grep -q 'GDS LAYERS ERROR cannot read' $(OUT)/unreadable.txt
	@echo "gds-layers-bad: every planted case gave the expected result"
