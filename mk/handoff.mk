# Hand-off views of the block for chip integration (scripts/handoff.py): the top's timing views one
# corner a session on the whole sign-off run's extraction, its LEF abstract, one SDC a sign-off mode,
# then GDS, netlists and SPEF of both levels, all from the ECO stage, in build/handoff with a MANIFEST
HANDOFF = build/handoff
.PHONY: handoff handoff-bad
handoff:
	for corner in slow typ fast; do $(EQ_FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_6_final_$$corner ABSTRACT_SOURCE=6_final CORNERS=$$corner \
	  ABSTRACT_SPEF=$$(ls $(CURDIR)/$(EQ_SIGNOFF)/parasitics/$${corner}_*.spef 2>/dev/null) || exit 1; done
	for mode in func cmb_off shift; do $(EQ_FLOW) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl \
	  RUN_LOG_NAME_STEM=handoff_sdc_$$mode HANDOFF_MODE=$$mode HANDOFF_SDC_OUT=$(CURDIR)/$(EQ_ECO)/handoff_$$mode.sdc || exit 1; done
	$(PYTHON) scripts/handoff.py --out $(HANDOFF) --variant $(ECO_VARIANT) --cmb-variant $(CMB_VIEW_VARIANT)

# The hand-off check must reject a top LEF that has lost its VDD_CMB pin
handoff-bad:
	mkdir -p build
	sed '/^  PIN VDD_CMB$$/,/^  END VDD_CMB$$/d' $(EQ_ECO)/camogli_eq.lef > build/handoff_bad.lef
	! cmp -s build/handoff_bad.lef $(EQ_ECO)/camogli_eq.lef
	! $(PYTHON) scripts/handoff.py --out build/handoff_bad --variant $(ECO_VARIANT) --cmb-variant $(CMB_VIEW_VARIANT) \
	  --top-lef build/handoff_bad.lef > build/handoff_bad.log 2>&1
	cat build/handoff_bad.log
	grep -q "HANDOFF FAIL: .*no supply pin VDD_CMB" build/handoff_bad.log
