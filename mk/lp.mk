# Low-power revision pcu_lp
#
# The revision with both functional changes and a clock gate on each SRAM
# macro, closed at the base's clocks in the base's slot. Its source is the
# copy with both changes plus the patch in eco/macro_gates, so the base's
# files stay as they are. Every stage is the Makefile's own, run in the
# revision's build folder with its flow settings and constraints.

LP_BUILD      ?= build/pcu_lp
LP_THREADS    ?= 8
LP_SOURCE_DIR  = $(ECO_BUILD)/macro_gates/src

LP_FLOW_CONFIG = flow/config_lp.mk
LP_FUNC_SDC    = constraints/pcu_lp_func.sdc
LP_SHIFT_SDC   = constraints/pcu_lp_shift.sdc

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) THREADS=$(LP_THREADS) \
    FLOW_CONFIG=$(LP_FLOW_CONFIG) FUNC_SDC=$(LP_FUNC_SDC) SHIFT_SDC=$(LP_SHIFT_SDC) \
    VERILOG_FILES="$$(echo $(LP_SOURCE_DIR)/rtl/*.sv)"

LP_SOURCE_INPUTS = $(ECO_BUILD)/near_cull/src.done.inputs $(call ECO_PATCHES,macro_gates) mk/eco_source.mk

# Design description of the revision: its source's own, with its flow
# settings and constraints
LP_JSON = .flow.config = "$(LP_FLOW_CONFIG)" | .flow.sdc = ["$(LP_FUNC_SDC)"]

.PHONY: lp-source lp lp-clean

lp-source:
	$(MAKE) --no-print-directory eco-source
	$(call stage,$(LP_SOURCE_DIR).done,$(LP_SOURCE_INPUTS), \
	    $(call eco_copy,macro_gates,$(ECO_BUILD)/near_cull/src) && touch $(LP_SOURCE_DIR).done)
	mkdir -p $(LP_BUILD)
	jq '$(LP_JSON)' $(LP_SOURCE_DIR)/design.json > $(LP_BUILD)/design.json.new
	mv $(LP_BUILD)/design.json.new $(LP_BUILD)/design.json

# Any stage of the Makefile on the revision: make lp-place, lp-views, ...
# The pins follow the base's routed DEF, so the base comes first.
lp-%: lp-source final
	$(LP_MAKE) $*

lp: lp-views

lp-clean:
	rm -rf $(LP_BUILD)
