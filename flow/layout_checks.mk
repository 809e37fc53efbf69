# Layout views of both levels: supply pins in the LEF, read-back of the LEF and the GDS

LAYOUT_WORK     ?= $(HANDOFF_WORK)/layout
LAYOUT_TECH_LEF  = $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef
LEF_SUPPLY_PINS  = openroad -python -no_splash -exit scripts/lef_supply_pins.py
GDS_READ         = openroad -python -no_splash -exit scripts/gds_read.py --tech-lef $(LAYOUT_TECH_LEF) \
                   --layer-map $(KIT_PLATFORM)/KLayout/asap7.lyt --layer-properties $(KIT_PLATFORM)/KLayout/asap7.lyp
BREAK_GDS        = openroad -python -no_splash -exit tests/cases/handoff_bad/break_gds.py

.PHONY: cull_unit-lef-supply-pins slice-handoff-read slice-handoff-read-selftest
.PHONY: cull_unit-gds-read cull_unit-gds-read-selftest slice-gds-read slice-gds-read-selftest layout-checks

# Supply pins of the top at its bumps
# The abstract's own supply pins are only the strap ends at the die's edges.
# This adds, for each bump of the sign-off configuration, the strap that it
# lands on, and clips the obstruction to the outline. Run again, it adds nothing.
# The views stage (cull_unit-top-views) ends with it.
TOP_LEF_SUPPLY_PINS = $(LEF_SUPPLY_PINS) --lef $(TOP_VIEWS)/cull_unit.lef --database $(TOP_FINAL_RESULTS)/6_final.odb \
                      --power-config signoff/cull_unit.toml

cull_unit-lef-supply-pins:
	$(TOP_LEF_SUPPLY_PINS)

# The slice's views read back as the top's are
# The slice has no bumps; the top reaches its M5 straps, so every one of them
# must be a supply pin.
slice-handoff-read:
	HANDOFF_LEVEL=cull_slice HANDOFF_VIEWS=$(HANDOFF_DIR)/cull_slice TECH_LEF=$(LAYOUT_TECH_LEF) STRAP_LAYER=M5 \
	    DATABASE=$(SLICE_SCAN_RESULTS)/6_final.odb $(HANDOFF_READ)

# A copy of the slice's views with one M5 strap taken out of the supply pins
# and the M5 obstruction 1 um past the north edge, which must fail
slice-handoff-read-selftest:
	rm -rf $(LAYOUT_WORK)/slice_read_bad && mkdir -p $(LAYOUT_WORK)/slice_read_bad
	cp $(HANDOFF_DIR)/cull_slice/* $(LAYOUT_WORK)/slice_read_bad/
	$(PYTHON) tests/cases/handoff_bad/break_lef.py --lef $(LAYOUT_WORK)/slice_read_bad/cull_slice.lef \
	    --drop-strap M5 --obstruction-past M5
	if HANDOFF_LEVEL=cull_slice HANDOFF_VIEWS=$(LAYOUT_WORK)/slice_read_bad TECH_LEF=$(LAYOUT_TECH_LEF) STRAP_LAYER=M5 \
	    DATABASE=$(SLICE_SCAN_RESULTS)/6_final.odb $(HANDOFF_READ) > $(LAYOUT_WORK)/slice_read_bad.log 2>&1; then \
	    echo "handoff_read passed broken slice views"; exit 1; fi
	grep -q '^FAIL straps on M5 outside the LEF.s supply pins: 1, ' $(LAYOUT_WORK)/slice_read_bad.log
	grep -q '^FAIL LEF obstruction past the outline: M5 ' $(LAYOUT_WORK)/slice_read_bad.log
	grep -q '^handoff read cull_slice: FAIL' $(LAYOUT_WORK)/slice_read_bad.log
	rm -rf $(LAYOUT_WORK)/slice_read_bad
	@echo "slice-handoff-read-selftest: the missing strap and the obstruction past the edge were caught"

# GDS of each level against its LEF and routed database
cull_unit-gds-read:
	$(GDS_READ) --gds $(HANDOFF_DIR)/cull_unit/cull_unit.gds --lef $(HANDOFF_DIR)/cull_unit/cull_unit.lef \
	    --database $(TOP_FINAL_RESULTS)/6_final.odb --block-gds cull_slice=$(SLICE_SCAN_RESULTS)/6_final.gds

slice-gds-read:
	$(GDS_READ) --gds $(HANDOFF_DIR)/cull_slice/cull_slice.gds --lef $(HANDOFF_DIR)/cull_slice/cull_slice.lef \
	    --database $(SLICE_SCAN_RESULTS)/6_final.odb

# A copy of the top's GDS with its top cell renamed and a slice 0.054 um east
cull_unit-gds-read-selftest:
	mkdir -p $(LAYOUT_WORK)
	$(BREAK_GDS) --gds $(HANDOFF_DIR)/cull_unit/cull_unit.gds --out $(LAYOUT_WORK)/cull_unit_bad.gds --cell cull_slice
	if $(GDS_READ) --gds $(LAYOUT_WORK)/cull_unit_bad.gds --lef $(HANDOFF_DIR)/cull_unit/cull_unit.lef \
	    --database $(TOP_FINAL_RESULTS)/6_final.odb --block-gds cull_slice=$(SLICE_SCAN_RESULTS)/6_final.gds \
	    > $(LAYOUT_WORK)/cull_unit_bad.log 2>&1; then \
	    echo "gds_read passed a broken top GDS"; exit 1; fi
	grep -q '^FAIL the top cell is not named cull_unit' $(LAYOUT_WORK)/cull_unit_bad.log
	grep -q '^FAIL cull_slice references differ from the database: .* database ' $(LAYOUT_WORK)/cull_unit_bad.log
	grep -q '^gds read cull_unit: FAIL' $(LAYOUT_WORK)/cull_unit_bad.log
	rm -f $(LAYOUT_WORK)/cull_unit_bad.gds
	@echo "cull_unit-gds-read-selftest: the renamed top cell and the moved slice were caught"

# The same on the slice, with a position bank moved
slice-gds-read-selftest:
	mkdir -p $(LAYOUT_WORK)
	$(BREAK_GDS) --gds $(HANDOFF_DIR)/cull_slice/cull_slice.gds --out $(LAYOUT_WORK)/cull_slice_bad.gds --cell fakeram7_128x64
	if $(GDS_READ) --gds $(LAYOUT_WORK)/cull_slice_bad.gds --lef $(HANDOFF_DIR)/cull_slice/cull_slice.lef \
	    --database $(SLICE_SCAN_RESULTS)/6_final.odb > $(LAYOUT_WORK)/cull_slice_bad.log 2>&1; then \
	    echo "gds_read passed a broken slice GDS"; exit 1; fi
	grep -q '^FAIL the top cell is not named cull_slice' $(LAYOUT_WORK)/cull_slice_bad.log
	grep -q '^FAIL fakeram7_128x64 references differ from the database: .* database ' $(LAYOUT_WORK)/cull_slice_bad.log
	grep -q '^gds read cull_slice: FAIL' $(LAYOUT_WORK)/cull_slice_bad.log
	rm -f $(LAYOUT_WORK)/cull_slice_bad.gds
	@echo "slice-gds-read-selftest: the renamed top cell and the moved bank were caught"

layout-checks: slice-handoff-read slice-handoff-read-selftest slice-gds-read slice-gds-read-selftest \
    cull_unit-gds-read cull_unit-gds-read-selftest
