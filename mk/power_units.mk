# Power of the routed base by unit and by group
#
# From the instance table and group figures of the base's sign-off power step
# (the workload's activity at SS), as a table that the integration notes
# include. POWER_RUN names the sign-off run whose folder is read.

POWER_SIGNOFF ?= build/signoff/pcu
POWER_RUN     ?= unnamed
POWER_TABLE   ?= doc/power_units.rst
POWER_BAD      = build/power-units-bad

.PHONY: power-units power-units-bad

power-units:
	python3 scripts/power_by_unit.py $(POWER_SIGNOFF) --run $(POWER_RUN) --out $(POWER_TABLE)
	cat $(POWER_TABLE)

# The table must not be written from an instance table with a cut line
power-units-bad:
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power
	cp $(POWER_SIGNOFF)/report.json $(POWER_BAD)/
	cp $(POWER_SIGNOFF)/power/clocks.log $(POWER_BAD)/power/
	awk -F'\t' 'NR == 1000 {print $$1 "\t" $$2 "\t" $$3; next} {print}' \
	    $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	if python3 scripts/power_by_unit.py $(POWER_BAD) --run bad --out $(POWER_BAD)/table.rst \
	    2> $(POWER_BAD)/error.txt; then echo "the power table was written from a cut line"; exit 1; fi
	cat $(POWER_BAD)/error.txt
	grep -q "instances.tsv line 1000 unparsed" $(POWER_BAD)/error.txt
