# Project checks beside sign-off: four-state reset, scan shift and SLVT share
#
# Included by the root Makefile after its flow targets. The scripts in scripts/
# name no simulator: they get its command line from here, with {top} and
# {files} filled in by them.

CHECKS       ?= build/checks
CHECK_DEF    ?= build/flow/placed.def
XSIM_DESIGN  ?= design.json
OPENROAD     ?= openroad
CHECK_NETLIST = $(CHECKS)/netlist/$(basename $(notdir $(CHECK_DEF))).v

# Simulator
SIM_RTL_CMD  = poppy sim --timescale 1ns/1ps --top {top} -f {files}
SIM_GATE_CMD = poppy sim --timescale 1ns/1ps -nospecify --top {top} -f {files}

# Models
# The kit's cell models are read where they lie. The macro models are the
# kit's, copied at run time with the write fixed.
SIM_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS    = $(sort $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*.v)) $(SIM_CELL_DIR)/empty.v
SIM_MODELS   = $(CHECKS)/models/fakeram_256x128.v $(CHECKS)/models/fakeram7_256x32.v

NETLIST_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
NETLIST_LEFS    = $(NETLIST_LEF_DIR)/asap7_tech_1x_201209.lef \
                  $(sort $(wildcard $(NETLIST_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef)) \
                  $(NETLIST_LEF_DIR)/fakeram_256x128.lef $(NETLIST_LEF_DIR)/fakeram7_256x32.lef

XSIM      = python3 scripts/xsim_reset.py --bench tests/xsim/pcu_xsim_tb.sv --cells $(SIM_CELLS) --models $(SIM_MODELS)
SCAN_SIM  = python3 scripts/scan_shift.py --command "$(SIM_GATE_CMD)" --cells $(SIM_CELLS) --models $(SIM_MODELS)
CUT_CHAIN = python3 tests/scan/doctor_netlist.py --cells $(SIM_CELLS)

.PHONY: checks xsim xsim-rtl xsim-synth xsim-placed xsim-bad scan-sim scan-sim-bad vt-share vt-share-bad

checks: xsim xsim-bad scan-sim scan-sim-bad vt-share vt-share-bad

$(SIM_MODELS): tests/unit/models.sh
	sh tests/unit/models.sh $(CHECKS)/models > /dev/null

# Netlist of the placed DEF, or of CHECK_DEF
$(CHECK_NETLIST): $(CHECK_DEF) tests/scan/write_netlist.tcl
	mkdir -p $(dir $@)
	NETLIST_LEFS="$(NETLIST_LEFS)" NETLIST_DEF=$(CHECK_DEF) NETLIST_OUT=$@ \
	    $(OPENROAD) -no_init -exit tests/scan/write_netlist.tcl > $@.log 2>&1

# Four-state reset
xsim: xsim-rtl xsim-synth xsim-placed

xsim-rtl: $(SIM_MODELS)
	$(XSIM) --command "$(SIM_RTL_CMD)" --design $(XSIM_DESIGN) --out $(CHECKS)/xsim/rtl \
	    | tee $(CHECKS)/xsim_rtl.txt

xsim-synth: synth $(SIM_MODELS)
	$(XSIM) --command "$(SIM_GATE_CMD)" --netlist $(SYNTH_DIR)/pcu.v --out $(CHECKS)/xsim/synth \
	    | tee $(CHECKS)/xsim_synth.txt

xsim-placed: place $(SIM_MODELS) $(CHECK_NETLIST)
	$(XSIM) --command "$(SIM_GATE_CMD)" --netlist $(CHECK_NETLIST) --out $(CHECKS)/xsim/$(basename $(notdir $(CHECK_DEF))) \
	    | tee $(CHECKS)/xsim_$(basename $(notdir $(CHECK_DEF))).txt

# The check must fail on RTL whose splat_valid flop has lost its reset.
xsim-bad: $(SIM_MODELS)
	rm -rf $(CHECKS)/xsim_bad && mkdir -p $(CHECKS)/xsim_bad
	cp -r rtl $(CHECKS)/xsim_bad/rtl
	sed -i "/^            head_valid <= 1'b0;$$/d" $(CHECKS)/xsim_bad/rtl/pcu_out.sv
	! cmp -s rtl/pcu_out.sv $(CHECKS)/xsim_bad/rtl/pcu_out.sv
	if $(XSIM) --command "$(SIM_RTL_CMD)" --design $(XSIM_DESIGN) --root $(CHECKS)/xsim_bad \
	    --out $(CHECKS)/xsim/rtl_bad > $(CHECKS)/xsim_bad.txt; then \
	    echo "xsim passed RTL without the splat_valid reset"; exit 1; fi
	grep "UNKNOWN splat_valid" $(CHECKS)/xsim_bad.txt

# Scan shift through every chain of the placed design, or of CHECK_DEF
scan-sim: place $(SIM_MODELS) $(CHECK_NETLIST)
	$(SCAN_SIM) --netlist $(CHECK_NETLIST) --out $(CHECKS)/scan/$(basename $(notdir $(CHECK_DEF))) \
	    | tee $(CHECKS)/scan_sim.txt

# The check must fail on each fault in the middle of chain 3: a cut link, a
# flop held out of shift, an extra inverter in one link, and a flop skipped by
# its successor.
scan-sim-bad: place $(SIM_MODELS) $(CHECK_NETLIST)
	$(CUT_CHAIN) --netlist $(CHECK_NETLIST) --fault cut --chain 3 --out $(CHECKS)/netlist/cut.v
	if $(SCAN_SIM) --netlist $(CHECKS)/netlist/cut.v --out $(CHECKS)/scan/cut > $(CHECKS)/scan_sim_cut.txt; then \
	    echo "scan-sim passed a netlist with a cut chain"; exit 1; fi
	grep "FAIL: chain 3: broken at" $(CHECKS)/scan_sim_cut.txt
	$(CUT_CHAIN) --netlist $(CHECK_NETLIST) --fault stuck --chain 3 --out $(CHECKS)/netlist/stuck.v
	if $(SCAN_SIM) --netlist $(CHECKS)/netlist/stuck.v --out $(CHECKS)/scan/stuck > $(CHECKS)/scan_sim_stuck.txt; then \
	    echo "scan-sim passed a netlist with a flop out of shift"; exit 1; fi
	grep "FAIL: chain 3: [0-9]* of [0-9]* bits wrong" $(CHECKS)/scan_sim_stuck.txt
	$(CUT_CHAIN) --netlist $(CHECK_NETLIST) --fault invert --chain 3 --out $(CHECKS)/netlist/invert.v
	if $(SCAN_SIM) --netlist $(CHECKS)/netlist/invert.v --out $(CHECKS)/scan/invert > $(CHECKS)/scan_sim_invert.txt; then \
	    echo "scan-sim passed a netlist with an inverted link"; exit 1; fi
	grep "FAIL: chain 3: polarity: scan_out" $(CHECKS)/scan_sim_invert.txt
	$(CUT_CHAIN) --netlist $(CHECK_NETLIST) --fault skip --chain 3 --out $(CHECKS)/netlist/skip.v
	if $(SCAN_SIM) --netlist $(CHECKS)/netlist/skip.v --out $(CHECKS)/scan/skip > $(CHECKS)/scan_sim_skip.txt; then \
	    echo "scan-sim passed a netlist with a skipped flop"; exit 1; fi
	grep "FAIL: 1 scan flops off the chains" $(CHECKS)/scan_sim_skip.txt

# SLVT share
vt-share: place
	python3 scripts/vt_share.py $(CHECK_DEF) | tee $(CHECKS)/vt_share.txt

# The check must fail on a DEF whose LVT cells are all made SLVT.
vt-share-bad: place
	mkdir -p $(CHECKS)
	sed '/^COMPONENTS/,/^END COMPONENTS/ s/\(_ASAP7_75t\)_L + /\1_SL + /' $(CHECK_DEF) > $(CHECKS)/slvt_heavy.def
	if python3 scripts/vt_share.py $(CHECKS)/slvt_heavy.def > $(CHECKS)/vt_share_bad.txt; then \
	    echo "vt-share passed a DEF with every LVT cell made SLVT"; exit 1; fi
	grep "FAIL: SLVT share" $(CHECKS)/vt_share_bad.txt
