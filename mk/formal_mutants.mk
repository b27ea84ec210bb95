# Backing of the mutants that the mutants check lists as survivors but that
# change no output, outside CI
#
# formal-mutants proves, for mutant 18, that the fill never writes one bank's
# node macro in two consecutive cycles and that entry 1 of every node read
# queue then stays empty, and for draw 7's mutant 98 that the node test's
# radius register holds the same value in every compare cycle whether it
# loads on the last multiply phase or on every other, on the base RTL and on
# the copy with both changes.
# Each proof has the budget in its .sby file, and a proof that fails, times
# out or ends unknown fails the target. The bad-input variants must fail, and
# the reach tasks show that the rules leave the cases of interest reachable.
# mutant-nan-model runs the reference model with unit 5's fault for mutant 23.

.PHONY: formal-mutants mutant-nan-model

BUILD_FORMAL_MUTANTS ?= build/formal-mutants

FORMAL_MUTANTS_SRC     = $(BUILD_FORMAL_MUTANTS)/both
FORMAL_MUTANTS_PROOFS  = fill:base fill:both queue:base queue:both radius:base radius:both
FORMAL_MUTANTS_BAD     = fill:gap_two queue:back_to_back radius:load_when_idle
FORMAL_MUTANTS_REACH   = fill:reach queue:reach radius:reach
FORMAL_MUTANTS_RESULTS = $(BUILD_FORMAL_MUTANTS)/results.txt

formal-mutants:
	rm -rf $(FORMAL_MUTANTS_SRC) && mkdir -p $(FORMAL_MUTANTS_SRC)
	cp -r rtl $(FORMAL_MUTANTS_SRC)/
	for change in stack_fallback near_cull; do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FORMAL_MUTANTS_SRC) < eco/$$change/10-rtl.patch; \
	done
	rm -f $(FORMAL_MUTANTS_RESULTS)
	for run in $(FORMAL_MUTANTS_PROOFS) $(FORMAL_MUTANTS_BAD) $(FORMAL_MUTANTS_REACH); do \
	    proof=$${run%%:*}; \
	    task=$${run#*:}; \
	    work=$(abspath $(BUILD_FORMAL_MUTANTS))/$${proof}_$$task; \
	    start=$$(date +%s); \
	    rc=0; \
	    ( cd formal && FORMAL_MUTANTS_RTL=$(abspath $(FORMAL_MUTANTS_SRC))/rtl \
	        sby -f -d $$work mutant_$$proof.sby $$task ) > $$work.log 2>&1 || rc=$$?; \
	    status=$$(cut -d' ' -f1 $$work/status 2>/dev/null || true); \
	    [ $$rc -eq 0 ] || [ "$$status" != PASS ] || status="PASS with exit code $$rc"; \
	    case " $(FORMAL_MUTANTS_BAD) :$$status" in \
	        *" $$run "*:FAIL) verdict="fails as it must" ;; \
	        *" $$run "*:PASS) verdict="passes, but must fail" ;; \
	        *:PASS) verdict=$$([ $$task = reach ] && echo reached || echo proved) ;; \
	        *:FAIL) verdict=failed ;; \
	        *) verdict="undecided ($${status:-no status})" ;; \
	    esac; \
	    echo "$$proof $$task: $$verdict in $$(( $$(date +%s) - start )) s" | tee -a $(FORMAL_MUTANTS_RESULTS); \
	    grep -h "failed assertion\|reached cover" $$work.log | sed 's/^.*summary: *//' || true; \
	done
	test $$(grep -c ": proved in" $(FORMAL_MUTANTS_RESULTS)) -eq $(words $(FORMAL_MUTANTS_PROOFS))
	test $$(grep -c ": fails as it must in" $(FORMAL_MUTANTS_RESULTS)) -eq $(words $(FORMAL_MUTANTS_BAD))
	test $$(grep -c ": reached in" $(FORMAL_MUTANTS_RESULTS)) -eq $(words $(FORMAL_MUTANTS_REACH))

# 200,000 samples take about three minutes
mutant-nan-model: SAMPLES ?= 200000

mutant-nan-model:
	mkdir -p $(BUILD_FORMAL_MUTANTS)
	python3 tests/unit/fma_nan_unit5.py --samples $(SAMPLES) | tee $(BUILD_FORMAL_MUTANTS)/nan_model.txt
