# Hold buffer census of a routed build
# CENSUS_FROM names the build folder to read (default BUILD); the report and
# the session's log go to BUILD. The stages come from the highest hold buffer
# number in the folder's clock tree and global route DEF files.
CENSUS_FROM   ?= $(BUILD)
CENSUS_ODB    ?= $(CENSUS_FROM)/final.odb
CENSUS_SPEF   ?= $(CENSUS_FROM)/results/asap7/pcu/base/6_final.spef
CENSUS_REPORT ?= $(BUILD)/hold_census_$(notdir $(CENSUS_FROM)).txt

highest_hold = $(shell awk '$$1 == "-" && $$2 ~ /^hold[0-9]+$$/ {n = substr($$2, 5) + 0; if (n > max) max = n} \
    END {print max + 0}' $(1) 2>/dev/null)

.PHONY: hold-census

hold-census:
	test -f $(CENSUS_ODB)
	mkdir -p $(dir $(CENSUS_REPORT))
	CENSUS_ODB=$(CENSUS_ODB) CENSUS_SPEF=$(CENSUS_SPEF) CENSUS_REPORT=$(CENSUS_REPORT) \
	    CENSUS_STAGES="clock_tree $(call highest_hold,$(CENSUS_FROM)/cts.def) \
	        global_route $(call highest_hold,$(CENSUS_FROM)/grt.def)" \
	    $(ORFS) run RUN_SCRIPT=flow/hold_census.tcl > $(CENSUS_REPORT:.txt=.log) 2>&1
	cat $(CENSUS_REPORT)
