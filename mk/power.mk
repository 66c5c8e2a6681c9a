# Power windows of the final netlists beside sign-off's peak workload: the workload's mix at the
# specified rate and standby (scripts/power_windows.sh), then both levels' power by unit and kind
# (scripts/power_windows.py). POWER_BUILD names another build folder to read, POWER_OUT keeps the
# results in this one. The bench and its cases are those of EQ_DESIGN's sources.

POWER_BUILD ?= build
POWER_OUT ?= build/power$(CHECK_SUFFIX)
POWER_TOP_NETLIST ?= $(patsubst build/%,$(POWER_BUILD)/%,$(EQ_FINAL_V))
POWER_CMB_NETLIST ?= $(POWER_BUILD)/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/eco/6_final.v
POWER_CMB_VIEW ?= $(POWER_BUILD)/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/eco/camogli_cmb_typ.lib
POWER_TOP_SIGNOFF ?= $(patsubst build/%,$(POWER_BUILD)/%,$(EQ_SIGNOFF))
POWER_CMB_SIGNOFF ?= $(POWER_BUILD)/signoff/camogli_cmb
POWER_RATE_ARGS ?= +warmup=12 +bursts=24
POWER_CSV ?= $(POWER_OUT)/power_windows.csv
# Standby target: the top's own power 60% below release 1.0's 77.62 mW (run 29)
POWER_STANDBY_MAX_MW ?= 31.05

power_summary = $(PYTHON) scripts/power_windows.py --run $(1) --csv $(2) \
  --top-netlist $(POWER_TOP_NETLIST) --cmb-netlist $(POWER_CMB_NETLIST) \
  --peak-top $(POWER_TOP_SIGNOFF)/power/instances.tsv --peak-cmb $(POWER_CMB_SIGNOFF)/power/instances.tsv \
  --peak-top-report $(POWER_TOP_SIGNOFF)/report.json --peak-cmb-report $(POWER_CMB_SIGNOFF)/report.json

.PHONY: power-windows power-windows-bad
power-windows:
	OUT=$(POWER_OUT) TOP_NETLIST=$(POWER_TOP_NETLIST) CMB_NETLIST=$(POWER_CMB_NETLIST) CMB_VIEW=$(POWER_CMB_VIEW) \
	  TOP_SPEF=$(POWER_TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef CMB_SPEF=$(POWER_CMB_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	  RATE_ARGS="$(POWER_RATE_ARGS)" DESIGN=$(EQ_DESIGN) sh scripts/power_windows.sh
	$(call power_summary,$(POWER_OUT),$(POWER_CSV)) --standby-max-mw $(POWER_STANDBY_MAX_MW)

# The summary must fail on a run whose top table is cut short, on one whose rate window lacks
# its end, and on a standby target below the measured power
POWER_BAD = build/power_bad$(CHECK_SUFFIX)
power-windows-bad:
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/cut $(POWER_BAD)/open
	for file in $(POWER_OUT)/*.tsv $(POWER_OUT)/*.log $(POWER_OUT)/*.figures; do \
	  ln -s "$$(readlink -f $$file)" $(POWER_BAD)/cut/ && ln -s "$$(readlink -f $$file)" $(POWER_BAD)/open/ || exit 1; done
	rm $(POWER_BAD)/cut/rate.camogli_eq.tsv $(POWER_BAD)/open/rate.figures
	head -n 1000 $(POWER_OUT)/rate.camogli_eq.tsv > $(POWER_BAD)/cut/rate.camogli_eq.tsv
	grep -v window_end_ns $(POWER_OUT)/rate.figures > $(POWER_BAD)/open/rate.figures
	! $(call power_summary,$(POWER_BAD)/cut,$(POWER_BAD)/cut.csv) > $(POWER_BAD)/cut.log 2>&1
	! $(call power_summary,$(POWER_BAD)/open,$(POWER_BAD)/open.csv) > $(POWER_BAD)/open.log 2>&1
	! $(call power_summary,$(POWER_OUT),$(POWER_BAD)/target.csv) --standby-max-mw 0.001 > $(POWER_BAD)/target.log 2>&1
	cat $(POWER_BAD)/cut.log $(POWER_BAD)/open.log $(POWER_BAD)/target.log
	grep -q "^POWER WINDOWS FAIL standby: the top's own .* is over the target of 0.001 mW" $(POWER_BAD)/target.log
	grep -q "^POWER WINDOWS FAIL rate camogli_eq: 999 rows" $(POWER_BAD)/cut.log
	grep -q "^POWER WINDOWS FAIL .*rate.figures: no window_end_ns" $(POWER_BAD)/open.log
