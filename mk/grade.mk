# 900 MHz grade of pcu
#
# The grade is the same block closed at a core clock of 1.111 ns in the
# base's outline, pins and grid. Its source is chosen by GRADE_SOURCE: base
# (the frozen RTL), fallback (the stack-full fallback applied) or both (both
# functional changes, the revision that is signed off). Every stage is the
# Makefile's own, run in the grade's build folder with the grade's flow
# settings and constraints.

GRADE_SOURCE  ?= both
GRADE_BUILD   ?= build/pcu_900
GRADE_THREADS ?= 8

GRADE_SOURCE_DIR_base     = .
GRADE_SOURCE_DIR_fallback = $(ECO_BUILD)/stack_fallback/src
GRADE_SOURCE_DIR_both     = $(ECO_BUILD)/near_cull/src
GRADE_SOURCE_DIR          = $(GRADE_SOURCE_DIR_$(GRADE_SOURCE))

GRADE_CORE_PERIOD_NS = 1.111
GRADE_AXI_PERIOD_NS  = 2.222
GRADE_FLOW_CONFIG    = flow/config_900.mk
GRADE_SDC            = constraints/pcu_900_func.sdc constraints/pcu_900_shift.sdc

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) THREADS=$(GRADE_THREADS) \
    FLOW_CONFIG=$(GRADE_FLOW_CONFIG) FUNC_SDC=constraints/pcu_900_func.sdc \
    SHIFT_SDC=constraints/pcu_900_shift.sdc VERILOG_FILES="$$(echo $(GRADE_SOURCE_DIR)/rtl/*.sv)"

# Design description of the grade
# It is the chosen source's own, with the grade's clock periods and flow
# settings, so that the bench and every check read the patched copy.
GRADE_JSON = .clocks |= map(if .port == "core_clk" then .period_ns = $$core | .target_ns = $$core \
        elif .port == "axi_clk" then .period_ns = $$axi | .target_ns = $$axi else . end) \
    | .flow.config = "$(GRADE_FLOW_CONFIG)" | .flow.sdc = ["constraints/pcu_900_func.sdc"]

.PHONY: grade-source grade grade-clean grade-loop grade-loop-bad grade-floorplan-bad

grade-source:
	@case "$(GRADE_SOURCE)" in base|fallback|both) ;; \
	    *) echo "GRADE_SOURCE must be base, fallback or both, not $(GRADE_SOURCE)"; exit 1;; esac
	$(if $(filter-out base,$(GRADE_SOURCE)),$(MAKE) --no-print-directory eco-source)
	mkdir -p $(GRADE_BUILD)
	jq --argjson core $(GRADE_CORE_PERIOD_NS) --argjson axi $(GRADE_AXI_PERIOD_NS) '$(GRADE_JSON)' \
	    $(GRADE_SOURCE_DIR)/design.json > $(GRADE_BUILD)/design.json.new
	echo $(GRADE_SOURCE) > $(GRADE_BUILD)/source.txt
	mv $(GRADE_BUILD)/design.json.new $(GRADE_BUILD)/design.json

# Any stage of the Makefile on the grade: make grade-place, grade-views, ...
grade-%: grade-source final
	$(GRADE_MAKE) $*

grade: grade-views

grade-clean:
	rm -rf $(GRADE_BUILD)

# Pop-to-push loop of the grade's traversal and node test
# The top-level bench is the released one, so the loop's latency (at most 11
# cycles from a pop to its child range being ready) is checked on the grade's
# own sources by the traversal unit bench, whose strict runs assert it.
grade-loop: grade-source
	mkdir -p $(GRADE_BUILD)
	cd $(GRADE_SOURCE_DIR) && $(UNIT_ENV) sh tests/unit/trav_run.sh $(UNIT_SIMULATORS) \
	    | tee $(abspath $(GRADE_BUILD))/loop.txt

# The floorplan check must fail on a grade whose layout leaves the base's
# slot: one M9 strap shifted by 2 um, the keep-out's M4 blockage one row
# lower, and fill_valid on the east edge.
GRADE_BAD_DEF = $(GRADE_BUILD)/bad_slot.def

grade-floorplan-bad: grade-final
	grep -q '^    - fill_valid + NET' $(GRADE_BUILD)/final.def
	die_x=$$(awk '/^DIEAREA/ {print $$7}' $(GRADE_BUILD)/final.def); \
	sed -e '/^SPECIALNETS/,/^END SPECIALNETS/ s/NEW M9 2000 + SHAPE STRIPE ( 293760 2151 ) ( 293760 190089 )/NEW M9 2000 + SHAPE STRIPE ( 291760 2151 ) ( 291760 190089 )/' \
	    -e '/^BLOCKAGES/,/^END BLOCKAGES/ s/- LAYER M4 RECT ( 228636 127440 )/- LAYER M4 RECT ( 228636 127170 )/' \
	    -e "/^    - fill_valid + NET/,/FIXED/ s/FIXED ( [0-9-]* /FIXED ( $$die_x /" \
	    $(GRADE_BUILD)/final.def > $(GRADE_BAD_DEF)
	if $(call SIGNOFF_FLOORPLAN,pcu_900) --placed $(GRADE_BAD_DEF) --base $(BUILD)/final.def \
	    > $(GRADE_BUILD)/check_floorplan_bad.txt; then \
	    echo "check-floorplan passed a grade outside the base's slot"; exit 1; fi
	grep "^FAIL  revision: every pin as the base has it (1 differ)" $(GRADE_BUILD)/check_floorplan_bad.txt
	grep "^FAIL  revision: keep-out and other blockages as the base has them" $(GRADE_BUILD)/check_floorplan_bad.txt
	grep "^FAIL  revision: M8 and M9 supply straps as the base has them (2 of" $(GRADE_BUILD)/check_floorplan_bad.txt

# The loop check must fail on a copy of the grade's sources whose node test
# gives its decision two cycles late. The grade's loop takes 10 of its 11
# cycles, so one cycle late still passes.
GRADE_LOOP_BAD = $(GRADE_BUILD)/loop_bad

grade-loop-bad: grade-source
	rm -rf $(GRADE_LOOP_BAD) && mkdir -p $(GRADE_LOOP_BAD)
	cp -r $(GRADE_SOURCE_DIR)/rtl $(GRADE_SOURCE_DIR)/tests $(GRADE_SOURCE_DIR)/model $(GRADE_LOOP_BAD)/
	python3 tests/unit/late_decision.py $(GRADE_SOURCE_DIR)/rtl/pcu_ntest.sv $(GRADE_LOOP_BAD)/rtl/pcu_ntest.sv 2
	if (cd $(GRADE_LOOP_BAD) && sh tests/unit/trav_run.sh verilator) > $(GRADE_LOOP_BAD)/loop.txt 2>&1; then \
	    echo "the loop check passed a node test with a decision two cycles late"; exit 1; fi
	grep -h -m1 "child range ready 1[2-9] cycles after the pop" $(GRADE_LOOP_BAD)/build/unit/trav/verilator-*.log
