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

# The checks read the top's final database (flow variant ECO_VARIANT), its whole sign-off run
# (EQ_SIGNOFF), its synthesized netlist and the sources that EQ_DESIGN lists with their bench and
# cases. For a variant other than eco the results go to folders named with the variant, so that
# release 1.1's stay as they are.
EQ_DESIGN ?= design.json
EQ_SYNTH_V ?= build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/base/1_2_yosys.v
CHECK_SUFFIX ?= $(if $(filter eco,$(ECO_VARIANT)),,_$(ECO_VARIANT))
VERIF = build/verif$(CHECK_SUFFIX)

upf-check:
	NETLIST=$(EQ_SYNTH_V) CMB_VIEW_VARIANT=$(CMB_VIEW_VARIANT) $(OPENROAD) -no_splash -exit scripts/check_upf.tcl

xprop:
	DESIGN=$(EQ_DESIGN) VERIF=$(VERIF) sh scripts/xprop_reset.sh

# the final netlists are those of the ECO stage
CMB_FINAL_V = build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/eco/6_final.v
EQ_FINAL_V = $(EQ_ECO)/6_final.v
seq_sim = NETLIST=final TOP_NETLIST=$(EQ_FINAL_V) DESIGN=$(EQ_DESIGN) VERIF=$(VERIF) sh scripts/seq_sim.sh

seq-sim:
	$(seq_sim)

# the sequencing simulation must fail with the clamp of one partition output held open. Release 1.0's
# case held rd_data[7]'s clamp open, which the link's returned_data took in every cycle; from release
# 1.1 that register is gated and loads nothing while the partition is off, so that case passes (run
# 37), and the case holds rd_valid's clamp open, which the link's ungated input register takes.
seq-sim-bad:
	mkdir -p $(VERIF)
	! PATCH=tests/cases/clamp_open_valid.sed $(seq_sim) > $(VERIF)/seq_bad.log 2>&1
	cat $(VERIF)/seq_bad.log
	grep -q "unknown: u_link/returned\$$_DFF_PN0_" $(VERIF)/seq_bad.log

flat_timing = TOP_SIGNOFF=$(EQ_SIGNOFF) VERIF=$(VERIF) sh scripts/flat_timing.sh

flat-timing:
	$(flat_timing)

# flat timing must fail on a top SPEF cut short (one mode and corner)
flat-timing-bad:
	mkdir -p $(VERIF)
	head -c 20000000 $(EQ_SIGNOFF)/parasitics/slow_1p08V_125C.spef > $(VERIF)/cut.spef
	! FLAT_MODES=func FLAT_CORNERS=slow TOP_SPEF=$(VERIF)/cut.spef $(flat_timing) > $(VERIF)/flat_bad.log 2>&1
	cat $(VERIF)/flat_bad.log
	grep -q "FLAT TIMING FAIL" $(VERIF)/flat_bad.log

scan-flush:
	$(PYTHON) scripts/scan_flush.py camogli_cmb $(CMB_FINAL_V) --work $(VERIF)/flush_cmb
	$(PYTHON) scripts/scan_flush.py camogli_eq $(EQ_FINAL_V) --block $(CMB_FINAL_V) --work $(VERIF)/flush_eq

project-checks: xprop seq-sim flat-timing scan-flush upf-check

# the UPF check must reject a UPF with a wrong clamp value and a missing clamp
UPF_BAD_LOG = build/upf-check-bad$(CHECK_SUFFIX).log
upf-check-bad:
	mkdir -p build
	! UPF=tests/cases/bad.upf NETLIST=$(EQ_SYNTH_V) CMB_VIEW_VARIANT=$(CMB_VIEW_VARIANT) $(OPENROAD) -no_splash -exit scripts/check_upf.tcl > $(UPF_BAD_LOG) 2>&1
	grep -q "UPF CHECK ERROR: ISO_CMB_IDLE: clamp to 0 cannot be the cell" $(UPF_BAD_LOG)
	grep -q "UPF CHECK ERROR: u_cmb/rd_done leaves the partition without a clamp" $(UPF_BAD_LOG)

# Every project check above and in the other mk files, with its failing case, on release 1.2's ECO:
# its database, its whole sign-off run, its synthesized netlist and its patched sources
# (scripts/eco_apply.sh). A log a check in build/eco_checks; a check that fails is counted and the
# rest go on.
ECO_CHECK_SETTINGS = ECO_VARIANT=$(ECO_NAME) EQ_SIGNOFF=build/signoff/camogli_eq_eco \
  EQ_DESIGN=build/eco/$(ECO_NAME)/design.json EQ_SYNTH_V=$(EQ_CLEAR)/1_2_yosys.v
.PHONY: eco-checks
eco-checks:
	bash scripts/eco_checks.sh build/eco_checks $(ECO_CHECK_SETTINGS)
