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
	$(call layout_picture,$(TOP_SCAN_RESULTS)/6_final.odb,runs/cull_unit_layout.png,$(abspath $(TOP_SLICE_VIEWS))/cull_slice.lef)
