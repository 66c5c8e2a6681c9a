# Clock tree through the clock gates (scripts/gate_report.sh): both levels in func mode at slow and
# fast. GATE_BUILD reads another build's layouts.
GATE_BUILD ?= build
export GATE_BUILD
GATE_TOP_SIGNOFF = $(patsubst build/%,$(GATE_BUILD)/%,$(EQ_SIGNOFF))

.PHONY: gate-report gate-report-bad
gate-report:
	TOP_SIGNOFF=$(GATE_TOP_SIGNOFF) OUT=build/gates$(CHECK_SUFFIX) sh scripts/gate_report.sh

# The report must fail the top's partition clock gate at slow with its enable net 10 ns late
GATE_BAD = build/gates_bad$(CHECK_SUFFIX)
gate-report-bad:
	rm -rf $(GATE_BAD) && mkdir -p $(GATE_BAD)
	! LEVEL=camogli_eq CORNER=slow GATE_CASE=tests/cases/gate_enable_late.tcl CSV=$(GATE_BAD)/camogli_eq.slow.csv \
	  TOP_SIGNOFF=$(GATE_TOP_SIGNOFF) timeout 1800 sta -exit -no_init scripts/gate_report.tcl > $(GATE_BAD)/report.log 2>&1
	sed -n '/^Clock arrival/,$$p' $(GATE_BAD)/report.log
	grep -q "^GATE REPORT ERROR: u_cmb_clock_gate[^ ]*: enable setup slack -[0-9.]* ns is negative" $(GATE_BAD)/report.log
	grep -q "^GATE REPORT FAIL: camogli_eq func slow" $(GATE_BAD)/report.log
