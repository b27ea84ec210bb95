# Derivative pcu_compact
#
# The derivative is the revision with both functional changes, closed at the
# base's clocks in the smaller slot of the SoC's cost-down derivative. Its
# source is chosen by GRADE_SOURCE, as the 900 MHz grade's is (both changes
# by default). Every stage is the Makefile's own, run in the derivative's
# build folder with its flow settings and constraints.

COMPACT_BUILD   ?= build/pcu_compact
COMPACT_THREADS ?= 8

COMPACT_FLOW_CONFIG = flow/config_compact.mk
COMPACT_FUNC_SDC    = constraints/pcu_compact_func.sdc
COMPACT_SHIFT_SDC   = constraints/pcu_compact_shift.sdc

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) THREADS=$(COMPACT_THREADS) \
    FLOW_CONFIG=$(COMPACT_FLOW_CONFIG) FUNC_SDC=$(COMPACT_FUNC_SDC) SHIFT_SDC=$(COMPACT_SHIFT_SDC) \
    VERILOG_FILES="$$(echo $(GRADE_SOURCE_DIR)/rtl/*.sv)"

# Design description of the derivative: the chosen source's own, with the
# derivative's flow settings and constraints
COMPACT_JSON = .flow.config = "$(COMPACT_FLOW_CONFIG)" | .flow.sdc = ["$(COMPACT_FUNC_SDC)"]

.PHONY: compact-source compact compact-clean compact-loop

compact-source:
	@case "$(GRADE_SOURCE)" in base|fallback|both) ;; \
	    *) echo "GRADE_SOURCE must be base, fallback or both, not $(GRADE_SOURCE)"; exit 1;; esac
	$(if $(filter-out base,$(GRADE_SOURCE)),$(MAKE) --no-print-directory eco-source)
	mkdir -p $(COMPACT_BUILD)
	jq '$(COMPACT_JSON)' $(GRADE_SOURCE_DIR)/design.json > $(COMPACT_BUILD)/design.json.new
	echo $(GRADE_SOURCE) > $(COMPACT_BUILD)/source.txt
	mv $(COMPACT_BUILD)/design.json.new $(COMPACT_BUILD)/design.json

# Any stage of the Makefile on the derivative: make compact-place, ...
# The pins follow the base's routed DEF, so the base comes first.
compact-%: compact-source final
	$(COMPACT_MAKE) $*

compact: compact-views

compact-clean:
	rm -rf $(COMPACT_BUILD)

# Pop-to-push loop of the derivative's traversal and node test, on its own
# sources, as for the grade
compact-loop: compact-source
	cd $(GRADE_SOURCE_DIR) && $(UNIT_ENV) sh tests/unit/trav_run.sh $(UNIT_SIMULATORS) \
	    | tee $(abspath $(COMPACT_BUILD))/loop.txt
