# Patched sources of the functional changes
#
# Each change has a copy of the sources under $(ECO_BUILD)/CHANGE/src with
# its patch set applied: stack_fallback on the base, near_cull on
# stack_fallback, near_irq on near_cull. A copy is made again only when the hash of its inputs
# changes, and the base sources are only read.

ECO_BUILD   ?= build/eco
ECO_COPIED  := rtl model tb tests design.json tools/bench_four_state.sh
ECO_PREFIXES = $(foreach change,$(ECO_CHANGES),$(ECO_BUILD)/$(change)/src)
ECO_CHANGES := stack_fallback near_cull near_irq

ECO_BASE_FILES = $(filter-out %.pyc,$(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*'))
ECO_PATCHES    = $(sort $(wildcard eco/$(1)/*.patch))

ECO_STACK_FALLBACK_INPUTS = $(ECO_BASE_FILES) $(call ECO_PATCHES,stack_fallback) mk/eco_source.mk
ECO_NEAR_CULL_INPUTS      = $(ECO_BUILD)/stack_fallback/src.done.inputs $(call ECO_PATCHES,near_cull) \
                            mk/eco_source.mk
ECO_NEAR_IRQ_INPUTS       = $(ECO_BUILD)/near_cull/src.done.inputs $(call ECO_PATCHES,near_irq) \
                            mk/eco_source.mk

# The bench runs from the project's root, so every path of design.json that
# lies in the copy takes the copy's prefix, and each bench run reads the
# copy's cases. A copy made from another copy takes the bare paths back first,
# so that a patch on design.json applies.
ECO_JSON_BARE = def bare: ltrimstr($$old + "/"); \
    .files |= map(bare) | .inc |= map(bare) | .model |= (if . then bare else . end) \
    | .bench.files |= map(bare) | .bench.inc |= map(bare) | .bench.data |= map(bare) \
    | .bench.plusargs |= map(split(" +case_dir=")[0])
# Sign-off takes at most twelve bench runs, so a copy whose change adds runs
# keeps only as many of the more_ case runs as fit, the last ones going first.
BENCH_RUNS_MAX = 12
ECO_JSON_TRIM = .bench.plusargs |= (. as $$runs | ([$$runs[] | select(test("[+]case=more_"))]) as $$more \
    | ([($$runs | length) - $(BENCH_RUNS_MAX), 0] | max) as $$over \
    | ($$more[($$more | length) - $$over:]) as $$dropped \
    | map(select(. as $$run | $$dropped | any(. == $$run) | not)))
ECO_JSON_PREFIX = def here: if test("^(rtl|model|tb|tests)/") then $$prefix + "/" + . else . end; \
    .files |= map(here) | .inc |= map(here) | .model |= (if . then here else . end) \
    | .bench.files |= map(here) | .bench.inc |= map(here) | .bench.data |= map(here) \
    | .bench.plusargs |= map(. + " +case_dir=" + $$prefix + "/tests/cases")

# $(call eco_copy,CHANGE,SOURCE): copies SOURCE (the base when empty), applies
# the change's patches in name order and writes the test cases anew from the
# copy's model, the first sets and the more_ sets both. The copy is built
# beside its place and moved in at the end, so that a bench reading the old
# copy loses its files only for that moment.
define eco_copy
dest=$(ECO_BUILD)/$(1)/src && work=$$dest.new.$$$$$$$$ && trap 'rm -rf $$work' EXIT && \
    rm -rf $$work && mkdir -p $$work && \
    $(if $(2),cp -r $(2)/. $$work/ && rm -f $$work/gen_cases.log && \
        jq --arg old $(2) '$(ECO_JSON_BARE)' $(2)/design.json > $$work/design.json, \
        cp -r --parents $(ECO_COPIED) $$work/) && \
    find $$work -name __pycache__ -prune -exec rm -rf {} + && \
    for patch in $(abspath $(call ECO_PATCHES,$(1))); do \
        echo "eco-source: $(1): $$(basename $$patch)"; \
        patch -p1 -s --fuzz=0 --no-backup-if-mismatch -r - -d $$work < $$patch || exit 1; \
    done && \
    rm -f $$work/tests/cases/*.hex && \
    ( cd $$work && python3 model/gen_cases.py > gen_cases.log && python3 model/gen_cases.py --check >> gen_cases.log ) && \
    ( cd $$work && python3 model/gen_more_cases.py >> gen_cases.log && python3 model/gen_more_cases.py --check >> gen_cases.log ) && \
    tail -1 $$work/gen_cases.log && \
    find $$work -name __pycache__ -prune -exec rm -rf {} + && \
    jq --arg prefix $$dest '$(ECO_JSON_TRIM) | $(ECO_JSON_PREFIX)' $$work/design.json > $$work/design.json.new && \
    mv $$work/design.json.new $$work/design.json && \
    rm -rf $$dest && mv $$work $$dest
endef

.PHONY: eco-source eco-source-clean

eco-source:
	$(call stage,$(ECO_BUILD)/stack_fallback/src.done,$(ECO_STACK_FALLBACK_INPUTS), \
	    $(call eco_copy,stack_fallback,) && touch $(ECO_BUILD)/stack_fallback/src.done)
	$(call stage,$(ECO_BUILD)/near_cull/src.done,$(ECO_NEAR_CULL_INPUTS), \
	    $(call eco_copy,near_cull,$(ECO_BUILD)/stack_fallback/src) && touch $(ECO_BUILD)/near_cull/src.done)
	$(call stage,$(ECO_BUILD)/near_irq/src.done,$(ECO_NEAR_IRQ_INPUTS), \
	    $(call eco_copy,near_irq,$(ECO_BUILD)/near_cull/src) && touch $(ECO_BUILD)/near_irq/src.done)

eco-source-clean:
	rm -rf $(ECO_PREFIXES) $(addsuffix .done,$(ECO_PREFIXES)) $(addsuffix .done.inputs,$(ECO_PREFIXES))
