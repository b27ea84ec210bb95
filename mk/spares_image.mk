# Pictures of the spare cells
#
# The derivative's picture shows every spare cluster over the die; the
# metal-only change's picture shows the spares and new nets of the change
# around the register file, with the spares it left in a darker colour.
# Gates are green, flops yellow and the change's nets cyan. Both read the
# routed DEFs as they stand and build neither layout.

SPARES_IMAGE_DIR = build/spares-image

# The highlight commands work only with the GUI, so openroad runs with -gui.
SPARES_IMAGE = QT_QPA_PLATFORM=offscreen $(ORFS) DESIGN_CONFIG=$(COMPACT_FLOW_CONFIG) WORK_HOME=$(SPARES_IMAGE_DIR) \
    OPENROAD_EXE=$(OPENROAD) OPENROAD_ARGS="-no_init -gui -threads 2" run RUN_SCRIPT=flow/spares_image.tcl

# $(call spares_picture,STEM,PICTURE): the cells shrunk to the overlay's size
# and dimmed, under the highlights drawn at that size
# The highlights are widened by a pixel on each side, since a spare cluster
# is only about 10 by 2 pixels in the die's picture.
spares_picture = convert $(1).png -resize "$$(identify -format '%wx%h!' $(1)_overlay.png)" -evaluate multiply 0.5 \
    \( $(1)_overlay.png -morphology Dilate Square:1 \) -compose lighten -composite -strip -colors 64 $(2)

.PHONY: compact-spares-image metal-image

compact-spares-image: doc/images/pcu_compact_spares.png

doc/images/pcu_compact_spares.png: $(COMPACT_BUILD)/final.def flow/spares_image.tcl
	mkdir -p $(SPARES_IMAGE_DIR)
	IMAGE_DEF=$< IMAGE_FILE=$(abspath $(SPARES_IMAGE_DIR))/pcu_compact.png \
	    IMAGE_OVERLAY_FILE=$(abspath $(SPARES_IMAGE_DIR))/pcu_compact_overlay.png IMAGE_WIDTH=1280 \
	    $(SPARES_IMAGE) > $(SPARES_IMAGE_DIR)/pcu_compact.log 2>&1
	$(call spares_picture,$(SPARES_IMAGE_DIR)/pcu_compact,$@)

# Spares used and the change's new nets, from the change's report
metal-image: doc/images/pcu_compact_eco_c_spares.png

$(SPARES_IMAGE_DIR)/eco_c_used.txt: $(METAL_BUILD)/layout/eco_report.txt
	mkdir -p $(SPARES_IMAGE_DIR)
	awk '/^spares used/ {used = 1; next} used && $$1 !~ /^spare_/ {used = 0} used || $$1 ~ /^u_regs\/near_/ {print $$1}' \
	    $< | sort -u > $@
	test -s $@

doc/images/pcu_compact_eco_c_spares.png: $(METAL_BUILD)/layout/final.def $(SPARES_IMAGE_DIR)/eco_c_used.txt \
    flow/spares_image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$(abspath $(SPARES_IMAGE_DIR))/pcu_compact_eco_c.png \
	    IMAGE_OVERLAY_FILE=$(abspath $(SPARES_IMAGE_DIR))/pcu_compact_eco_c_overlay.png IMAGE_WIDTH=1280 \
	    IMAGE_HIGHLIGHT_FILE=$(SPARES_IMAGE_DIR)/eco_c_used.txt \
	    $(SPARES_IMAGE) > $(SPARES_IMAGE_DIR)/pcu_compact_eco_c.log 2>&1
	$(call spares_picture,$(SPARES_IMAGE_DIR)/pcu_compact_eco_c,$@)
