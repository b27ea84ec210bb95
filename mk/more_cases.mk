# More case sets for the top-level bench (tests/cases/more_*)

MORE_CASES_BAD = build/more-cases-bad

.PHONY: more-cases more-cases-check more-cases-bad

more-cases:
	python3 model/gen_more_cases.py

more-cases-check:
	python3 model/gen_more_cases.py --check

# The check must fail on a case whose expected splats no longer match the model
more-cases-bad:
	rm -rf $(MORE_CASES_BAD) && mkdir -p $(MORE_CASES_BAD)
	cp tests/cases/more_*.hex $(MORE_CASES_BAD)/
	first=$$(find $(MORE_CASES_BAD) -name 'more_*.splat.hex' -size +0 | sort | head -1); \
	    awk 'NR == 1 {printf "%s", substr($$0, 1, length($$0) - 1); print (substr($$0, length($$0)) == "0" ? "1" : "0"); next} {print}' \
	    $$first > $$first.new && mv $$first.new $$first
	if python3 model/gen_more_cases.py --check --dir $(MORE_CASES_BAD) > $(MORE_CASES_BAD)/check.txt; then \
	    echo "the case check passed a changed splat"; exit 1; fi
	cat $(MORE_CASES_BAD)/check.txt
	grep -q "^FAIL more_.*splat.hex: 1 lines differ" $(MORE_CASES_BAD)/check.txt
