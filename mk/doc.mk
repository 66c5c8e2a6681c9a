# TopMetal2 of the top's GDS, the partition merged in (scripts/topmetal2_check.py): no shape of the
# block's own on TopMetal2 or TopVia2, and no TM2.bR space, measured and by the kit's deck
TOPMETAL2_GDS ?= build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/eco/6_final.gds
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: topmetal2-check topmetal2-check-bad
topmetal2-check:
	$(KLAYOUT_PYTHON) scripts/topmetal2_check.py --cell camogli_cmb --out build/topmetal2 $(TOPMETAL2_GDS)

# The check must fail the generated layout's two wide-line spaces of 4 um over 100 um, and let the
# pairs at 5 um, over 40 um and of two 4 um lines stand
TOPMETAL2_BAD = build/topmetal2_bad
topmetal2-check-bad:
	rm -rf $(TOPMETAL2_BAD) && mkdir -p $(TOPMETAL2_BAD)
	$(KLAYOUT_PYTHON) tests/cases/topmetal2_bad.py $(TOPMETAL2_BAD)/topmetal2_bad.gds
	! $(KLAYOUT_PYTHON) scripts/topmetal2_check.py --top topmetal2_bad --out $(TOPMETAL2_BAD)/run \
	  $(TOPMETAL2_BAD)/topmetal2_bad.gds > $(TOPMETAL2_BAD)/check.log 2>&1
	cat $(TOPMETAL2_BAD)/check.log
	grep -qF "TM2.bR space 4.000 um at (6.000, 0.000) to (10.000, 100.000) um" $(TOPMETAL2_BAD)/check.log
	grep -qF "TM2.bR space 4.000 um at (156.000, 0.000) to (160.000, 100.000) um" $(TOPMETAL2_BAD)/check.log
	grep -qF "over more than 50.0 um: 2" $(TOPMETAL2_BAD)/check.log
	grep -q "^TOPMETAL2 FAIL: 10 TopMetal2 or TopVia2 shapes, where the chip owns TopMetal2, 2 TM2.bR spaces" \
	  $(TOPMETAL2_BAD)/check.log
