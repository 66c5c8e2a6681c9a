# Strict antenna check of the top's GDS (scripts/antenna_strict.sh), the partition merged in. Ratios
# up to 220 against the limit of 200 may stand.
ANTENNA_GDS ?= $(EQ_ECO)/6_final.gds
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: antenna-strict antenna-strict-bad
antenna-strict:
	bash scripts/antenna_strict.sh --out build/antenna/strict$(CHECK_SUFFIX) --top camogli_eq $(ANTENNA_GDS)

# The strict check must fail the generated layout's gates under 200 um of Metal1 without a diode and
# under 200 um of Metal2 whose diode only Metal3 joins. The gate whose diode is on Metal1 passes, and
# the one at a ratio of 210 is listed but stands.
ANTENNA_BAD = build/antenna/bad$(CHECK_SUFFIX)
antenna-strict-bad:
	rm -rf $(ANTENNA_BAD) && mkdir -p $(ANTENNA_BAD)
	$(KLAYOUT_PYTHON) tests/cases/antenna_bad.py $(ANTENNA_BAD)/antenna_bad.gds
	! bash scripts/antenna_strict.sh --out $(ANTENNA_BAD)/run --top antenna_bad $(ANTENNA_BAD)/antenna_bad.gds \
	  > $(ANTENNA_BAD)/check.log 2>&1
	cat $(ANTENNA_BAD)/check.log
	grep -qF "gate at (0.500, 0.500) um: ratio 308.6 on Metal1 (Ant.b_Metal1" $(ANTENNA_BAD)/check.log
	grep -qF "gate at (40.500, 0.500) um: ratio 310.8 on Metal2 (Ant.b_Metal2" $(ANTENNA_BAD)/check.log
	grep -qF "gate at (60.500, 0.500) um: ratio 210.2 on Metal1 (Ant.b_Metal1" $(ANTENNA_BAD)/check.log
	grep -qF "20 items on 3 gates" $(ANTENNA_BAD)/check.log
	grep -q "^ANTENNA FAIL: 13 items over the bar of 220" $(ANTENNA_BAD)/check.log
