# Derivative's checks on bad inputs

COMPACT_CHECK_BAD     ?= $(COMPACT_BUILD)/check_bad
COMPACT_PIN_ORDER_DEF  = $(shell sed -n 's/^export PIN_ORDER_DEF *= *//p' $(COMPACT_FLOW_CONFIG))

.PHONY: compact-floorplan-bad handoff-order-bad

# The floorplan check must fail on a placed derivative with fill_valid and
# fill_data[0] swapped on the west edge and the die's east edge moved out by
# 40 sites, which takes the die out of the slot (50,118 um2).
compact-floorplan-bad: compact-place
	mkdir -p $(COMPACT_CHECK_BAD)
	grep -q '^    - fill_valid + NET' $(COMPACT_BUILD)/placed.def
	grep -q '^    - fill_data\[0\] + NET' $(COMPACT_BUILD)/placed.def
	awk -v first='fill_valid' -v second='fill_data[0]' ' \
	    FNR == 1 { pass++ } \
	    /^PINS / { pins = 1 } \
	    /^END PINS/ { pins = 0 } \
	    pins && $$1 == "-" { name = $$2 } \
	    pins && /\+ (PLACED|FIXED) \(/ && (name == first || name == second) { \
	        if (pass == 1) place[name] = $$0; else $$0 = place[name == first ? second : first] } \
	    pass == 2 && /^DIEAREA/ && !moved { $$7 += 2160; moved = 1 } \
	    pass == 2 { print }' \
	    $(COMPACT_BUILD)/placed.def $(COMPACT_BUILD)/placed.def > $(COMPACT_CHECK_BAD)/bad_slot.def
	if python3 scripts/check_floorplan.py --config $(COMPACT_FLOW_CONFIG) --lef-dir $(LEF_DIR) \
	    --floorplan $(COMPACT_BUILD)/floorplan.def --placed $(COMPACT_CHECK_BAD)/bad_slot.def \
	    --pin-order $(COMPACT_PIN_ORDER_DEF) > $(COMPACT_CHECK_BAD)/check_floorplan_bad.txt; then \
	    echo "check-floorplan passed a derivative outside its slot with two pins swapped"; exit 1; fi
	grep "^FAIL  placed: die area 50117.9 um2 in the slot (48500 to 50050 um2)" \
	    $(COMPACT_CHECK_BAD)/check_floorplan_bad.txt
	grep "^FAIL  placed: signal pins in the reference's order along each edge (2 out of place: west 2, east 0, south 0, north 0)" \
	    $(COMPACT_CHECK_BAD)/check_floorplan_bad.txt

# The view check must fail on the base's abstract with fill_valid and
# fill_data[0] swapped, held to the base's own pin order. Both pins stay on
# the west edge below the macro row, so only the order is wrong.
handoff-order-bad: handoff-base
	rm -rf $(COMPACT_CHECK_BAD)/views && mkdir -p $(COMPACT_CHECK_BAD)/views
	ln -s $(abspath $(HANDOFF)/base)/pcu.v $(abspath $(HANDOFF)/base)/pcu.gds $(abspath $(HANDOFF)/base)/pcu_* \
	    $(COMPACT_CHECK_BAD)/views/
	awk -v first='fill_valid' -v second='fill_data[0]' ' \
	    FNR == 1 { pass++ } \
	    $$1 == "PIN" { name = $$2 } \
	    $$1 == "END" && $$2 == name { name = "" } \
	    $$1 == "RECT" && (name == first || name == second) { \
	        if (pass == 1) shape[name] = $$0; else $$0 = shape[name == first ? second : first] } \
	    pass == 2 { print }' \
	    $(HANDOFF)/base/pcu.lef $(HANDOFF)/base/pcu.lef > $(COMPACT_CHECK_BAD)/views/pcu.lef
	if python3 scripts/check_views.py --views $(COMPACT_CHECK_BAD)/views --def $(HANDOFF_base_DEF) --no-gds \
	    --pin-order $(HANDOFF)/base/pcu.lef > $(COMPACT_CHECK_BAD)/check_views_order.txt; then \
	    echo "check_views passed an abstract with two pins swapped"; exit 1; fi
	grep "^PASS  lef/pin_edges" $(COMPACT_CHECK_BAD)/check_views_order.txt
	grep "^FAIL  lef/pin_order: 0 on another edge or missing, 0 not in the reference, 2 out of place (west 2, east 0, south 0, north 0)" \
	    $(COMPACT_CHECK_BAD)/check_views_order.txt

# Spare cells of the derivative
.PHONY: compact-spares compact-spares-bad

CHECK_SPARES = python3 scripts/check_spares.py --config $(COMPACT_FLOW_CONFIG) --lef-dir $(LEF_DIR) \
    --floorplan $(COMPACT_BUILD)/floorplan.def --table $(COMPACT_BUILD)/spares.tsv

# The checks read the final DEF, or the placed one with SPARES_STAGE=place,
# which CI uses.
SPARES_STAGE ?= final
SPARES_DEF    = $(COMPACT_BUILD)/$(if $(filter place,$(SPARES_STAGE)),placed,final).def

compact-spares: compact-$(SPARES_STAGE)
	$(CHECK_SPARES) --def $(SPARES_DEF) > $(COMPACT_BUILD)/check_spares.txt; \
	    status=$$?; cat $(COMPACT_BUILD)/check_spares.txt; exit $$status

# The spare check must fail on the final DEF with one spare gate moved 20 um
# inside the die's northeast corner, into the keep-out, and one spare flop
# taken out of its chain: the net into its SI pin takes over the loads of its
# QN net, so the chain runs on past it.
compact-spares-bad: compact-$(SPARES_STAGE)
	mkdir -p $(COMPACT_CHECK_BAD)
	gate=$$(awk -F'\t' '$$1 ~ /_inv_0$$/ {print $$1; exit}' $(COMPACT_BUILD)/spares.tsv); \
	flop=$$(awk -F'\t' '$$1 ~ /_flop_1$$/ {print $$1; exit}' $(COMPACT_BUILD)/spares.tsv); \
	test -n "$$gate" && test -n "$$flop"; \
	awk -v gate="$$gate" -v flop="$$flop" ' \
	    function cut(text, part,   at) { at = index(text, part); \
	        return at ? substr(text, 1, at - 1) substr(text, at + length(part)) : text } \
	    FNR == 1 { pass++ } \
	    /^DIEAREA/ { die_x = $$7; die_y = $$8 } \
	    /^NETS / { nets = 1 } \
	    /^END NETS/ { nets = 0 } \
	    pass == 1 && nets && index($$0, "( " flop " QN )") { \
	        loads = cut($$0, "( " flop " QN )"); sub(/^ *- [^ ]+ /, "", loads); sub(/ *[+;].*$$/, "", loads) } \
	    pass == 2 && $$1 == "-" && $$2 == gate { \
	        sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " (die_x - 20000) " " (die_y - 20000) " )") } \
	    pass == 2 && nets && index($$0, "( " flop " SI )") { \
	        $$0 = cut($$0, "( " flop " SI )"); sub(/ [+;]/, " " loads "&"); found_si = 1 } \
	    pass == 2 && nets && index($$0, "( " flop " QN )") { \
	        tail = $$0; sub(/^[^+;]*/, "", tail); \
	        $$0 = "    - " $$2 " ( " flop " QN ) " tail; found_qn = 1 } \
	    pass == 2 { print } \
	    END { if (!found_si || !found_qn || loads == "") exit 1 }' \
	    $(SPARES_DEF) $(SPARES_DEF) > $(COMPACT_CHECK_BAD)/bad_spares.def; \
	echo "moved $$gate into the keep-out, took $$flop out of its chain"; \
	if $(CHECK_SPARES) --def $(COMPACT_CHECK_BAD)/bad_spares.def > $(COMPACT_CHECK_BAD)/check_spares_bad.txt; then \
	    echo "check_spares passed a spare in the keep-out and a spare flop on no chain"; exit 1; fi; \
	grep "^FAIL  no spare in the keep-out (1)" $(COMPACT_CHECK_BAD)/check_spares_bad.txt; \
	grep "^      $$flop is on no scan chain" $(COMPACT_CHECK_BAD)/check_spares_bad.txt; \
	grep "^FAIL  every spare flop on a scan chain" $(COMPACT_CHECK_BAD)/check_spares_bad.txt
