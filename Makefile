# pcu: synthesis, layout and checks
#
# Each stage keeps a hash of its inputs beside its result and runs again only
# when that hash changes, so an edited script restarts the flow at its stage.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

BUILD     := build/flow
SYNTH_DIR := $(BUILD)/synth
RESULTS   := $(BUILD)/results/asap7/pcu/base

include tools/tools.mk

OPENROAD ?= openroad

# Cells barred from the layout: the platform's list, and flops and latches
# without a scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(BUILD) $(ORFS_TOOLS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
    $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > $(2).log

# Stage inputs
RTL_FILES        = $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS     = $(RTL_FILES) constraints/pcu_func.sdc tools/synth.tcl tools/tools.mk flow/config.mk
FLOORPLAN_INPUTS = $(SYNTH_DIR)/pcu.v.inputs flow/config.mk flow/outline.tcl flow/scan_swap.tcl \
                   flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS     = $(BUILD)/floorplan.def.inputs flow/config.mk flow/scan_stitch.tcl flow/pins.tcl \
                   tools/scan_enable.tcl

# $(call stage,RESULT,INPUTS,COMMANDS): runs COMMANDS unless RESULT exists and
# the hash of INPUTS (names and contents) equals the one stored beside it.
define stage
	@mkdir -p $(dir $(1))
	@hash=$$( { echo $(sort $(2)); cat $(sort $(2)); } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$hash" = "$$(cat $(1).inputs 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(1).inputs; \
	    start=$$(date +%s); \
	    ( $(3) ); \
	    echo "$$hash" > $(1).inputs; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: all synth floorplan place check-placed check-placed-bad early equiv check-floorplan \
    check-floorplan-bad image ci-flow clean-flow

all: place

# Synthesis, then the flow's database of the netlist
# Synthesis reads a copy of the RTL, which the equivalence check reads too, so
# that both see the same text while the sources are being edited. The flow
# writes each stage's constraints anew, and the file that the router writes
# has lost the derates and the case analysis, so every stage reads the
# committed functional constraints instead.
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))

synth:
	$(call stage,$(SYNTH_DIR)/pcu.v,$(SYNTH_INPUTS), \
	    rm -rf $(SYNTH_DIR) $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects && \
	    mkdir -p $(SYNTH_DIR)/rtl $(RESULTS) && \
	    cp $(RTL_FILES) $(SYNTH_DIR)/rtl/ && \
	    $(SYNTH_CMD) VERILOG_FILES="$(SYNTH_RTL)" > $(SYNTH_DIR)/synth.log 2>&1 && \
	    cp $(SYNTH_DIR)/pcu.v $(RESULTS)/1_2_yosys.v && \
	    cp constraints/pcu_func.sdc $(RESULTS)/1_2_yosys.sdc && \
	    $(ORFS) do-1_synth > $(SYNTH_DIR)/odb.log 2>&1 && \
	    cp constraints/pcu_func.sdc $(RESULTS)/1_synth.sdc)

# Outline, scan flops, macros, rows and blockages, taps and the power grid
floorplan: synth
	$(call stage,$(BUILD)/floorplan.def,$(FLOORPLAN_INPUTS), \
	    $(ORFS) do-floorplan && \
	    cp constraints/pcu_func.sdc $(RESULTS)/2_floorplan.sdc && \
	    $(call WRITE_DEF,$(RESULTS)/2_floorplan.odb,$(BUILD)/floorplan.def))

# Global placement, scan stitching, pin placement, timing-driven placement,
# repair and detailed placement
place: floorplan
	$(call stage,$(BUILD)/placed.def,$(PLACE_INPUTS), \
	    $(ORFS) do-place && \
	    $(call WRITE_DEF,$(RESULTS)/3_place.odb,$(BUILD)/placed.def))

# Constraints, macros and supply of the placed design, with its timing
check-placed: place
	$(ORFS) run RUN_SCRIPT=flow/check_placed.tcl 2>&1 | tee $(BUILD)/check_placed.log

# The check must fail on constraints that name a port the design lacks.
$(BUILD)/bad_port.sdc: constraints/pcu_func.sdc
	{ cat $<; echo 'set_false_path -from [get_ports fill_strobe]'; } > $@

check-placed-bad: place $(BUILD)/bad_port.sdc
	if $(ORFS) SDC_FILE=$(BUILD)/bad_port.sdc run RUN_SCRIPT=flow/check_placed.tcl \
	    > $(BUILD)/check_placed_bad.log 2>&1; then \
	    echo "check-placed passed constraints that name a missing port"; exit 1; fi
	grep "^FAIL: constraint query matches nothing: get_ports fill_strobe" $(BUILD)/check_placed_bad.log

# Floorplan and scan targets
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config flow/config.mk --lef-dir $(LEF_DIR) \
    --floorplan $(BUILD)/floorplan.def

check-floorplan: place
	$(CHECK_FLOORPLAN) --placed $(BUILD)/placed.def | tee $(BUILD)/check_floorplan.txt

# The check must fail on a placed DEF whose fill_valid pin sits on the east edge.
$(BUILD)/bad_pin.def: $(BUILD)/placed.def
	die_x=$$(awk '/^DIEAREA/ {print $$7}' $<); \
	sed "/^    - fill_valid + NET/,/PLACED/ s/PLACED ( [0-9-]* /PLACED ( $$die_x /" $< > $@

check-floorplan-bad: place $(BUILD)/bad_pin.def
	if $(CHECK_FLOORPLAN) --placed $(BUILD)/bad_pin.def > $(BUILD)/check_floorplan_bad.txt; then \
	    echo "check-floorplan passed a DEF with a pin on the wrong edge"; exit 1; fi
	grep "fill_valid is east" $(BUILD)/check_floorplan_bad.txt
	grep "^FAIL  signal pins on their edges" $(BUILD)/check_floorplan_bad.txt

# Sign-off's early run on the placed DEF
SIGNOFF_CONFIG ?= signoff/pcu.toml

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(BUILD)/early -j 2 | tee $(BUILD)/early.log

# Equivalence of the placed netlist with the RTL
equiv: place
	test -d $(BUILD) && rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQ_REF_CMD) > $(EQ_DIR)/ref.log 2>&1
	EQ_NETLIST=$(EQ_DIR)/in/pcu.v $(ORFS) run RUN_SCRIPT=flow/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(EQ_JOB) > $(EQ_DIR)/job.yaml
	$(EQ_CMD) 2>&1 | tee $(EQ_DIR)/equiv.log | tail -3

# Picture of the placed layout
image: place $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ \
	    $(ORFS) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=flow/save_image.tcl > $(BUILD)/image.log 2>&1

# Synthesis through placement, held to the placed checks
ci-flow: check-placed
	grep -q "^Placed design: all checks passed" $(BUILD)/check_placed.log

clean-flow:
	rm -rf $(BUILD)
