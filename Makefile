# pcu: synthesis, layout and checks
#
# Each stage keeps a hash of its inputs beside its result and runs again only
# when that hash changes, so an edited script restarts the flow at its stage.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

BUILD     ?= build/flow
SYNTH_DIR := $(BUILD)/synth

# Flow settings and constraints of the level being built (the 900 MHz grade
# names its own)
FLOW_CONFIG ?= flow/config.mk
FUNC_SDC    ?= constraints/pcu_func.sdc
SHIFT_SDC   ?= constraints/pcu_shift.sdc

RESULTS   := $(BUILD)/results/asap7/pcu/base

include tools/tools.mk

.DEFAULT_GOAL := all

OPENROAD ?= openroad

# Cells barred from the layout: the platform's list, and flops and latches
# without a scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DHLx* DLLx*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
    WORK_HOME=$(BUILD) $(ORFS_TOOLS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
    $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > $(2).log

# Stage inputs
# A level's settings can include another level's, which is then an input
# too. The hooks and the pin DEF that a level's settings name are inputs of
# their stage (a layout that takes its pins from another reads that DEF at
# placement).
FLOW_SETTINGS     = $(FLOW_CONFIG) $(shell sed -n 's/^include *//p' $(FLOW_CONFIG))
PIN_PLACEMENT_DEF = $(shell sed -n 's/^export PIN_\(PLACEMENT\|ORDER\)_DEF *= *//p' $(FLOW_CONFIG))
FLOORPLAN_HOOKS  = $(shell sed -n 's/^export \(PRE_FLOORPLAN_TCL\|PDN_TCL\) *= *//p' $(FLOW_CONFIG))
PLACE_HOOKS      = $(shell sed -n 's/^export \(PRE_IO_PLACEMENT_TCL\|POST_GLOBAL_PLACE_TCL\|POST_GLOBAL_PLACE_SKIP_IO_TCL\|SPARE_TCL\) *= *//p' $(FLOW_CONFIG))
RTL_FILES        = $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS     = $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(FLOW_SETTINGS)
FLOORPLAN_INPUTS = $(SYNTH_DIR)/pcu.v.inputs $(FLOW_SETTINGS) flow/outline.tcl flow/scan_swap.tcl \
                   flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl $(FLOORPLAN_HOOKS)
PLACE_INPUTS     = $(BUILD)/floorplan.def.inputs $(FLOW_SETTINGS) flow/scan_stitch.tcl flow/pins.tcl \
                   flow/port_buffers.tcl tools/scan_enable.tcl $(PIN_PLACEMENT_DEF) $(PLACE_HOOKS)
CTS_INPUTS       = $(BUILD)/placed.def.inputs $(FLOW_SETTINGS) $(FUNC_SDC) tools/tools.mk \
                   flow/cts_prepare.tcl flow/cts_finish.tcl flow/scan_restitch.tcl flow/clock_report.tcl \
                   flow/slew_limit.tcl
GRT_INPUTS       = $(BUILD)/cts.def.inputs $(FLOW_SETTINGS) flow/global_route.tcl flow/global_route_report.tcl \
                   flow/slew_limit.tcl
ROUTE_INPUTS     = $(BUILD)/grt.def.inputs $(FLOW_SETTINGS) tools/routed_repair.tcl flow/slew_limit.tcl
FINAL_INPUTS     = $(BUILD)/route.def.inputs $(FLOW_SETTINGS) flow/final_report.tcl flow/final_timing.tcl
GDS_INPUTS       = $(BUILD)/final.def.inputs
VIEW_INPUTS      = $(BUILD)/final.def.inputs flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC)

# $(call stage,RESULT,INPUTS,COMMANDS): runs COMMANDS unless RESULT exists and
# the hash of INPUTS (names and contents) equals the one stored beside it.
# The stored file also names the run, and each later stage lists that file
# among its inputs. A stage that runs again, even on the same inputs, so
# makes every stage after it run again, since it may have removed their
# results (synthesis empties the flow's results folder).
define stage
	@mkdir -p $(dir $(1))
	@hash=$$( { echo $(sort $(2)); cat $(sort $(2)); } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$hash" = "$$(head -1 $(1).inputs 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(1).inputs; \
	    start=$$(date +%s); \
	    ( $(3) ); \
	    printf '%s\nrun %s\n' "$$hash" "$$(date -u +%Y%m%dT%H%M%S.%N)" > $(1).inputs; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: all synth floorplan place cts grt route final gds views signoff check-placed check-placed-bad early equiv equiv-final check-floorplan \
    check-floorplan-bad image ci-flow clean-flow

all: views handoff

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
	    cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc && \
	    $(ORFS) do-1_synth > $(SYNTH_DIR)/odb.log 2>&1 && \
	    cp $(FUNC_SDC) $(RESULTS)/1_synth.sdc)

# Outline, scan flops, macros, rows and blockages, taps and the power grid
floorplan: synth
	$(call stage,$(BUILD)/floorplan.def,$(FLOORPLAN_INPUTS), \
	    $(ORFS) do-floorplan && \
	    cp $(FUNC_SDC) $(RESULTS)/2_floorplan.sdc && \
	    $(call WRITE_DEF,$(RESULTS)/2_floorplan.odb,$(BUILD)/floorplan.def))

# Global placement, scan stitching, pin placement, timing-driven placement,
# repair and detailed placement
place: floorplan
	$(call stage,$(BUILD)/placed.def,$(PLACE_INPUTS), \
	    $(ORFS) do-place && \
	    $(call WRITE_DEF,$(RESULTS)/3_place.odb,$(BUILD)/placed.def))

# Clock trees, with the constraints read again and timing repaired
# After the tree each stage reads the committed constraints with the tree
# marked as built, so that port budgets count from the registers' mean clock
# arrival and the derates and case analysis stay in force.
TREE_SDC = { echo 'set ::clock_tree_built 1'; cat $(FUNC_SDC); }
LOGS     = $(BUILD)/logs/asap7/pcu/base
REPORTS  = $(BUILD)/reports/asap7/pcu/base

cts: place
	$(call stage,$(BUILD)/cts.def,$(CTS_INPUTS), \
	    $(ORFS) do-cts && \
	    $(TREE_SDC) > $(RESULTS)/4_cts.sdc && \
	    cp $(REPORTS)/4_clock_tree.rpt $(BUILD)/clock_tree.rpt && \
	    $(call WRITE_DEF,$(RESULTS)/4_cts.odb,$(BUILD)/cts.def))

# Global route, with design and timing repair on its parasitics
# The stage fails unless the final congestion report shows no overflow and
# the incremental routes after repair add none.
grt: cts
	$(call stage,$(BUILD)/grt.def,$(GRT_INPUTS), \
	    rm -f $(REPORTS)/congestion*.rpt && \
	    $(ORFS) do-grt && \
	    $(TREE_SDC) > $(RESULTS)/5_1_grt.sdc && \
	    awk '/Final congestion report/ {found = 1} found && /^Total/ {overflow = $$NF} \
	        /exceed the adjusted capacity/ {late = 1} \
	        END {print "Global route overflow: " overflow (late ? ", and more after repair" : ""); \
	            exit !(found && overflow == 0 && !late)}' $(LOGS)/5_1_grt.log && \
	    $(call WRITE_DEF,$(RESULTS)/5_1_grt.odb,$(BUILD)/grt.def))

# Detailed route
route: grt
	$(call stage,$(BUILD)/route.def,$(ROUTE_INPUTS), \
	    $(ORFS) do-5_2_route && \
	    $(call WRITE_DEF,$(RESULTS)/5_2_route.odb,$(BUILD)/route.def))

# Filler cells, the final database, netlist, parasitics and report, and the
# timing of each corner on its own parasitics
# The flow's own final DEF has lost the routing blockages over the keep-out,
# so the final DEF is written from the database, which keeps them.
final: route
	$(call stage,$(BUILD)/final.def,$(FINAL_INPUTS), \
	    $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc && \
	    $(ORFS) do-finish && \
	    cp $(RESULTS)/6_final.odb $(BUILD)/final.odb && \
	    $(call WRITE_DEF,$(RESULTS)/6_final.odb,$(BUILD)/final.def) && \
	    $(ORFS) run RUN_SCRIPT=flow/final_timing.tcl > $(BUILD)/final_timing.log 2>&1 && \
	    cp $(REPORTS)/6_clock_tree.rpt $(BUILD)/final_clock_tree.rpt)

# GDS, merged by KLayout from the final DEF and the cells' layouts
gds: final
	$(call stage,$(BUILD)/final.gds,$(GDS_INPUTS), \
	    $(ORFS) do-gds > $(BUILD)/gds.log 2>&1 && \
	    cp $(RESULTS)/6_final.gds $(BUILD)/final.gds)

# Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist and
# constraints. Each corner's Liberty is written in a session that has only
# that corner loaded, from constraints without the driving cells, so that
# the clock port's own driver is not counted into every arc.
VIEWS = $(BUILD)/views

views: gds
	$(call stage,$(VIEWS)/pcu.lef,$(VIEW_INPUTS), \
	    rm -rf $(VIEWS) && mkdir -p $(VIEWS) && \
	    { echo 'set ::clock_tree_built 1'; grep -v '^set_driving_cell' $(FUNC_SDC); } \
	        > $(VIEWS)/pcu_model.sdc && \
	    for corner in slow fast; do \
	        VIEW_DIR=$(VIEWS) VIEW_CORNER=$$corner VIEW_SDC=$(VIEWS)/pcu_model.sdc VIEW_KEEPOUT=open \
	            $(ORFS) CORNERS=$$corner run RUN_SCRIPT=flow/views.tcl > $(VIEWS)/$$corner.log 2>&1 || exit 1; \
	    done && \
	    rm $(VIEWS)/pcu_model.sdc && \
	    cp $(BUILD)/final.gds $(VIEWS)/pcu.gds && \
	    cp $(RESULTS)/6_final.v $(VIEWS)/pcu.v && \
	    cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/ && \
	    ls -l $(VIEWS))

# Picture of the routed layout
.PHONY: final-image

final-image: $(BUILD)/final.png

$(BUILD)/final.png: $(BUILD)/final.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_FILE=$@ \
	    $(ORFS) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=flow/save_image.tcl > $(BUILD)/final_image.log 2>&1

# Congestion map of the design at global route, from a global route of its
# DEF with the flow's layers and capacity, with its hot spots
.PHONY: congestion-image

congestion-image: grt
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/grt.def CONGESTION_CSV=$(BUILD)/grt_congestion.csv \
	    $(ORFS) OPENROAD_EXE=$(OPENROAD) OPENROAD_ARGS="-no_init -gui" run RUN_SCRIPT=flow/congestion_map.tcl \
	    > $(BUILD)/congestion_map.log 2>&1
	python3 scripts/congestion_map.py --map $(BUILD)/grt_congestion.csv --def $(BUILD)/grt.def --lef-dir $(LEF_DIR) \
	    --out $(BUILD)/grt_congestion.png | tee $(BUILD)/grt_congestion.txt

# Sign-off: every stage from the checkout to the views of the base, of both
# functional changes, of the 900 MHz grade, of the derivative and of the
# low-power revision, the project's own checks on each final layout, and the
# sign-off command on each revision's configuration. Each part runs even when
# one before it fails, and the target fails if any of them did. The grade's,
# the derivative's and the low-power revision's checks run in their own build
# folders, with their flow settings and design descriptions.
SIGNOFF_REVISIONS            = pcu pcu_eco_a pcu_eco_b pcu_900 pcu_compact pcu_compact_eco_c pcu_lp
SIGNOFF_pcu_LAYOUT           = $(BUILD)
SIGNOFF_pcu_eco_a_LAYOUT     = build/eco/stack_fallback/layout
SIGNOFF_pcu_eco_b_LAYOUT     = build/eco/near_cull/layout
SIGNOFF_pcu_900_LAYOUT       = $(GRADE_BUILD)
SIGNOFF_pcu_compact_LAYOUT   = $(COMPACT_BUILD)
SIGNOFF_pcu_compact_eco_c_LAYOUT = $(IRQ_BUILD)
SIGNOFF_pcu_lp_LAYOUT        = $(LP_BUILD)
SIGNOFF_MAKE                 = $(or $(SIGNOFF_$(1)_MAKE),$(MAKE) --no-print-directory)
SIGNOFF_pcu_900_MAKE         = $(GRADE_MAKE) XSIM_DESIGN=$(GRADE_BUILD)/design.json
SIGNOFF_pcu_compact_MAKE     = $(COMPACT_MAKE) XSIM_DESIGN=$(COMPACT_BUILD)/design.json
SIGNOFF_pcu_compact_eco_c_MAKE = $(IRQ_MAKE) XSIM_DESIGN=$(METAL_BUILD)/design.json
SIGNOFF_pcu_lp_MAKE          = $(LP_MAKE) XSIM_DESIGN=$(LP_BUILD)/design.json
SIGNOFF_FLOORPLAN            = python3 scripts/check_floorplan.py --lef-dir $(LEF_DIR) \
    $(or $(SIGNOFF_$(1)_FLOORPLAN),--config $(FLOW_CONFIG) --floorplan $(BUILD)/floorplan.def)
SIGNOFF_pcu_900_FLOORPLAN    = --config $(GRADE_FLOW_CONFIG) --floorplan $(GRADE_BUILD)/floorplan.def
SIGNOFF_pcu_compact_FLOORPLAN = --config $(COMPACT_FLOW_CONFIG) --floorplan $(COMPACT_BUILD)/floorplan.def \
    --pin-order $(BUILD)/final.def
SIGNOFF_pcu_compact_eco_c_FLOORPLAN = --config $(COMPACT_FLOW_CONFIG) --floorplan $(IRQ_BUILD)/floorplan.def \
    --pin-order $(BUILD)/final.def
SIGNOFF_pcu_lp_FLOORPLAN     = --config $(LP_FLOW_CONFIG) --floorplan $(LP_BUILD)/floorplan.def
# The revisions that keep the base's slot are held to its final layout.
SIGNOFF_SAME_SLOT            = pcu_eco_a pcu_eco_b pcu_900 pcu_lp
FINAL_CHECKS = xsim scan-sim vt-share

# The project's checks run one revision at a time, and then the sign-off
# runs, SIGNOFF_JOBS at once with SIGNOFF_THREADS threads each (one at a
# time by default). A run takes about 10 GB and 2.4 GB more for each of its
# threads, so three runs of five threads ran out of 47 GB.
SIGNOFF_JOBS    ?= 1
SIGNOFF_THREADS ?= $(THREADS)

signoff: views handoff $(BUILD)/final.png grade-views grade-final-image compact-views compact-final-image irq-views \
    lp-views lp-final-image
	mkdir -p build/signoff; failed=""; \
	$(MAKE) --no-print-directory readiness || failed="$$failed readiness"; \
	$(MAKE) --no-print-directory check-revision-bad || failed="$$failed check-revision-bad"; \
	$(MAKE) --no-print-directory handoff-bad || failed="$$failed handoff-bad"; \
	$(MAKE) --no-print-directory handoff-sdc-bad || failed="$$failed handoff-sdc-bad"; \
	$(MAKE) --no-print-directory grade-loop || failed="$$failed pcu_900:loop"; \
	$(MAKE) --no-print-directory grade-equiv-final || failed="$$failed pcu_900:equiv"; \
	$(MAKE) --no-print-directory grade-floorplan-bad || failed="$$failed pcu_900:floorplan-bad"; \
	$(MAKE) --no-print-directory compact-loop || failed="$$failed pcu_compact:loop"; \
	$(MAKE) --no-print-directory compact-equiv-final || failed="$$failed pcu_compact:equiv"; \
	$(MAKE) --no-print-directory compact-floorplan-bad || failed="$$failed pcu_compact:floorplan-bad"; \
	$(MAKE) --no-print-directory handoff-order-bad || failed="$$failed pcu_compact:handoff-order-bad"; \
	$(MAKE) --no-print-directory compact-spares || failed="$$failed pcu_compact:spares"; \
	$(MAKE) --no-print-directory compact-spares-bad || failed="$$failed pcu_compact:spares-bad"; \
	$(MAKE) --no-print-directory irq-equiv-final || failed="$$failed pcu_compact_eco_c:equiv"; \
	$(MAKE) --no-print-directory irq-spares || failed="$$failed pcu_compact_eco_c:spares"; \
	$(MAKE) --no-print-directory lp-equiv-final || failed="$$failed pcu_lp:equiv"; \
	$(MAKE) --no-print-directory bench-stack-rules || failed="$$failed bench-stack-rules"; \
	$(foreach revision,$(SIGNOFF_REVISIONS), \
	    layout=$(SIGNOFF_$(revision)_LAYOUT); \
	    for check in $(FINAL_CHECKS); do \
	        $(call SIGNOFF_MAKE,$(revision)) $$check CHECK_DEF=$$layout/final.def CHECKS=build/checks/$(revision) \
	            || failed="$$failed $(revision):$$check"; \
	    done; \
	    $(call SIGNOFF_FLOORPLAN,$(revision)) --placed $$layout/final.def \
	        $(if $(filter $(SIGNOFF_SAME_SLOT),$(revision)),--base $(BUILD)/final.def) \
	        > $$layout/check_floorplan_final.txt || failed="$$failed $(revision):check-floorplan"; \
	    tail -4 $$layout/check_floorplan_final.txt;) \
	running=0; \
	for revision in $(SIGNOFF_REVISIONS); do \
	    rm -f build/signoff/$$revision.exit; \
	    { status=0; \
	      signoff run signoff/$$revision.toml --out build/signoff/$$revision -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	          > build/signoff/$$revision.log 2>&1 || status=$$?; \
	      echo $$status > build/signoff/$$revision.exit; } & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(SIGNOFF_JOBS) ]; then wait -n || true; running=$$((running - 1)); fi; \
	done; \
	wait; \
	for revision in $(SIGNOFF_REVISIONS); do \
	    tail -5 build/signoff/$$revision.log; \
	    [ "$$(cat build/signoff/$$revision.exit 2>/dev/null)" = 0 ] || failed="$$failed $$revision:sign-off"; \
	    python3 scripts/endpoint_census.py build/signoff/$$revision > build/signoff/$${revision}_census.txt \
	        || failed="$$failed $$revision:census"; \
	done; \
	$(MAKE) --no-print-directory power-units-lp-bad || failed="$$failed pcu_lp:power-units-bad"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Constraints, macros and supply of the placed design, with its timing
check-placed: place
	$(ORFS) run RUN_SCRIPT=flow/check_placed.tcl 2>&1 | tee $(BUILD)/check_placed.log

# The check must fail on constraints that name a port the design lacks.
$(BUILD)/bad_port.sdc: $(FUNC_SDC)
	{ cat $<; echo 'set_false_path -from [get_ports fill_strobe]'; } > $@

check-placed-bad: place $(BUILD)/bad_port.sdc
	if $(ORFS) SDC_FILE=$(BUILD)/bad_port.sdc run RUN_SCRIPT=flow/check_placed.tcl \
	    > $(BUILD)/check_placed_bad.log 2>&1; then \
	    echo "check-placed passed constraints that name a missing port"; exit 1; fi
	grep "^FAIL: constraint query matches nothing: get_ports fill_strobe" $(BUILD)/check_placed_bad.log

# Floorplan and scan targets
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) --lef-dir $(LEF_DIR) \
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
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(BUILD)/early -j 8 | tee $(BUILD)/early.log

# Equivalence of the placed netlist with the RTL
equiv: place
	test -d $(BUILD) && rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQ_REF_CMD) > $(EQ_DIR)/ref.log 2>&1
	EQ_NETLIST=$(EQ_DIR)/in/pcu.v EQ_STAGE=$(EQ_STAGE) $(ORFS) run RUN_SCRIPT=flow/eq_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	$(EQ_JOB) > $(EQ_DIR)/job.yaml
	$(EQ_CMD) 2>&1 | tee $(EQ_DIR)/equiv.log | tail -3

# Equivalence of the final netlist, with its clock tree, repair buffers and
# restitched scan chains, with the RTL
equiv-final: final
	$(MAKE) --no-print-directory equiv EQ_STAGE=6_final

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

include tools/checks.mk
include tools/unit.mk
include $(sort $(wildcard mk/*.mk))

# Unit benches in Verilator and the simulator, each run even after another fails
.PHONY: unit

unit:
	$(MAKE) --no-print-directory -k $(UNIT_BENCHES)

# Picture for the README, made from the routed layout's picture (the grade's
# with make grade-picture PICTURE=doc/images/pcu_900_layout.png)
PICTURE ?= doc/images/pcu_layout.png

picture: $(BUILD)/final.png
	convert $(BUILD)/final.png -resize 640x -strip -colors 64 $(PICTURE)

# Continuous integration: the README's test command
SIGNOFF_CI = signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 8

.PHONY: ci picture

# Each functional change's patched copy runs its own bench in CI, and so do
# the 900 MHz grade at its clock periods, the derivative and the low-power
# revision; their layouts run in make signoff.
ECO_CONFIGS = signoff/pcu_eco_a.toml signoff/pcu_eco_b.toml

ci:
	$(SIGNOFF_CI)
	$(MAKE) --no-print-directory eco-source
	for config in $(ECO_CONFIGS); do \
	    signoff run $$config --only lock,design,bench --out build/signoff-ci-$$(basename $$config .toml) -j 8 || exit 1; \
	done
	$(MAKE) --no-print-directory grade-source
	signoff run signoff/pcu_900.toml --only lock,design,bench --out build/signoff-ci-pcu_900 -j 8
	$(MAKE) --no-print-directory compact-source
	signoff run signoff/pcu_compact.toml --only lock,design,bench --out build/signoff-ci-pcu_compact -j 8
	$(MAKE) --no-print-directory metal-design
	signoff run signoff/pcu_compact_eco_c.toml --only lock,design,bench --out build/signoff-ci-pcu_compact_eco_c -j 8
	$(MAKE) --no-print-directory lp-source
	signoff run signoff/pcu_lp.toml --only lock,design,bench --out build/signoff-ci-pcu_lp -j 8
	$(MAKE) --no-print-directory grade-loop-bad
	$(MAKE) --no-print-directory ci-flow equiv early check-floorplan check-floorplan-bad check-outline-bad check-placed-bad
	$(MAKE) --no-print-directory xsim xsim-bad scan-sim scan-sim-bad vt-share vt-share-bad
	$(MAKE) --no-print-directory unit
	$(MAKE) --no-print-directory more-cases-check more-cases-bad
