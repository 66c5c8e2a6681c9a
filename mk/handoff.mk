# Hand-off views of the block for chip integration (scripts/handoff.py): the top's timing views one
# corner a session from flat timing of both levels on the whole sign-off runs' netlists and extraction
# (scripts/flat_views.tcl), its LEF abstract from the flow, one SDC a sign-off mode,
# the GDS, all from the ECO stage, the UPF, and the netlists and each corner's SPEF of both levels from
# their whole sign-off runs, in build/handoff with a MANIFEST
HANDOFF = build/handoff$(CHECK_SUFFIX)
.PHONY: handoff handoff-bad
handoff:
	$(EQ_FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_6_final_slow ABSTRACT_SOURCE=6_final CORNERS=slow \
	  ABSTRACT_SPEF=$$(ls $(CURDIR)/$(EQ_SIGNOFF)/parasitics/slow_*.spef 2>/dev/null)
	for corner in slow typ fast; do CORNER=$$corner LIB=$(EQ_ECO)/flat_views/camogli_eq_$$corner.lib \
	  TOP_SIGNOFF=$(EQ_SIGNOFF) CMB_SIGNOFF=$(CMB_SIGNOFF) sta -exit -no_init scripts/flat_views.tcl \
	  > $(EQ_ECO)/flat_views_$$corner.log 2>&1 || { tail -n 20 $(EQ_ECO)/flat_views_$$corner.log; exit 1; }; \
	  grep -q "^FLAT VIEWS WRITTEN: $$corner " $(EQ_ECO)/flat_views_$$corner.log || exit 1; done
	for mode in func cmb_off shift; do $(EQ_FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_sdc_$$mode HANDOFF_MODE=$$mode HANDOFF_SDC_OUT=$(CURDIR)/$(EQ_ECO)/handoff_$$mode.sdc || exit 1; done
	$(PYTHON) scripts/handoff.py --out $(HANDOFF) --variant $(ECO_VARIANT) --cmb-variant $(CMB_VIEW_VARIANT) \
	  --top-signoff $(EQ_SIGNOFF) --cmb-signoff $(CMB_SIGNOFF)

# The hand-off check must reject a top LEF that has lost its VDD_CMB pin, and a UPF that has lost its
# VDD_CMB supply port
HANDOFF_BAD = build/handoff_bad$(CHECK_SUFFIX)
handoff_bad = $(PYTHON) scripts/handoff.py --out $(HANDOFF_BAD) --variant $(ECO_VARIANT) --cmb-variant $(CMB_VIEW_VARIANT) \
  --top-signoff $(EQ_SIGNOFF) --cmb-signoff $(CMB_SIGNOFF)
handoff-bad:
	mkdir -p build
	sed '/^  PIN VDD_CMB$$/,/^  END VDD_CMB$$/d' $(EQ_ECO)/camogli_eq.lef > $(HANDOFF_BAD).lef
	! cmp -s $(HANDOFF_BAD).lef $(EQ_ECO)/camogli_eq.lef
	! $(handoff_bad) --top-lef $(HANDOFF_BAD).lef > $(HANDOFF_BAD).log 2>&1
	cat $(HANDOFF_BAD).log
	grep -q "HANDOFF FAIL: .*no supply pin VDD_CMB" $(HANDOFF_BAD).log
	sed '/^create_supply_port VDD_CMB /d' upf/camogli_eq.upf > $(HANDOFF_BAD).upf
	! cmp -s $(HANDOFF_BAD).upf upf/camogli_eq.upf
	! $(handoff_bad) --upf $(HANDOFF_BAD).upf > $(HANDOFF_BAD)_upf.log 2>&1
	cat $(HANDOFF_BAD)_upf.log
	grep -q "HANDOFF FAIL: .*no supply port VDD_CMB" $(HANDOFF_BAD)_upf.log

# The top's Liberty views held arc by arc to flat timing of both levels on sign-off's netlists and
# each corner's SPEF, one sta session a corner (scripts/check_timing_model.py)
MODEL_CHECK = build/model_check$(CHECK_SUFFIX)
.PHONY: model-check model-check-bad
model-check:
	$(PYTHON) scripts/check_timing_model.py --views $(HANDOFF)/lib --work $(MODEL_CHECK) \
	  --top-signoff $(EQ_SIGNOFF) --cmb-signoff $(CMB_SIGNOFF)

# The model check must reject a slow view whose setup constraint on s_axis_tdata[11] is 0.1 ns too large
MODEL_BAD = build/model_check_bad$(CHECK_SUFFIX)
MODEL_BAD_LIB = build/model_bad$(CHECK_SUFFIX).lib
model-check-bad:
	mkdir -p build
	awk -f tests/cases/model_bad.awk $(HANDOFF)/lib/camogli_eq_slow.lib > $(MODEL_BAD_LIB)
	! cmp -s $(MODEL_BAD_LIB) $(HANDOFF)/lib/camogli_eq_slow.lib
	! $(PYTHON) scripts/check_timing_model.py --views $(HANDOFF)/lib --view slow=$(MODEL_BAD_LIB) --corners slow \
	  --work $(MODEL_BAD) --top-signoff $(EQ_SIGNOFF) --cmb-signoff $(CMB_SIGNOFF) > $(MODEL_BAD).log 2>&1
	cat $(MODEL_BAD).log
	grep -q "^MODEL FAIL" $(MODEL_BAD).log
	grep -F "setup s_axis_tdata[11] rise at clk rising: view" $(MODEL_BAD)/slow.faults
