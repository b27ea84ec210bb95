# Metal-only change on the routed derivative
#
# The near-drop interrupt (near_irq, on top of both changes) is made on the
# derivative's routed database from its spare cells alone. Its patched copy
# comes from eco-source, its synthesis is the reference of the proof, and
# its layout edit is a hashed stage like the others.

METAL_CHANGE = near_irq
METAL_BUILD  = $(ECO_BUILD)/$(METAL_CHANGE)

.PHONY: metal-design

# Design description of the changed derivative: the patched copy's own, with
# the derivative's flow settings and constraints
metal-design: eco-source
	mkdir -p $(METAL_BUILD)
	jq '$(COMPACT_JSON)' $(METAL_BUILD)/src/design.json > $(METAL_BUILD)/design.json.new
	mv $(METAL_BUILD)/design.json.new $(METAL_BUILD)/design.json

.PHONY: metal-synth

# Reference netlist of the proof, by the same synthesis as the other changes
metal-synth: metal-design
	$(call eco_synth,$(METAL_CHANGE))
	$(call eco_flat,$(METAL_CHANGE))

# Layout edit
# The upper layers from M6 are held: the edit stops before it would route
# again a net with wire there. Hold on the change's new registers is mended
# with spare buffers up to the flow's own margin.
METAL_HELD_LAYERS = M6 M7 M8 M9
METAL_HOLD_MARGIN = 10
METAL_SCRIPTS     = flow/eco_metal.tcl flow/eco_edit.tcl eco/$(METAL_CHANGE)/netlist.tcl tools/net_layers.tcl \
                    flow/config.mk $(COMPACT_FLOW_CONFIG) $(COMPACT_FUNC_SDC) tools/tools.mk
METAL_MAKE        = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD)/layout THREADS=$(COMPACT_THREADS) \
                    FLOW_CONFIG=$(COMPACT_FLOW_CONFIG) FUNC_SDC=$(COMPACT_FUNC_SDC) SHIFT_SDC=$(COMPACT_SHIFT_SDC)

.PHONY: metal metal-layout

metal: metal-synth compact-final
	$(METAL_MAKE) metal-layout
	$(METAL_MAKE) -o final views

# The edit on $(COMPACT_BUILD)'s routed database, with BUILD its layout folder
metal-layout:
	$(call stage,$(BUILD)/final.def,$(COMPACT_BUILD)/final.def.inputs $(METAL_SCRIPTS), \
	    rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects && \
	    mkdir -p $(RESULTS) && \
	    ECO_START=$(COMPACT_BUILD)/final.odb ECO_NETLIST=eco/$(METAL_CHANGE)/netlist.tcl \
	    ECO_REPORT=$(BUILD)/eco_report.txt ECO_HELD_LAYERS="$(METAL_HELD_LAYERS)" \
	    ECO_HOLD_MARGIN=$(METAL_HOLD_MARGIN) ECO_LAYERS_TCL=tools/net_layers.tcl ECO_REGISTERS=$(BUILD)/registers.tsv \
	        $(ORFS) run RUN_SCRIPT=flow/eco_metal.tcl RUN_LOG_NAME_STEM=eco > $(BUILD)/eco.log 2>&1 && \
	    cp $(RESULTS)/6_final.odb $(BUILD)/final.odb && \
	    $(call WRITE_DEF,$(RESULTS)/6_final.odb,$(BUILD)/final.def) && \
	    cat $(BUILD)/eco_report.txt)

.PHONY: metal-equiv metal-equiv-bad

# Equivalence of the changed derivative's final netlist with the RTL that
# carries all three patches, by the project's own rule. The new registers
# keep their spare cells' names in the layout; the proof pairs each with its
# RTL register from the list that the layout edit writes.
METAL_REGISTERS = $(METAL_BUILD)/layout/registers.tsv
METAL_EQUIV     = $(METAL_MAKE) SYNTH_DIR=$(METAL_BUILD)/synth VERILOG_FILES="$$(echo $(METAL_BUILD)/src/rtl/*.sv)"

metal-equiv:
	test -s $(METAL_REGISTERS)
	$(METAL_EQUIV) EQ_PAIRS=$(METAL_REGISTERS) eco-equiv

# The proof must fail when two entries of the list are swapped: the last two
# registers (IRQ_STATUS[3] and IRQ_ENABLE[3]) trade spare flops. Only a pass
# counts, so an undecided end fails too.
METAL_EQUIV_BAD = $(abspath $(METAL_BUILD))/equiv-swapped

metal-equiv-bad:
	test -s $(METAL_REGISTERS)
	rm -rf $(METAL_EQUIV_BAD) && mkdir -p $(METAL_EQUIV_BAD)/list
	awk -F'\t' 'BEGIN {OFS = "\t"} /^#/ {print; next} {spare[++n] = $$1; register[n] = $$2} \
	    END {swap = register[n]; register[n] = register[n - 1]; register[n - 1] = swap; \
	         for (i = 1; i <= n; i++) print spare[i], register[i]}' \
	    $(METAL_REGISTERS) > $(METAL_EQUIV_BAD)/list/registers.tsv
	diff $(METAL_REGISTERS) $(METAL_EQUIV_BAD)/list/registers.tsv || true
	if $(METAL_EQUIV) EQ_PAIRS=$(METAL_EQUIV_BAD)/list/registers.tsv EQ_DIR=$(METAL_EQUIV_BAD)/proof eco-equiv; then \
	    echo "the proof passed with two registers swapped"; exit 1; fi
	echo "the proof failed with two registers swapped, as it must"

.PHONY: metal-spares

# The spare check on the changed derivative: the spares that the change used,
# as its report lists them, are exempt from the tie rule and counted by
# cluster, and what is left is counted by region.
metal-spares:
	awk '/^spares used/ {listed = 1; next} listed && /^  spare_/ {print $$1} /^cells:/ {listed = 0}' \
	    $(METAL_BUILD)/layout/eco_report.txt > $(METAL_BUILD)/layout/spares_used.txt
	$(CHECK_SPARES) --def $(METAL_BUILD)/layout/final.def --used $(METAL_BUILD)/layout/spares_used.txt \
	    > $(METAL_BUILD)/layout/check_spares.txt; status=$$?; cat $(METAL_BUILD)/layout/check_spares.txt; exit $$status
