# Top level (VDD), with the partition as a hardened macro

export DESIGN_NAME = camogli_eq
include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export VERILOG_FILES = $(CAMOGLI_RTL_EQ)
export SDC_FILE = $(CAMOGLI_ROOT)/constraints/camogli_eq.sdc
export CORE_WIDTH = $(CAMOGLI_WIDTH)

# The partition's abstract (its LEF, and one Liberty view a corner written in sessions of their own):
# from its ECO stage, or from its placed database in CI
CMB_VIEW_VARIANT ?= eco
CMB_RESULTS = $(CAMOGLI_ROOT)/build/flow/camogli_cmb/results/ihp-sg13g2/camogli_cmb/$(CMB_VIEW_VARIANT)
export ADDITIONAL_LEFS += $(CMB_RESULTS)/camogli_cmb.lef
export ADDITIONAL_SLOW_LIBS += $(CMB_RESULTS)/camogli_cmb_slow.lib
export ADDITIONAL_FAST_LIBS += $(CMB_RESULTS)/camogli_cmb_fast.lib
export ADDITIONAL_TYP_LIBS += $(CMB_RESULTS)/camogli_cmb_typ.lib
export ADDITIONAL_GDS += $(CMB_RESULTS)/6_final.gds

# The partition's insertion delay, which the top's tree is balanced against (flow/cts.tcl)
export CAMOGLI_BLOCK_LATENCY = $(CMB_RESULTS)/camogli_cmb_slow.latency

# Global routing reads the layer settings (flow/route.tcl) and then puts antenna diodes at the
# partition's edge (flow/cmb_diodes.tcl), since its abstract carries no antenna values
export PRE_GLOBAL_ROUTE_TCL = $(CAMOGLI_FLOW)route_eq.tcl

# Setup repair without rebuffering. At the top, rebuffering strung up to 43 buffers in a row on side
# branches of the trellis's add-compare-select, which then became its worst paths (run 18: -0.858 ns
# in sign-off's view, through 43 buffers in 20 um). Sizing, pin swaps, cloning and load splitting stay.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split
