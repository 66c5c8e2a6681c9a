# TopMetal2 of the top's GDS, the partition merged in (scripts/topmetal2_check.py): no shape of the
# block's own on TopMetal2 or TopVia2, and no TM2.bR space, measured and by the kit's deck
TOPMETAL2_GDS ?= $(EQ_ECO)/6_final.gds
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: topmetal2-check topmetal2-check-bad
topmetal2-check:
	$(KLAYOUT_PYTHON) scripts/topmetal2_check.py --cell camogli_cmb --out build/topmetal2$(CHECK_SUFFIX) $(TOPMETAL2_GDS)

# The check must fail the generated layout's two wide-line spaces of 4 um over 100 um, and let the
# pairs at 5 um, over 40 um and of two 4 um lines stand
TOPMETAL2_BAD = build/topmetal2_bad$(CHECK_SUFFIX)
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

# The IR maps (scripts/ir_png.py) must draw the case and name its worst cell, with the taps given
# directly or through an include, and refuse a broken voltage CSV, a net without taps, a ground net
# read as a supply, an include that can't be read and a net's taps given twice, writing no picture
IR_BAD = build/ir_bad
IR_PNG = $(PYTHON) scripts/ir_png.py --supply 1.2 --caption "pictures-bad case"
.PHONY: pictures-bad
pictures-bad:
	rm -rf $(IR_BAD) && mkdir -p $(IR_BAD)
	$(IR_PNG) tests/cases/ir_map.csv --toml tests/cases/ir_map.toml --net VDD --out $(IR_BAD)/good.png > $(IR_BAD)/good.log
	grep -qF "worst drop 6.000 mV (0.500% of 1.2 V) at (91.200, 35.300) um on u_core/_118_ (one of 2 pins" $(IR_BAD)/good.log
	test -s $(IR_BAD)/good.png
	$(IR_PNG) tests/cases/ir_map.csv --toml tests/cases/ir_map_include.toml --net VDD --out $(IR_BAD)/good_include.png > $(IR_BAD)/good_include.log
	grep -qF "worst drop 6.000 mV (0.500% of 1.2 V) at (91.200, 35.300) um on u_core/_118_ (one of 2 pins" $(IR_BAD)/good_include.log
	test -s $(IR_BAD)/good_include.png
	sed '5s/,[^,]*$$//' tests/cases/ir_map.csv > $(IR_BAD)/short_line.csv
	sed '7s/[^,]*$$/1.19x/' tests/cases/ir_map.csv > $(IR_BAD)/bad_number.csv
	cut -d, -f1-5 tests/cases/ir_map.csv > $(IR_BAD)/no_voltage.csv
	head -n 1 tests/cases/ir_map.csv > $(IR_BAD)/header_only.csv
	: > $(IR_BAD)/empty.csv
	printf '[power]\nmode = "func"\n' > $(IR_BAD)/no_sources.toml
	printf 'include = ["$(IR_BAD)/absent.toml"]\n' > $(IR_BAD)/bad_include.toml
	printf 'include = ["tests/cases/ir_map.toml"]\n[power]\nsources.VDD = [["TopMetal1", 1.0, 2.0]]\n' > $(IR_BAD)/twice.toml
	for case in short_line bad_number no_voltage header_only empty; do \
	  ! $(IR_PNG) $(IR_BAD)/$$case.csv --toml tests/cases/ir_map.toml --net VDD --out $(IR_BAD)/$$case.png \
	    > $(IR_BAD)/$$case.log 2>&1 || { echo "$$case: no failure"; exit 1; }; done
	! $(IR_PNG) tests/cases/ir_map.csv --toml tests/cases/ir_map.toml --net VSS --nominal 0 --out $(IR_BAD)/no_taps.png \
	  > $(IR_BAD)/no_taps.log 2>&1
	! $(IR_PNG) tests/cases/ir_map.csv --toml $(IR_BAD)/no_sources.toml --net VDD --out $(IR_BAD)/no_sources.png \
	  > $(IR_BAD)/no_sources.log 2>&1
	! $(IR_PNG) tests/cases/ir_map.csv --toml tests/cases/ir_map.toml --net VDD --nominal 0 --out $(IR_BAD)/nominal.png \
	  > $(IR_BAD)/nominal.log 2>&1
	! $(IR_PNG) tests/cases/ir_map.csv --toml $(IR_BAD)/bad_include.toml --net VDD --out $(IR_BAD)/bad_include.png \
	  > $(IR_BAD)/bad_include.log 2>&1
	! $(IR_PNG) tests/cases/ir_map.csv --toml $(IR_BAD)/twice.toml --net VDD --out $(IR_BAD)/twice.png \
	  > $(IR_BAD)/twice.log 2>&1
	cat $(IR_BAD)/*.log
	grep -qF "line 5 of $(IR_BAD)/short_line.csv has 5 fields, the header 6" $(IR_BAD)/short_line.log
	grep -qF "unreadable number on line 7 of $(IR_BAD)/bad_number.csv" $(IR_BAD)/bad_number.log
	grep -qF "$(IR_BAD)/no_voltage.csv lacks the columns Voltage" $(IR_BAD)/no_voltage.log
	grep -qF "no voltages in $(IR_BAD)/header_only.csv" $(IR_BAD)/header_only.log
	grep -qF "$(IR_BAD)/empty.csv is empty" $(IR_BAD)/empty.log
	grep -qF "tests/cases/ir_map.toml has no taps for VSS in [power] sources (nets: VDD)" $(IR_BAD)/no_taps.log
	grep -qF "$(IR_BAD)/no_sources.toml has no [power] sources table" $(IR_BAD)/no_sources.log
	grep -qF "is --nominal right for VDD?" $(IR_BAD)/nominal.log
	grep -qF "cannot read $(IR_BAD)/absent.toml" $(IR_BAD)/bad_include.log
	grep -qF "taps of VDD are given twice, in $(IR_BAD)/twice.toml and tests/cases/ir_map.toml" $(IR_BAD)/twice.log
	! ls $(IR_BAD)/*.png | grep -v 'good\(_include\)\?.png'
