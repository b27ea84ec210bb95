# Functional changes on the routed layout
#
# Each change is synthesized from its patched copy, for the equivalence
# checks, and applied as a script to the previous revision's routed
# database: the stack-full fallback to the base, the near-depth cull to the
# fallback. Every step is a hashed stage, so a rebuilt base or an edited
# script redoes the changes after it.

ECO_BUILD ?= build/eco

# The base layout that the first change starts from; empty to take the
# routed base as it stands, without checking its stages
ECO_BASE ?= final

ECO_SCRIPTS = flow/eco.tcl flow/eco_edit.tcl flow/config.mk flow/global_route.tcl constraints/pcu_func.sdc tools/tools.mk

# $(call eco_synth,CHANGE): the Makefile's synthesis, on the change's copy
eco_synth = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD)/$(1)/synth/flow SYNTH_DIR=$(ECO_BUILD)/$(1)/synth \
    VERILOG_FILES="$$(echo $(ECO_BUILD)/$(1)/src/rtl/*.sv)" synth

# $(call eco_flat,CHANGE): the change's netlist without its hierarchy, from
# which the layout edit copies cones
eco_flat = $(call stage,$(ECO_BUILD)/$(1)/synth/pcu_flat.v,$(ECO_BUILD)/$(1)/synth/pcu.v, \
    yosys -q -l $(ECO_BUILD)/$(1)/synth/flat.log -p "$(foreach lib,$(SLOW_LIBS),read_liberty -lib $(lib);) \
        read_verilog $(ECO_BUILD)/$(1)/synth/pcu.v; hierarchy -top pcu; flatten -separator /; opt_clean -purge; \
        write_verilog -noattr -noexpr $(ECO_BUILD)/$(1)/synth/pcu_flat.v")

# $(call eco_layout,CHANGE,START): the change on the routed revision in the
# build folder START, then its GDS and views by the Makefile's stages
eco_layout = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD)/$(1)/layout ECO_CHANGE=$(1) ECO_PREVIOUS=$(2) eco-layout && \
    $(MAKE) --no-print-directory BUILD=$(ECO_BUILD)/$(1)/layout -o final views

.PHONY: eco-a eco-b eco-layout eco-a-equiv eco-b-equiv eco-equiv

eco-a: eco-source $(ECO_BASE)
	$(call eco_synth,stack_fallback)
	$(call eco_flat,stack_fallback)
	$(call eco_layout,stack_fallback,$(BUILD))

eco-b: eco-a
	$(call eco_synth,near_cull)
	$(call eco_flat,near_cull)
	$(call eco_layout,near_cull,$(ECO_BUILD)/stack_fallback/layout)

# One change, with BUILD its layout folder
ECO_SYNTH  = $(ECO_BUILD)/$(ECO_CHANGE)/synth/pcu_flat.v
ECO_INPUTS = $(ECO_PREVIOUS)/final.odb eco/$(ECO_CHANGE)/netlist.tcl $(ECO_SYNTH) $(ECO_SCRIPTS)

eco-layout:
	$(call stage,$(BUILD)/final.def,$(ECO_INPUTS), \
	    rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects && \
	    mkdir -p $(RESULTS) && \
	    ECO_START=$(ECO_PREVIOUS)/final.odb ECO_NETLIST=eco/$(ECO_CHANGE)/netlist.tcl ECO_SYNTH=$(ECO_SYNTH) \
	    ECO_REPORT=$(BUILD)/eco_report.txt ECO_FILLER_PREFIX=$(ECO_CHANGE)_FILLER_ \
	        $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco > $(BUILD)/eco.log 2>&1 && \
	    cp $(RESULTS)/6_final.odb $(BUILD)/final.odb && \
	    $(call WRITE_DEF,$(RESULTS)/6_final.odb,$(BUILD)/final.def) && \
	    cat $(BUILD)/eco_report.txt)

# Equivalence of a change's routed netlist with its patched RTL, by the
# project's own rule. With EQ_PAIRS, a list of spare flops and the RTL
# registers that they became, the spares take their registers' names in the
# proof's copy of the netlist.
eco-a-equiv eco-b-equiv: eco-%-equiv:
	change=$(if $(filter a,$*),stack_fallback,near_cull); \
	$(MAKE) --no-print-directory BUILD=$(ECO_BUILD)/$$change/layout SYNTH_DIR=$(ECO_BUILD)/$$change/synth \
	    VERILOG_FILES="$$(echo $(ECO_BUILD)/$$change/src/rtl/*.sv)" eco-equiv

eco-equiv:
	test -f $(RESULTS)/6_final_equiv.v && rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQ_REF_CMD) > $(EQ_DIR)/ref.log 2>&1
	$(if $(EQ_PAIRS),python3 scripts/pair_registers.py --netlist $(RESULTS)/6_final_equiv.v --list $(EQ_PAIRS) \
	    --out $(EQ_DIR)/in/pcu.v | tee $(EQ_DIR)/pairs.log,cp $(RESULTS)/6_final_equiv.v $(EQ_DIR)/in/pcu.v)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(EQ_JOB) > $(EQ_DIR)/job.yaml
	$(EQ_CMD) 2>&1 | tee $(EQ_DIR)/equiv.log | tail -3
