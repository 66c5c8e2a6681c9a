# Release 1.2 (counters that clear on write) as a functional ECO on release 1.1's signed-off top level.
# Patched copies of the sources in build/eco/counter_clear (scripts/eco_apply.sh), the patched RTL
# synthesized with release 1.1's settings as the flow variant counter_clear, and the ECO stage
# (eco/counter_clear/eco.tcl) on release 1.1's top database, written to the same variant.

ECO_NAME ?= counter_clear
ECO_SRC = build/eco/$(ECO_NAME)/src
EQ_CLEAR = build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/$(ECO_NAME)

.PHONY: eco-sources eco-bench eco-synth
eco-sources:
	ECO=$(ECO_NAME) sh scripts/eco_apply.sh

eco-bench: eco-sources
	cd $(ECO_SRC) && sh tb/run_bench.sh

eco-synth: eco-sources
	$(MAKE) --no-print-directory RTL_DIR=$(ECO_SRC)/rtl eco-synth-flow

.PHONY: eco-synth-flow
eco-synth-flow:
	$(EQ_FLOW) FLOW_VARIANT=$(ECO_NAME) synth

# The ECO stage on release 1.1's signed-off top database (the eco variant), repaired on sign-off's
# extraction of it; then the flow's final report and GDS. ECO_CLEAR_STOP=patch stops after the
# patch and its repairs (6_0_clear_patch.odb), before routing.
ECO_CLEAR_HOLD_MARGIN ?= 0.05
ECO_CLEAR_STOP ?=
ECO_CLEAR_IN = build/so/camogli_eq_$(ECO_NAME)_in
.PHONY: eq-clear
eq-clear:
	rm -rf $(ECO_CLEAR_IN) $(EQ_CLEAR)/6_* && mkdir -p $(EQ_CLEAR)
	signoff run signoff/camogli_eq.toml --only parasitics -j 2 --out $(ECO_CLEAR_IN)
	cp $(ECO_CLEAR_IN)/parasitics/slow_1p08V_125C.spef $(EQ_CLEAR)/6_0_eco_in.slow.spef
	cp $(ECO_CLEAR_IN)/parasitics/fast_1p32V_m40C.spef $(EQ_CLEAR)/6_0_eco_in.fast.spef
	cp $(EQ_ECO)/6_final.odb $(EQ_CLEAR)/6_0_eco_in.odb
	for sdc in 6_0_eco_in 6_1_fill 6_final; do cp $(EQ_ECO)/6_final.sdc $(EQ_CLEAR)/$$sdc.sdc || exit 1; done
	$(MAKE) --no-print-directory eq-clear-run

# the stage alone, on the inputs that eq-clear has copied
.PHONY: eq-clear-run
eq-clear-run:
	$(EQ_FLOW) FLOW_VARIANT=$(ECO_NAME) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO_NAME)/eco.tcl RUN_LOG_NAME_STEM=6_0_clear \
	  ECO_CLEAR_HOLD_MARGIN=$(ECO_CLEAR_HOLD_MARGIN) ECO_CLEAR_STOP=$(ECO_CLEAR_STOP)
	[ "$(ECO_CLEAR_STOP)" = patch ] || $(EQ_FLOW) FLOW_VARIANT=$(ECO_NAME) do-6_report do-gds

# The ECO's new cells over the die (runs/eco_cells.png), against release 1.1's top database
ECO_PICTURE_RUN ?= ECO stage at $(shell git rev-parse --short HEAD)
.PHONY: eco-picture
eco-picture:
	mkdir -p build/eco/$(ECO_NAME)
	START_ODB=$(EQ_ECO)/6_final.odb ECO_ODB=$(EQ_CLEAR)/6_final.odb OUT_CSV=build/eco/$(ECO_NAME)/cells.csv \
	  $(OPENROAD) -no_splash -exit scripts/eco_cells.tcl
	$(PYTHON) scripts/eco_cells_png.py build/eco/$(ECO_NAME)/cells.csv --caption "$(ECO_PICTURE_RUN)" --out runs/eco_cells.png
