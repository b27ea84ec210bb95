# Hand-off views of the routed revisions

HANDOFF      ?= build/handoff
HANDOFF_WORK ?= build/handoff-work

# Revisions
# Each revision names its database, DEF, GDS, netlist and constraints, and
# the rule that builds them. The ECO revision carries both functional
# changes, and so do the 900 MHz grade and the derivative. Each revision
# also names the abstract that its pins are held to: the grade and the ECO
# revision keep the base's pins and outline, and the derivative keeps the
# base's pins on their edges and in their order. The derivative with the
# near-drop interrupt keeps the derivative's pins, pin order and outline.
# The low-power revision keeps the base's pins and outline.
HANDOFF_REVISIONS = base eco grade compact compact_eco_c lp

HANDOFF_base_ODB     ?= $(BUILD)/final.odb
HANDOFF_base_DEF     ?= $(BUILD)/final.def
HANDOFF_base_GDS     ?= $(BUILD)/final.gds
HANDOFF_base_NETLIST ?= $(RESULTS)/6_final.v
HANDOFF_base_DEPS    ?= gds
HANDOFF_base_SDC     ?= constraints/pcu_
HANDOFF_base_PINS    ?=

HANDOFF_ECO_LAYOUT  ?= $(or $(ECO_BUILD),build/eco)/near_cull/layout
HANDOFF_eco_ODB     ?= $(HANDOFF_ECO_LAYOUT)/final.odb
HANDOFF_eco_DEF     ?= $(HANDOFF_ECO_LAYOUT)/final.def
HANDOFF_eco_GDS     ?= $(HANDOFF_ECO_LAYOUT)/final.gds
HANDOFF_eco_NETLIST ?= $(HANDOFF_ECO_LAYOUT)/results/asap7/pcu/base/6_final.v
HANDOFF_eco_DEPS    ?= eco-b
HANDOFF_eco_SDC     ?= constraints/pcu_
HANDOFF_eco_PINS    ?= --same-pins $(HANDOFF)/base/pcu.lef

HANDOFF_grade_ODB     ?= $(GRADE_BUILD)/final.odb
HANDOFF_grade_DEF     ?= $(GRADE_BUILD)/final.def
HANDOFF_grade_GDS     ?= $(GRADE_BUILD)/final.gds
HANDOFF_grade_NETLIST ?= $(GRADE_BUILD)/results/asap7/pcu/base/6_final.v
HANDOFF_grade_DEPS    ?= grade-gds
HANDOFF_grade_SDC     ?= constraints/pcu_900_
HANDOFF_grade_PINS    ?= --same-pins $(HANDOFF)/base/pcu.lef

HANDOFF_compact_ODB     ?= $(COMPACT_BUILD)/final.odb
HANDOFF_compact_DEF     ?= $(COMPACT_BUILD)/final.def
HANDOFF_compact_GDS     ?= $(COMPACT_BUILD)/final.gds
HANDOFF_compact_NETLIST ?= $(COMPACT_BUILD)/results/asap7/pcu/base/6_final.v
HANDOFF_compact_DEPS    ?= compact-gds
HANDOFF_compact_SDC     ?= constraints/pcu_compact_
HANDOFF_compact_PINS    ?= --pin-order $(HANDOFF)/base/pcu.lef

HANDOFF_compact_eco_c_ODB     ?= $(IRQ_BUILD)/final.odb
HANDOFF_compact_eco_c_DEF     ?= $(IRQ_BUILD)/final.def
HANDOFF_compact_eco_c_GDS     ?= $(IRQ_BUILD)/final.gds
HANDOFF_compact_eco_c_NETLIST ?= $(IRQ_BUILD)/results/asap7/pcu/base/6_final.v
HANDOFF_compact_eco_c_DEPS    ?= irq-gds
HANDOFF_compact_eco_c_SDC     ?= constraints/pcu_compact_
HANDOFF_compact_eco_c_PINS    ?= --same-pins $(HANDOFF)/compact/pcu.lef --pin-order $(HANDOFF)/base/pcu.lef

HANDOFF_lp_ODB     ?= $(LP_BUILD)/final.odb
HANDOFF_lp_DEF     ?= $(LP_BUILD)/final.def
HANDOFF_lp_GDS     ?= $(LP_BUILD)/final.gds
HANDOFF_lp_NETLIST ?= $(LP_BUILD)/results/asap7/pcu/base/6_final.v
HANDOFF_lp_DEPS    ?= lp-gds
HANDOFF_lp_SDC     ?= constraints/pcu_lp_
HANDOFF_lp_PINS    ?= --same-pins $(HANDOFF)/base/pcu.lef

HANDOFF_MODES  = func shift
HANDOFF_SDC    = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_$(1)_SDC)$(mode).sdc)
HANDOFF_INPUTS = flow/views.tcl scripts/check_views.py $(HANDOFF_SDC)

# Steps of one revision: $(call handoff_views,REVISION)
# The views come as the base's views rule makes them, one session a corner,
# with the keep-out opened in the abstract. Each mode's hand-off constraints
# are then written with both corners loaded, as the flow reads the working
# constraints, and its port margins are taken at each corner, in a session
# of its own, once with the working and once with the hand-off constraints.
# The two are compared without the credit for clock paths that a port's
# register shares with the reference pin, since that credit depends on
# which register is the reference. The check reads every view last.
handoff_out  = $(HANDOFF)/$(1)
handoff_work = $(HANDOFF_WORK)/$(1)
handoff_orfs = VIEW_ODB=$(HANDOFF_$(1)_ODB) VIEW_DIR=$(handoff_out) \
    $(ORFS) WORK_HOME=$(handoff_work)/orfs CORNERS="$$corner" run RUN_SCRIPT=flow/views.tcl

define handoff_views
	@for file in $(HANDOFF_$(1)_ODB) $(HANDOFF_$(1)_DEF) $(HANDOFF_$(1)_GDS) $(HANDOFF_$(1)_NETLIST); do \
	    test -s $$file || { echo "handoff: revision $(1) has no $$file"; exit 1; }; \
	done
	$(call stage,$(handoff_work)/check_views.txt, \
	    $(HANDOFF_INPUTS) $(HANDOFF_$(1)_ODB) $(HANDOFF_$(1)_DEF) $(HANDOFF_$(1)_GDS) $(HANDOFF_$(1)_NETLIST), \
	    rm -rf $(handoff_out) $(handoff_work) && \
	    mkdir -p $(handoff_out) $(handoff_work)/no_crpr $(handoff_work)/handoff/no_crpr && \
	    { echo 'set ::clock_tree_built 1'; grep -v '^set_driving_cell' $(HANDOFF_$(1)_SDC)func.sdc; } \
	        > $(handoff_work)/pcu_model.sdc && \
	    for corner in slow fast; do \
	        VIEW_CORNER=$$corner VIEW_SDC=$(handoff_work)/pcu_model.sdc VIEW_KEEPOUT=open \
	            $(handoff_orfs) > $(handoff_work)/$$corner.log 2>&1 || exit 1; \
	    done && \
	    for mode in $(HANDOFF_MODES); do \
	        corner="slow fast"; \
	        VIEW_STEP=sdc VIEW_CORNER=slow VIEW_SDC=$(HANDOFF_$(1)_SDC)$$mode.sdc VIEW_REVISION=$(1) \
	            VIEW_OUTPUT=$(handoff_out)/pcu_$$mode.sdc \
	            $(handoff_orfs) > $(handoff_work)/sdc_$$mode.log 2>&1 || exit 1; \
	        { echo 'set ::clock_tree_built 1'; cat $(HANDOFF_$(1)_SDC)$$mode.sdc; } > $(handoff_work)/pcu_$$mode.sdc; \
	        for corner in slow fast; do \
	            VIEW_STEP=ports VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$(handoff_work)/pcu_$$mode.sdc \
	                VIEW_REPORT=$(handoff_work)/ports_$${mode}_$$corner.tsv \
	                VIEW_REPORT_NO_CRPR=$(handoff_work)/no_crpr/ports_$${mode}_$$corner.tsv \
	                $(handoff_orfs) > $(handoff_work)/ports_$${mode}_$$corner.log 2>&1 || exit 1; \
	            VIEW_STEP=ports VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$(handoff_out)/pcu_$$mode.sdc \
	                VIEW_REPORT=$(handoff_work)/handoff/ports_$${mode}_$$corner.tsv \
	                VIEW_REPORT_NO_CRPR=$(handoff_work)/handoff/no_crpr/ports_$${mode}_$$corner.tsv \
	                $(handoff_orfs) > $(handoff_work)/handoff/ports_$${mode}_$$corner.log 2>&1 || exit 1; \
	        done; \
	    done && \
	    cat $(handoff_work)/ports_*.tsv > $(handoff_work)/ports.tsv && \
	    cp $(HANDOFF_$(1)_GDS) $(handoff_out)/pcu.gds && \
	    cp $(HANDOFF_$(1)_NETLIST) $(handoff_out)/pcu.v && \
	    python3 scripts/check_views.py --views $(handoff_out) --def $(HANDOFF_$(1)_DEF) --liberty $(SLOW_LIBS) \
	        --ports $(handoff_work)/no_crpr/ports_*_*.tsv --ports-handoff $(handoff_work)/handoff/no_crpr/ports_*_*.tsv \
	        $(HANDOFF_$(1)_PINS) | tee $(handoff_work)/check_views.txt && \
	    ls -l $(handoff_out))
endef

.PHONY: handoff handoff-base handoff-eco handoff-grade handoff-compact handoff-compact_eco_c handoff-lp handoff-bad \
    handoff-sdc-bad

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff-base: $(HANDOFF_base_DEPS)
	$(call handoff_views,base)

handoff-eco: handoff-base $(HANDOFF_eco_DEPS)
	$(call handoff_views,eco)

handoff-grade: handoff-base $(HANDOFF_grade_DEPS)
	$(call handoff_views,grade)

handoff-compact: handoff-base $(HANDOFF_compact_DEPS)
	$(call handoff_views,compact)

handoff-compact_eco_c: handoff-base handoff-compact $(HANDOFF_compact_eco_c_DEPS)
	$(call handoff_views,compact_eco_c)

handoff-lp: handoff-base $(HANDOFF_lp_DEPS)
	$(call handoff_views,lp)

# The view check must fail on a fast view that carries the slow numbers and
# on an abstract with fill_valid on the east edge, which is then also not the
# base's pin.
HANDOFF_BAD = $(HANDOFF_WORK)/bad

handoff-bad: handoff-base
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp $(HANDOFF)/base/pcu.* $(HANDOFF)/base/pcu_*.spef $(HANDOFF)/base/pcu_*.sdc $(HANDOFF)/base/pcu_slow.lib $(HANDOFF_BAD)/
	sed 's/library (pcu_slow)/library (pcu_fast)/' $(HANDOFF)/base/pcu_slow.lib > $(HANDOFF_BAD)/pcu_fast.lib
	width=$$(awk '/^  SIZE/ {print $$2}' $(HANDOFF)/base/pcu.lef); \
	sed -i "/^  PIN fill_valid$$/,/^  END fill_valid/ s/RECT  0 \([0-9.]*\) 0.084/RECT  $$width \1 $$width/" \
	    $(HANDOFF_BAD)/pcu.lef
	if python3 scripts/check_views.py --views $(HANDOFF_BAD) --def $(HANDOFF_base_DEF) --no-gds \
	    --same-pins $(HANDOFF)/base/pcu.lef > $(HANDOFF_BAD)/check_views.txt; then \
	    echo "check_views passed a fast view with slow numbers and a pin on the wrong edge"; exit 1; fi
	grep "^FAIL  liberty/corners" $(HANDOFF_BAD)/check_views.txt
	grep "^FAIL  liberty/clock_to_output" $(HANDOFF_BAD)/check_views.txt
	grep "^FAIL  lef/pin_edges.*fill_valid is east" $(HANDOFF_BAD)/check_views.txt
	grep "^FAIL  lef/same_pins: 1 pins differ: \['fill_valid'\]" $(HANDOFF_BAD)/check_views.txt

# The check must fail on the working constraints, which source sign-off's
# helper and read its variables.
handoff-sdc-bad: handoff-base
	rm -rf $(HANDOFF_BAD)-sdc && mkdir -p $(HANDOFF_BAD)-sdc
	if python3 scripts/check_views.py --views $(HANDOFF)/base --def $(HANDOFF_base_DEF) --sdc-only \
	    --liberty $(SLOW_LIBS) $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=constraints/pcu_$(mode).sdc) \
	    > $(HANDOFF_BAD)-sdc/check_views.txt; then \
	    echo "check_views passed the working constraints"; exit 1; fi
	cat $(HANDOFF_BAD)-sdc/check_views.txt
	grep "^FAIL  sdc/func/text: .*line 3 sources /opt/signoff/sdc.tcl" $(HANDOFF_BAD)-sdc/check_views.txt
	grep "^FAIL  sdc/func/read: .*couldn't read file \"/opt/signoff/sdc.tcl\"" $(HANDOFF_BAD)-sdc/check_views.txt
	grep "^FAIL  sdc/shift/read: " $(HANDOFF_BAD)-sdc/check_views.txt
