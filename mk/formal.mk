# Stack bound proof of the traversal engine, outside CI
#
# formal proves the bound by induction on the base RTL and on the stack-full
# fallback's patched copy, each within the budget in formal/stack_bound.sby,
# and shows that the input rules still let the traversal reach a serial
# descend and two chunks in traversal (reach). A proof that fails, times out
# or ends unknown fails the target, and only a PASS is written as proved.
# formal-rules-bad breaks each input rule of the traversal once and expects
# its check to fire.

.PHONY: formal formal-rules-bad

BUILD_FORMAL ?= build/formal
FORMAL_PROOFS := base fallback

FORMAL_FALLBACK_SRC = $(BUILD_FORMAL)/fallback

formal:
	rm -rf $(FORMAL_FALLBACK_SRC) && mkdir -p $(FORMAL_FALLBACK_SRC)
	cp -r rtl $(FORMAL_FALLBACK_SRC)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FORMAL_FALLBACK_SRC) < eco/stack_fallback/10-rtl.patch
	rm -f $(BUILD_FORMAL)/stack_bound.txt
	for task in $(FORMAL_PROOFS) reach; do \
	    start=$$(date +%s); \
	    rc=0; \
	    ( cd formal && FORMAL_FALLBACK_RTL=$(abspath $(FORMAL_FALLBACK_SRC))/rtl/pcu_trav.sv \
	        sby -f -d $(abspath $(BUILD_FORMAL))/stack_bound_$$task stack_bound.sby $$task ) \
	        > $(BUILD_FORMAL)/stack_bound_$$task.log 2>&1 || rc=$$?; \
	    status=$$(cut -d' ' -f1 $(BUILD_FORMAL)/stack_bound_$$task/status 2>/dev/null || true); \
	    [ $$rc -eq 0 ] || [ "$$status" != PASS ] || status="PASS with exit code $$rc"; \
	    case "$$status" in \
	        PASS) verdict=$$([ $$task = reach ] && echo reached || echo proved) ;; \
	        FAIL) verdict=failed ;; \
	        *) verdict="undecided ($${status:-no status})" ;; \
	    esac; \
	    echo "$$task: $$verdict in $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_FORMAL)/stack_bound.txt; \
	    grep -h "failed assertion\|counterexample" $(BUILD_FORMAL)/stack_bound_$$task.log || true; \
	done
	test $$(grep -c ": proved in" $(BUILD_FORMAL)/stack_bound.txt) -eq $(words $(FORMAL_PROOFS))
	grep -q "^reach: reached in" $(BUILD_FORMAL)/stack_bound.txt

FORMAL_RULES_BAD = $(BUILD_FORMAL)/rules-bad

# Case N breaks rule N, case 0 keeps them all
FORMAL_RULE_1 = decision with no node popped
FORMAL_RULE_2 = decision out of pop order or with another context
FORMAL_RULE_3 = descend from level 15
FORMAL_RULE_4 = child range not one level below its node
FORMAL_RULE_5 = descend into an empty child range
FORMAL_RULE_6 = drop does not follow the chunk's abort
FORMAL_RULE_7 = chunk starts with a context in traversal

formal-rules-bad:
	mkdir -p $(FORMAL_RULES_BAD)
	verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -j 4 --top-module stack_rules_bad_tb \
	    -Mdir $(FORMAL_RULES_BAD)/obj rtl/pcu_trav.sv tb/pcu_tb_stack_rules.sv formal/stack_rules_bad_tb.sv \
	    > $(FORMAL_RULES_BAD)/build.log 2>&1
	$(FORMAL_RULES_BAD)/obj/Vstack_rules_bad_tb +case=0 > $(FORMAL_RULES_BAD)/case0.log 2>&1
	grep -q "^BENCH END case 0" $(FORMAL_RULES_BAD)/case0.log
	! grep -q "stack rules:" $(FORMAL_RULES_BAD)/case0.log
	echo "case 0: every rule kept"
	for case in 1 2 3 4 5 6 7; do \
	    $(FORMAL_RULES_BAD)/obj/Vstack_rules_bad_tb +case=$$case > $(FORMAL_RULES_BAD)/case$$case.log 2>&1 || true; \
	done
	$(foreach case,1 2 3 4 5 6 7,grep -q "stack rules: $(FORMAL_RULE_$(case))" $(FORMAL_RULES_BAD)/case$(case).log \
	    || { echo "case $(case): no failure of \"$(FORMAL_RULE_$(case))\""; exit 1; }; \
	    echo "case $(case): fails with \"$(FORMAL_RULE_$(case))\"";)

# The proof's input rules in every run of the top-level bench, on the base
# and on the stack-full fallback's copy. Sign-off's bench cannot carry them,
# because its design check refuses a bench that binds into the design.
BENCH_RULES    ?= build/bench-rules
FALLBACK_COPY   = $(or $(ECO_BUILD),build/eco)/stack_fallback/src
BENCH_RULE_RUNS = workload trees config resets arith stalls conflicts "random +seed=1"

.PHONY: bench-stack-rules

bench-stack-rules: eco-source
	tests/bench/run.sh -o $(BENCH_RULES)/base -x tb/pcu_tb_stack_rules.sv $(BENCH_RULE_RUNS)
	tests/bench/run.sh -o $(BENCH_RULES)/fallback -d $(FALLBACK_COPY) -c $(FALLBACK_COPY)/tests/cases \
	    -x tb/pcu_tb_stack_rules.sv $(BENCH_RULE_RUNS) fallback
