# Layout pictures for the README and the run records

PICTURE_DIR  = $(BUILD)/pictures
PICTURE_LEFS = $(abspath $(PLATFORM_COPY))/lef

.PHONY: picture-unit-place picture-slice-place

# usage: $(call layout_picture,ODB,PNG,EXTRA_LEFS)
define layout_picture
	mkdir -p $(PICTURE_DIR)
	echo "read_db $(1)" > $(PICTURE_DIR)/def.tcl
	echo "write_def $(PICTURE_DIR)/$(notdir $(2)).def" >> $(PICTURE_DIR)/def.tcl
	openroad -no_init -no_splash -exit $(PICTURE_DIR)/def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(2) $(PICTURE_DIR)/$(notdir $(2)).def \
	    $(PICTURE_LEFS)/asap7_tech_1x_201209.lef $$(ls $(PICTURE_LEFS)/*.lef | grep -v tech) $(3) --width 640
endef

picture-unit-place:
	$(call layout_picture,$(TOP_RESULTS)/3_place.odb,runs/cull_unit_place.png,$(abspath $(TOP_DIR))/slice_views/cull_slice.lef)

picture-slice-place:
	$(call layout_picture,$(SLICE_RESULTS)/3_place.odb,runs/cull_slice_place.png,)

# The routed top, slices drawn from their abstract
.PHONY: picture-unit-final
picture-unit-final:
	$(call layout_picture,$(TOP_FINAL_RESULTS)/6_final.odb,runs/cull_unit_layout.png,$(abspath $(TOP_SLICE_VIEWS))/cull_slice.lef)

# Congestion of the deciding global route (a second global route on the
# global-route stage's database, flow/scripts/congestion_map.tcl)
.PHONY: picture-slice-congestion picture-unit-congestion
define congestion_picture
	mkdir -p $(PICTURE_DIR)
	CONGESTION_ODB=$(1) CONGESTION_CSV=$(PICTURE_DIR)/$(notdir $(2)).csv \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(3) MIN_CLK_ROUTING_LAYER=M4 LAYER_ADJUSTMENT=$(4) \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/scripts/congestion_map.tcl
	$(PYTHON) scripts/congestion_png.py $(PICTURE_DIR)/$(notdir $(2)).csv $(2)
endef

picture-slice-congestion:
	$(call congestion_picture,$(SLICE_SCAN_RESULTS)/5_1_grt.odb,runs/cull_slice_congestion.png,M5,0.25)

picture-unit-congestion:
	$(call congestion_picture,$(TOP_SCAN_RESULTS)/5_1_grt.odb,runs/cull_unit_congestion.png,M7,0.20)
