# Readiness of the routed design for the later functional changes
#
# READINESS_FROM names the build folder whose final database is measured, so
# that a trial folder can measure the base without writing into it.

.PHONY: readiness readiness-bad

READINESS_FROM ?= $(BUILD)
READINESS_RUN   = READINESS_ODB=$(READINESS_FROM)/final.odb \
    READINESS_SPEF=$(READINESS_FROM)/results/asap7/pcu/base/6_final.spef \
    $(ORFS) RUN_LOG_NAME_STEM=readiness run RUN_SCRIPT=flow/readiness.tcl

readiness:
	test -f $(READINESS_FROM)/final.odb
	$(READINESS_RUN) > $(BUILD)/readiness.log 2>&1 || { grep -E "^(PASS|FAIL)  " $(BUILD)/readiness.log; exit 1; }
	grep -E "^(PASS|FAIL)  |^Readiness: all" $(BUILD)/readiness.log

# Limits just above the figures must fail each measure.
readiness-bad:
	test -f $(READINESS_FROM)/final.odb
	if READINESS_DEPTH_SLACK=1250 READINESS_PUSH_SLACK=1250 READINESS_DENSITY=1 \
	    $(READINESS_RUN) > $(BUILD)/readiness_bad.log 2>&1; then \
	    echo "readiness passed limits that no design meets"; exit 1; fi
	grep "^FAIL  depth field to splat valid flop" $(BUILD)/readiness_bad.log
	grep "^FAIL  decide and push" $(BUILD)/readiness_bad.log
	grep "^FAIL  local density around u_trav" $(BUILD)/readiness_bad.log
	grep "^FAIL  local density around u_out" $(BUILD)/readiness_bad.log

# Worst paths and near-critical setup endpoints of a sign-off output folder
CENSUS_RUN ?= build/signoff/pcu

.PHONY: endpoint-census

endpoint-census:
	python3 scripts/endpoint_census.py $(CENSUS_RUN)

# Setup slack of every endpoint after placement (ideal clocks, placement
# parasitics), and its census by unit
.PHONY: placed-census

placed-census: place
	ENDPOINT_STAGE=3_place ENDPOINT_OUT=$(BUILD)/placed_slacks.tsv \
	    $(ORFS) run RUN_SCRIPT=flow/endpoint_slacks.tcl > $(BUILD)/placed_slacks.log 2>&1
	python3 scripts/endpoint_census.py --slacks $(BUILD)/placed_slacks.tsv | tee $(BUILD)/placed_census.txt

# Worst slack between each pair of functional clocks on the routed design
.PHONY: clock-pairs

clock-pairs: final
	PAIRS_REPORT=$(BUILD)/clock_pairs.txt $(ORFS) run RUN_SCRIPT=flow/clock_pairs.tcl > $(BUILD)/clock_pairs.log 2>&1
	cat $(BUILD)/clock_pairs.txt
