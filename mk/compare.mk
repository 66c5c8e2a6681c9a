# Release comparison: port traces of the working tree's RTL against release 1.1's, both with the
# working tree's bench. A run must agree up to and including the edge that changes
# CONTROL.soft_shift (by a write or by aresetn) once a burst beat has been taken, and may differ
# after it, since release 1.1 let such a change act on a burst already staging.
COMPARE_REFERENCE ?= b2c7ebc
compare_release = REFERENCE=$(COMPARE_REFERENCE) CUT="--cut-shift" sh scripts/compare_releases.sh

.PHONY: compare-release compare-release-bad
compare-release:
	$(compare_release)

# A comparison run on RTL that a sed script breaks, which must fail on a difference before any cut:
# the command, the sed script, the log and the verdict's name
define compare_bad
mkdir -p $(dir $(3))
! PATCH=$(2) $(1) > $(3) 2>&1
cat $(3)
grep -q "^$(4) FAIL" $(3)
grep -m1 -e " FAIL  difference at clk .*, no cut" -e " FAIL  difference at clk .*, before the cut at clk " $(3)
endef

# the comparison must fail on the trellis's bias gate opening one clk edge late
compare-release-bad:
	$(call compare_bad,$(compare_release),tests/cases/compare_late.sed,build/compare/bad.log,RELEASE COMPARE)

# ECO comparison: release 1.1 against the ECO's patched copy, each with its own bench and cases. A
# run must agree up to and including the edge that accepts its first read of ID (word address 0) or
# write to a counter (words 4 to 11), or that changes soft_shift as above, and may differ after it.
COMPARE_ECO ?= counter_clear
COMPARE_ECO_REFERENCE ?= b2c7ebc
COMPARE_CUT = --cut-read 0 --cut-write 4-11 --cut-shift
compare_eco = ECO=$(COMPARE_ECO) REFERENCE=$(COMPARE_ECO_REFERENCE) CUT="$(COMPARE_CUT)" sh scripts/compare_releases.sh

.PHONY: compare-eco compare-eco-bad compare-cut-bad
compare-eco:
	$(compare_eco)

# the comparison must fail on a clear that any register write sets, before the run's cut
compare-eco-bad:
	$(call compare_bad,$(compare_eco),tests/cases/compare_eco_early.sed,build/compare_eco/bad.log,ECO COMPARE)

# The cut alone on hand-made pairs of traces, each new one differing one edge (line 6) before
# the first event of the cut and passing once that edge is put back: compare_cut before an ID
# read, compare_cut_write before a counter write with an ID read after it, compare_cut_shift
# before a CONTROL write that changes soft_shift after a burst beat. Without the write half
# the second pair's cut falls at that ID read, after the difference.
CUT_BAD = build/compare_eco/cut

# ref, new and good traces of one pair, with passing bench logs, and both verdicts
define compare_cut
cp tests/cases/compare_$(1).ref.trace $(CUT_BAD)/ref/$(1).trace
cp tests/cases/compare_$(1).new.trace $(CUT_BAD)/new/$(1).trace
{ head -n 5 $(CUT_BAD)/new/$(1).trace; sed -n 6p $(CUT_BAD)/ref/$(1).trace; tail -n +7 $(CUT_BAD)/new/$(1).trace; } > $(CUT_BAD)/good/$(1).trace
for side in ref new good; do printf 'BENCH PASS\n- camogli_eq_tb.sv:1: Verilog $$finish\n' > $(CUT_BAD)/$$side/$(1).log; done
! $(PYTHON) scripts/compare_traces.py run $(COMPARE_CUT) $(1) $(CUT_BAD)/ref $(CUT_BAD)/new > $(CUT_BAD)/$(1).bad.log
$(PYTHON) scripts/compare_traces.py run $(COMPARE_CUT) $(1) $(CUT_BAD)/ref $(CUT_BAD)/good > $(CUT_BAD)/$(1).good.log
cat $(CUT_BAD)/$(1).bad.log $(CUT_BAD)/$(1).good.log
endef

compare-cut-bad:
	rm -rf $(CUT_BAD) && mkdir -p $(CUT_BAD)/ref $(CUT_BAD)/new $(CUT_BAD)/good
	$(call compare_cut,cut)
	grep -q "FAIL  difference at clk 4 (33.332 ns) s_axil_rdata ref=00000000 new=00000001, before the cut at clk 4 (33.332 ns, read 0x000)" $(CUT_BAD)/cut.bad.log
	grep -q "CUT   at clk 4 (33.332 ns, read 0x000), first difference at clk 5 (41.665 ns) s_axil_rdata ref=ca0e0100 new=ca0e0102" $(CUT_BAD)/cut.good.log
	$(call compare_cut,cut_write)
	grep -q "FAIL  difference at clk 4 (33.332 ns) s_axil_bvalid ref=0 new=1, before the cut at clk 4 (33.332 ns, write 0x01c)" $(CUT_BAD)/cut_write.bad.log
	grep -q "CUT   at clk 4 (33.332 ns, write 0x01c), first difference at clk 7 (58.331 ns) s_axil_rdata ref=00000003 new=00000000" $(CUT_BAD)/cut_write.good.log
	! $(PYTHON) scripts/compare_traces.py run --cut-read 0 cut_write $(CUT_BAD)/ref $(CUT_BAD)/good > $(CUT_BAD)/cut_write.read.log
	cat $(CUT_BAD)/cut_write.read.log
	grep -q "FAIL  difference at clk 7 (58.331 ns) s_axil_rdata ref=00000003 new=00000000, before the cut at clk 10 (83.330 ns, read 0x000)" $(CUT_BAD)/cut_write.read.log
	$(call compare_cut,cut_shift)
	grep -q "FAIL  difference at clk 4 (33.332 ns) s_axil_rdata ref=00000000 new=00000001, before the cut at clk 4 (33.332 ns, soft_shift 2 to 7)" $(CUT_BAD)/cut_shift.bad.log
	grep -q "CUT   at clk 4 (33.332 ns, soft_shift 2 to 7), first difference at clk 5 (41.665 ns) s_axil_rdata ref=ca0e0100 new=ca0e0102" $(CUT_BAD)/cut_shift.good.log
