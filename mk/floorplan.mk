# Fixed outline: the floorplan check must fail on a moved die

.PHONY: check-outline-bad

# Placed DEF with the die's east edge moved out by 40 sites
$(BUILD)/bad_outline.def: $(BUILD)/placed.def
	awk '/^DIEAREA/ && !done {$$7 += 2160; done = 1} {print}' $< > $@

check-outline-bad: place $(BUILD)/bad_outline.def
	if $(CHECK_FLOORPLAN) --placed $(BUILD)/bad_outline.def > $(BUILD)/check_outline_bad.txt; then \
	    echo "check-floorplan passed a DEF whose die differs from the fixed outline"; exit 1; fi
	grep "^FAIL  placed: die 0.000 0.000 308.448 " $(BUILD)/check_outline_bad.txt

# A later revision must keep the base's macros and pins: the check must fail
# on a final DEF with one macro moved by one site.
.PHONY: check-revision-bad

$(BUILD)/bad_revision.def: $(BUILD)/final.def
	awk '!done && /^    - .*u_macro fakeram_256x128 / {$$7 += 54; done = 1} {print}' $< > $@

check-revision-bad: final $(BUILD)/bad_revision.def
	if $(CHECK_FLOORPLAN) --placed $(BUILD)/bad_revision.def --base $(BUILD)/final.def \
	    > $(BUILD)/check_revision_bad.txt; then \
	    echo "check-floorplan passed a revision whose macro moved"; exit 1; fi
	grep "^FAIL  revision: every macro where the base has it (1 moved" $(BUILD)/check_revision_bad.txt
