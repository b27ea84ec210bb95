# Power by unit and by group
#
# From the instance table and group figures of a revision's sign-off power
# step (the workload's activity at SS), as tables that the integration notes
# include. POWER_RUN names the sign-off run whose folder is read.

POWER_SIGNOFF ?= build/signoff/pcu
POWER_RUN     ?= unnamed
POWER_TABLE   ?= doc/power_units.rst
POWER_BAD      = build/power-units-bad

.PHONY: power-units power-units-bad

power-units:
	python3 scripts/power_by_unit.py $(POWER_SIGNOFF) --run $(POWER_RUN) --limits signoff/pcu.limits.toml \
	    --macro-pins --out $(POWER_TABLE)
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

# Power of the low-power revision, with the per-macro figures of its limits
# and its macro models split by pin
LP_POWER_SIGNOFF ?= build/signoff/pcu_lp
LP_POWER_TABLE   ?= doc/power_units_lp.rst
LP_POWER_LIMITS   = signoff/pcu_lp.limits.toml
LP_POWER_BAD      = build/power-units-lp-bad

.PHONY: power-units-lp power-units-lp-bad

power-units-lp:
	python3 scripts/power_by_unit.py $(LP_POWER_SIGNOFF) --run $(POWER_RUN) --limits $(LP_POWER_LIMITS) \
	    --macro-pins --out $(LP_POWER_TABLE)
	cat $(LP_POWER_TABLE)

# The table must not be written when the macro group is not the instance
# table's macros plus the limits' figures (here 1.4 mW for each 256x128 macro)
power-units-lp-bad:
	rm -rf $(LP_POWER_BAD) && mkdir -p $(LP_POWER_BAD)
	sed 's/^fakeram_256x128 = 1.5$$/fakeram_256x128 = 1.4/' $(LP_POWER_LIMITS) > $(LP_POWER_BAD)/limits.toml
	! cmp -s $(LP_POWER_LIMITS) $(LP_POWER_BAD)/limits.toml
	if python3 scripts/power_by_unit.py $(LP_POWER_SIGNOFF) --run bad --limits $(LP_POWER_BAD)/limits.toml \
	    --macro-pins --out $(LP_POWER_BAD)/table.rst 2> $(LP_POWER_BAD)/error.txt; then \
	    echo "the power table was written with per-macro figures that the check did not add"; exit 1; fi
	cat $(LP_POWER_BAD)/error.txt
	grep -q "^power_by_unit: macros: the instance table and the per-macro figures give" $(LP_POWER_BAD)/error.txt
