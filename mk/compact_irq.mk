# Derivative with the near-drop interrupt, pcu_compact_eco_c
#
# The copy with all three changes (eco/near_irq on both changes) is laid out
# by the derivative's own flow settings and constraints, spares included, in
# a build folder of its own. The metal-only change of mk/metal_eco.mk, which
# made the interrupt from the spares of an earlier derivative layout, is not
# part of this build.

IRQ_BUILD ?= build/pcu_compact_eco_c

IRQ_MAKE = $(MAKE) --no-print-directory BUILD=$(IRQ_BUILD) THREADS=$(COMPACT_THREADS) \
    FLOW_CONFIG=$(COMPACT_FLOW_CONFIG) FUNC_SDC=$(COMPACT_FUNC_SDC) SHIFT_SDC=$(COMPACT_SHIFT_SDC) \
    VERILOG_FILES="$$(echo $(METAL_BUILD)/src/rtl/*.sv)"

.PHONY: irq irq-clean irq-spares

# Any stage of the Makefile on the revision: make irq-place, irq-views, ...
# The pins follow the base's routed DEF, so the base comes first.
irq-%: metal-design final
	$(IRQ_MAKE) $*

irq: irq-views

irq-clean:
	rm -rf $(IRQ_BUILD)

# The derivative's spare check on the revision's final layout
irq-spares: irq-final
	python3 scripts/check_spares.py --config $(COMPACT_FLOW_CONFIG) --lef-dir $(LEF_DIR) \
	    --floorplan $(IRQ_BUILD)/floorplan.def --table $(IRQ_BUILD)/spares.tsv --def $(IRQ_BUILD)/final.def \
	    > $(IRQ_BUILD)/check_spares.txt; status=$$?; cat $(IRQ_BUILD)/check_spares.txt; exit $$status
