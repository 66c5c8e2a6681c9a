# Camogli-EQ

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
OPENROAD ?= openroad
PYTHON ?= python3
RTL_DIR ?= rtl

export CAMOGLI_ROOT := $(CURDIR)
CMB_OWN_RTL := $(abspath $(RTL_DIR)/camogli_cmb.sv $(wildcard $(RTL_DIR)/cmb_*.sv))
export CAMOGLI_RTL_CMB := $(CMB_OWN_RTL) $(abspath $(RTL_DIR)/eq_clock_gate.sv)

# The top level reads the partition as its abstract, so the partition's own RTL stays out
export CAMOGLI_RTL_EQ := $(filter-out $(CMB_OWN_RTL),$(abspath $(wildcard $(RTL_DIR)/*.sv)))

# Physical design: OpenROAD-flow-scripts, one work folder a level

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
CMB_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/camogli_cmb.mk WORK_HOME=$(CURDIR)/build/flow/camogli_cmb
EQ_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/camogli_eq.mk WORK_HOME=$(CURDIR)/build/flow/camogli_eq
CMB_RESULTS = build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/base
EQ_RESULTS = build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/base

# The partition's abstract comes from its final layout; CI takes it from placement
CMB_ABSTRACT_SOURCE ?= 6_final

# Flow checks: each sign-off mode's SDC on the saved database, again only once the database, an SDC
# or the check has changed
flow_check = if [ ! -e $(2).checked ] || [ -n "$$(find $(2) $(3) constraints flow/check.tcl -newer $(2).checked)" ]; then \
  for sdc in $(3); do $(1) run RUN_SCRIPT=$(CURDIR)/flow/check.tcl RUN_LOG_NAME_STEM=check_$$(basename $(2) .odb)_$$(basename $$sdc .sdc) \
  CHECK_ODB=$(CURDIR)/$(2) CHECK_SDC=$$sdc || exit 1; done && touch $(2).checked; fi
CMB_SDCS = constraints/camogli_cmb.func.sdc constraints/camogli_cmb.shift.sdc
EQ_SDCS = constraints/camogli_eq.func.sdc constraints/camogli_eq.cmb_off.sdc constraints/camogli_eq.shift.sdc

.PHONY: cmb-synth cmb-floorplan cmb-place cmb-cts cmb-grt cmb-route cmb-final cmb-abstract
cmb-synth:
	$(CMB_FLOW) synth

cmb-floorplan: cmb-synth
	$(CMB_FLOW) floorplan
	$(call flow_check,$(CMB_FLOW),$(CMB_RESULTS)/2_floorplan.odb,$(CMB_SDCS))

cmb-place: cmb-floorplan
	$(CMB_FLOW) place
	$(call flow_check,$(CMB_FLOW),$(CMB_RESULTS)/3_place.odb,$(CMB_SDCS))

cmb-cts: cmb-place
	$(CMB_FLOW) cts
	$(call flow_check,$(CMB_FLOW),$(CMB_RESULTS)/4_cts.odb,$(CMB_SDCS))

# Global route alone, to judge overflow and timing before detailed routing
cmb-grt: cmb-cts
	$(CMB_FLOW) $(CURDIR)/$(CMB_RESULTS)/5_1_grt.odb

cmb-route: cmb-grt
	$(CMB_FLOW) route

cmb-final: cmb-route
	$(CMB_FLOW) finish

# ECO on the routed database (flow/eco.tcl), as the flow variant eco: repair on sign-off's extraction
# of the routed database (its parasitics group, run with -D stage=base), the touched nets routed
# again, then the flow's own final report and GDS.
# $(1) flow command, $(2) base results, $(3) eco results, $(4) level, $(5) more settings for sign-off
ECO_SETUP_MARGIN ?= 0.05
ECO_DESIGN_MARGIN ?= 10
ECO_SETUP_BUFFERS ?= 0
ECO_HOLD_MARGIN ?= 0.05
# late clock gates fed earlier when their registers come more than ECO_GATE_SKEW ns after the mean,
# aiming at ECO_GATE_AIM after it (flow/clock_gates.tcl); empty for none
ECO_GATE_SKEW ?=
ECO_GATE_AIM ?= 0.1
# with ECO_SETUP_BUFFERS: the moves of setup repair (empty: OpenROAD's), and the longest chain of
# rebuffer cells that stands (empty: any)
ECO_SETUP_SEQUENCE ?=
ECO_CHAIN_MAX ?=
# 1: flip-flops still short of the setup margin get a later clock where their own paths allow it
ECO_USEFUL_SKEW ?= 0
eco_stage = rm -rf $(3) build/so/$(4)_$(ECO_VARIANT)_in && mkdir -p $(3) && \
  signoff run signoff/$(4).toml --only parasitics -D stage=$(ECO_SOURCE) $(5) -j 2 --out build/so/$(4)_$(ECO_VARIANT)_in && \
  cp build/so/$(4)_$(ECO_VARIANT)_in/parasitics/slow_1p08V_125C.spef $(3)/6_0_eco_in.slow.spef && \
  cp build/so/$(4)_$(ECO_VARIANT)_in/parasitics/fast_1p32V_m40C.spef $(3)/6_0_eco_in.fast.spef && \
  cp $(2)/6_final.odb $(3)/6_0_eco_in.odb && cp $(2)/6_final.sdc $(3)/6_0_eco_in.sdc && \
  cp $(2)/6_final.sdc $(3)/6_1_fill.sdc && cp $(2)/6_final.sdc $(3)/6_final.sdc && \
  $(1) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_DESIGN_MARGIN=$(ECO_DESIGN_MARGIN) ECO_SETUP_BUFFERS=$(ECO_SETUP_BUFFERS) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_GATE_SKEW=$(ECO_GATE_SKEW) ECO_GATE_AIM=$(ECO_GATE_AIM) \
  ECO_SETUP_SEQUENCE=$(ECO_SETUP_SEQUENCE) ECO_CHAIN_MAX=$(ECO_CHAIN_MAX) ECO_USEFUL_SKEW=$(ECO_USEFUL_SKEW) && \
  $(1) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
ECO_VARIANT ?= eco
# the flow variant that the ECO stage starts from: the routed database, or an earlier ECO's
ECO_SOURCE ?= base
# the partition's views that the top reads (flow/camogli_eq.mk)
CMB_VIEW_VARIANT ?= eco
CMB_ECO = build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/$(ECO_VARIANT)
EQ_ECO = build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/$(ECO_VARIANT)

# The partition's hold repair aims 0.1 ns high. Its gated registers are clocked later than the mean
# arrival that the reset budget counts from. With 0.05 ns the stage read hold at +0.051 ns, and
# sign-off then found a removal check at -0.004 ns (trial of release 1.1). make signoff runs the
# partition's stage twice as well, since the first round's new nets are timed on estimates: after one
# round a removal check read -0.040 ns and a fanout buffer on test_mode 2.60 ns of slew (run 33).
# Its clock gates are checked on sign-off's extraction: a group over 0.3 ns after the mean is fed
# earlier (sign-off's port skew limit is 0.5 ns; read_data was 0.523 ns late in run 35).
.PHONY: cmb-eco eq-eco
cmb-eco: ECO_HOLD_MARGIN = 0.1
cmb-eco: ECO_GATE_SKEW = 0.3
cmb-eco:
	$(call eco_stage,$(CMB_FLOW),build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/$(ECO_SOURCE),$(CMB_ECO),camogli_cmb)

# The top's setup repair aims 0.15 ns high and may add buffers: its estimate of the trellis's paths
# came out about 70 ps kinder than sign-off's on the same routed database (run 21), and sizing alone
# left it 0.13 ns short (run 23). make signoff runs the top's stage twice, the second round on
# sign-off's extraction of the first (ECO_SOURCE).
# Rebuffering strung 44 buffers in a row on a trellis side path in run 34 (-1.353 ns at sign-off,
# -0.074 ns in the stage's view), so chains of more than 3 rebuffer cells are taken out again and
# sizing repairs after them: on run 34's routed top that round read -0.082 ns at sign-off, where
# the flow's move sequence without rebuffering read -0.331 ns (run 36).
EQ_ECO_SETUP_MARGIN ?= 0.15
EQ_ECO_SETUP_BUFFERS ?= 1
EQ_ECO_CHAIN_MAX ?= 3
# The trellis's worst endpoints then still missed at sign-off (-0.114 ns after a second round whose
# view read +0.142 ns, run 36), on the high bits of path metrics whose own paths keep 2.9 ns: those
# flip-flops take a later clock (ECO_USEFUL_SKEW).
EQ_ECO_USEFUL_SKEW ?= 1
eq-eco: ECO_USEFUL_SKEW = $(EQ_ECO_USEFUL_SKEW)
eq-eco: ECO_SETUP_MARGIN = $(EQ_ECO_SETUP_MARGIN)
eq-eco: ECO_SETUP_BUFFERS = $(EQ_ECO_SETUP_BUFFERS)
eq-eco: ECO_CHAIN_MAX = $(EQ_ECO_CHAIN_MAX)
eq-eco:
	$(call eco_stage,$(EQ_FLOW),build/flow/camogli_eq/results/ihp-sg13g2/camogli_eq/$(ECO_SOURCE),$(EQ_ECO),camogli_eq,-D cmb_views=$(CMB_VIEW_VARIANT))

# One Liberty view a session, so that each corner gets its own clock-to-output. The final views come
# from the ECO's database.
# Views of the routed database are timed on sign-off's extraction of it, one SPEF a corner.
CMB_ABSTRACT_VARIANT ?= eco
CMB_VIEWS_SPEF = build/so/camogli_cmb_views
cmb-abstract:
ifeq ($(CMB_ABSTRACT_SOURCE),6_final)
	rm -rf $(CMB_VIEWS_SPEF)
	signoff run signoff/camogli_cmb.toml --only parasitics -D stage=$(CMB_ABSTRACT_VARIANT) -j 2 --out $(CMB_VIEWS_SPEF)
endif
	for corner in slow typ fast; do $(CMB_FLOW) FLOW_VARIANT=$(CMB_ABSTRACT_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(CMB_ABSTRACT_SOURCE)_$$corner ABSTRACT_SOURCE=$(CMB_ABSTRACT_SOURCE) CORNERS=$$corner \
	  ABSTRACT_SPEF=$$(ls $(CURDIR)/$(CMB_VIEWS_SPEF)/parasitics/$${corner}_*.spef 2>/dev/null) || exit 1; done

.PHONY: eq-synth eq-floorplan eq-gp eq-place eq-cts eq-grt eq-route eq-final
eq-synth:
	$(EQ_FLOW) synth

eq-floorplan: eq-synth
	$(EQ_FLOW) floorplan
	$(call flow_check,$(EQ_FLOW),$(EQ_RESULTS)/2_floorplan.odb,$(EQ_SDCS))

eq-gp: eq-floorplan
	$(EQ_FLOW) $(CURDIR)/$(EQ_RESULTS)/3_3_place_gp.odb
	$(call flow_check,$(EQ_FLOW),$(EQ_RESULTS)/3_3_place_gp.odb,$(EQ_SDCS))

eq-place: eq-floorplan
	$(EQ_FLOW) place
	$(call flow_check,$(EQ_FLOW),$(EQ_RESULTS)/3_place.odb,$(EQ_SDCS))

eq-cts: eq-place
	$(EQ_FLOW) cts
	$(call flow_check,$(EQ_FLOW),$(EQ_RESULTS)/4_cts.odb,$(EQ_SDCS))

eq-grt: eq-cts
	$(EQ_FLOW) $(CURDIR)/$(EQ_RESULTS)/5_1_grt.odb

eq-route: eq-grt
	$(EQ_FLOW) route

eq-final: eq-route
	$(EQ_FLOW) finish

# A new partition abstract changes the top's timing but not its floorplan. These restart the top at
# the clock tree on its placed database, without the stages before it.
.PHONY: eq-restart-grt eq-restart-final
eq-restart-grt:
	$(EQ_FLOW) do-cts
	$(call flow_check,$(EQ_FLOW),$(EQ_RESULTS)/4_cts.odb,$(EQ_SDCS))
	$(EQ_FLOW) do-5_1_grt

eq-restart-final:
	$(EQ_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(EQ_FLOW) do-finish
	$(EQ_FLOW) do-gds

# Placement timing of both levels in the functional mode, at both corners
.PHONY: timing
timing:
	$(CMB_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_3_place \
	  CHECK_ODB=$(CURDIR)/$(CMB_RESULTS)/3_place.odb CHECK_SDC=constraints/camogli_cmb.func.sdc
	$(EQ_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=timing_3_place \
	  CHECK_ODB=$(CURDIR)/$(EQ_RESULTS)/3_place.odb CHECK_SDC=constraints/camogli_eq.func.sdc

# CI: the partition through placement, with its scan chains, and its abstract, then the top through
# global placement on it
.PHONY: ci-flow
ci-flow:
	$(MAKE) cmb-place
	$(MAKE) cmb-abstract CMB_ABSTRACT_SOURCE=3_place CMB_ABSTRACT_VARIANT=base
	$(MAKE) eq-gp CMB_VIEW_VARIANT=base
	$(MAKE) check-floorplan STAGE=place CHECK_FLOORPLAN_ARGS="--level camogli_cmb"
	$(MAKE) check-floorplan STAGE=gp CHECK_FLOORPLAN_ARGS="--level camogli_eq"
	$(MAKE) check-taps

# Early sign-off of both levels' constraints and taps, by default on the databases that CI places.
# The partition's has its scan chains stitched, and the top reads the partition's views from it.
CMB_EARLY_ODB ?= $(CMB_RESULTS)/3_place.odb
EQ_EARLY_ODB ?= $(EQ_RESULTS)/3_3_place_gp.odb
.PHONY: signoff-early
EARLY_CMB_VIEWS ?= base
EARLY_JOBS ?= 8
signoff-early:
	signoff run signoff/camogli_cmb.toml --early $(CMB_EARLY_ODB) -j $(EARLY_JOBS)
	signoff run signoff/camogli_eq.toml --early $(EQ_EARLY_ODB) -D cmb_views=$(EARLY_CMB_VIEWS) -j $(EARLY_JOBS)

# Floorplan targets held against the placed (or floorplanned) databases of both levels
STAGE ?= place
CHECK_FLOORPLAN_ARGS ?=
.PHONY: check-floorplan
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --stage $(STAGE) $(CHECK_FLOORPLAN_ARGS)

# The floorplan check must fail on a partition floorplan with known faults
BAD_FLOORPLAN = build/flow/floorplan_bad
.PHONY: check-floorplan-bad
check-floorplan-bad:
	rm -rf $(BAD_FLOORPLAN) && mkdir -p $(BAD_FLOORPLAN)
	BAD_SOURCE=$(CURDIR)/$(CMB_RESULTS)/2_floorplan.odb BAD_ODB=$(CURDIR)/$(BAD_FLOORPLAN)/2_floorplan.odb \
	  $(OPENROAD) -no_splash -exit tests/cases/floorplan_bad.tcl > $(BAD_FLOORPLAN)/make.log 2>&1 || { cat $(BAD_FLOORPLAN)/make.log; exit 1; }
	! $(PYTHON) scripts/check_floorplan.py --stage floorplan --level camogli_cmb \
	  --cmb-odb $(BAD_FLOORPLAN)/2_floorplan.odb > $(BAD_FLOORPLAN)/check.log 2>&1
	cat $(BAD_FLOORPLAN)/check.log
	grep -v '^#' tests/cases/floorplan_bad.expect | while read -r line; do \
	  grep -qF "$$line" $(BAD_FLOORPLAN)/check.log || { echo "missing: $$line"; exit 1; }; done
	! grep -q "could not run" $(BAD_FLOORPLAN)/check.log

# Published chip taps (flow/taps.toml) against both levels' TopMetal1 straps and sign-off sources
TAPS ?= flow/taps.toml
TAPS_EQ_ODB ?= $(EQ_RESULTS)/3_3_place_gp.odb
TAPS_CMB_ODB ?= $(CMB_RESULTS)/3_place.odb
.PHONY: check-taps check-taps-bad
check-taps:
	$(PYTHON) scripts/check_taps.py --taps $(TAPS) --eq-odb $(TAPS_EQ_ODB) --cmb-odb $(TAPS_CMB_ODB)

# The tap check must fail on VDD taps at 50, 70 and 90% of the die, which are partition ground straps
check-taps-bad:
	mkdir -p build/taps_bad
	! $(MAKE) --no-print-directory check-taps TAPS=tests/cases/taps_bad.toml > build/taps_bad/check.log 2>&1
	cat build/taps_bad/check.log
	grep -v '^#' tests/cases/taps_bad.expect | while read -r line; do \
	  grep -qF "$$line" build/taps_bad/check.log || { echo "missing: $$line"; exit 1; }; done
	! grep -q "could not run" build/taps_bad/check.log

# Flat utilization from both synthesized netlists, at RTL freeze
.PHONY: utilization
utilization:
	$(PYTHON) scripts/utilization.py

# Pictures for the run records: the top's layout from its ECO stage's GDS, and the static drop maps
# of the whole sign-off runs, each rail of each level; the IR maps need matplotlib
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CMB_SIGNOFF ?= build/signoff/camogli_cmb
# the run named under each picture
PICTURE_RUN ?= whole sign-off run at $(shell git rev-parse --short HEAD)
EQ_SIGNOFF ?= build/signoff/camogli_eq
.PHONY: pictures
pictures:
	$(KLAYOUT_PYTHON) scripts/layout_png.py $(EQ_ECO)/6_final.gds --out runs/layout.png
	$(PYTHON) scripts/ir_png.py $(EQ_SIGNOFF)/ir/VDD.voltage.csv --toml signoff/camogli_eq.toml --net VDD --supply 1.2 --caption "$(PICTURE_RUN), top level" --out runs/ir_VDD.png
	$(PYTHON) scripts/ir_png.py $(EQ_SIGNOFF)/ir/VSS.voltage.csv --toml signoff/camogli_eq.toml --net VSS --supply 1.2 --nominal 0 --caption "$(PICTURE_RUN), top level" --out runs/ir_VSS.png
	$(PYTHON) scripts/ir_png.py $(CMB_SIGNOFF)/ir/VDD_CMB.voltage.csv --toml signoff/camogli_cmb.toml --net VDD_CMB --supply 1.2 --caption "$(PICTURE_RUN), partition" --out runs/ir_VDD_CMB.png
	$(PYTHON) scripts/ir_png.py $(CMB_SIGNOFF)/ir/VSS.voltage.csv --toml signoff/camogli_cmb.toml --net VSS --supply 1.2 --nominal 0 --caption "$(PICTURE_RUN), partition" --out runs/ir_VSS_CMB.png

# Every level from a clean checkout to GDS, then the whole sign-off run of each level (recorded in
# runs/signoff.csv), the hand-off views and the project's own checks (scripts/make_signoff.sh)
.PHONY: signoff
signoff:
	bash scripts/make_signoff.sh

.PHONY: clean-flow
clean-flow:
	rm -rf build/flow/camogli_cmb build/flow/camogli_eq

include mk/verify.mk
include mk/handoff.mk
include mk/antenna.mk
include mk/doc.mk
include mk/gates.mk
include mk/compare.mk
include mk/power.mk
include mk/eco.mk
