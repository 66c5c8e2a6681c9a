# Verification and CI targets

.PHONY: cases cases-check bench unit ci

# test inputs come from the reference model
cases:
	$(PYTHON) tests/gen_cases.py

# the committed cases must be what the generator writes now
cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	cp -r tests model build/cases-check/
	cd build/cases-check && $(PYTHON) tests/gen_cases.py
	diff -r tests/cases build/cases-check/tests/cases

bench:
	sh tb/run_bench.sh

unit:
	for mk in tb/unit/*.mk; do $(MAKE) --no-print-directory -f $$mk || exit 1; done

ci:
	bash scripts/ci_steps.sh

# Project checks that signoff does not make
.PHONY: upf-check upf-check-bad xprop seq-sim seq-sim-bad flat-timing flat-timing-bad scan-flush project-checks

upf-check:
	CMB_VIEW_VARIANT=$(CMB_VIEW_VARIANT) $(OPENROAD) -no_splash -exit scripts/check_upf.tcl

xprop:
	sh scripts/xprop_reset.sh

seq-sim:
	NETLIST=final sh scripts/seq_sim.sh

# the sequencing simulation must fail with the clamp of one partition output held open. Release 1.0's
# case held rd_data[7]'s clamp open, which the link's returned_data took in every cycle; from release
# 1.1 that register is gated and loads nothing while the partition is off, so that case passes (run
# 37), and the case holds rd_valid's clamp open, which the link's ungated input register takes.
seq-sim-bad:
	mkdir -p build/verif
	! PATCH=tests/cases/clamp_open_valid.sed NETLIST=final sh scripts/seq_sim.sh > build/verif/seq_bad.log 2>&1
	cat build/verif/seq_bad.log
	grep -q "unknown: u_link/returned\$$_DFF_PN0_" build/verif/seq_bad.log

flat-timing:
	sh scripts/flat_timing.sh

# flat timing must fail on a top SPEF cut short (one mode and corner)
flat-timing-bad:
	mkdir -p build/verif
	head -c 20000000 build/signoff/camogli_eq/parasitics/slow_1p08V_125C.spef > build/verif/cut.spef
	! FLAT_MODES=func FLAT_CORNERS=slow TOP_SPEF=build/verif/cut.spef sh scripts/flat_timing.sh > build/verif/flat_bad.log 2>&1
	cat build/verif/flat_bad.log
	grep -q "FLAT TIMING FAIL" build/verif/flat_bad.log

# the final netlists are those of the ECO stage
CMB_FINAL_V = build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/eco/6_final.v
EQ_FINAL_V = build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/eco/6_final.v
scan-flush:
	$(PYTHON) scripts/scan_flush.py camogli_cmb $(CMB_FINAL_V) --work build/verif/flush_cmb
	$(PYTHON) scripts/scan_flush.py camogli_eq $(EQ_FINAL_V) --block $(CMB_FINAL_V) --work build/verif/flush_eq

project-checks: xprop seq-sim flat-timing scan-flush upf-check

# the UPF check must reject a UPF with a wrong clamp value and a missing clamp
upf-check-bad:
	mkdir -p build
	! UPF=tests/cases/bad.upf CMB_VIEW_VARIANT=$(CMB_VIEW_VARIANT) $(OPENROAD) -no_splash -exit scripts/check_upf.tcl > build/upf-check-bad.log 2>&1
	grep -q "UPF CHECK ERROR: ISO_CMB_IDLE: clamp to 0 cannot be the cell" build/upf-check-bad.log
	grep -q "UPF CHECK ERROR: u_cmb/rd_done leaves the partition without a clamp" build/upf-check-bad.log
