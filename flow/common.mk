# OpenROAD-flow-scripts settings shared by both levels, by stage

export PLATFORM = ihp-sg13g2
export CAMOGLI_FLOW := $(dir $(lastword $(MAKEFILE_LIST)))
include $(CAMOGLI_FLOW)outline.mk

# Corners and memories. Every stage that times loads the slow and the fast corner, SRAM views included.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
        RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export CORNERS = slow fast
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Synthesis maps at the slow corner, where the clock must be met
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export PLATFORM_TCL = $(CAMOGLI_FLOW)setup.tcl
# Wire estimates at each corner fitted to sign-off's extraction
export LAYER_PARASITICS_FILE = $(CAMOGLI_FLOW)layer_rc.tcl
export SYNTH_CANONICALIZE_TCL = $(CAMOGLI_FLOW)synth_canonicalize.tcl

# Floorplan
export DIE_AREA  = 0 0 $(CORE_WIDTH) $(CAMOGLI_HEIGHT)
export CORE_AREA = 0 0 $(CORE_WIDTH) $(CAMOGLI_HEIGHT)
export MAKE_TRACKS = $(CAMOGLI_FLOW)tracks.tcl
# Scan flops are swapped in before the power grid, since scan_replace fails once it is built
export POST_FLOORPLAN_TCL = $(CAMOGLI_FLOW)scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(CAMOGLI_FLOW)macro_place.tcl
export POST_MACRO_PLACE_TCL = $(CAMOGLI_FLOW)keepouts.tcl
export IO_CONSTRAINTS = $(CAMOGLI_FLOW)pins.tcl
export PRE_IO_PLACEMENT_TCL = $(CAMOGLI_FLOW)pin_excludes.tcl
export TAPCELL_TCL = $(CAMOGLI_FLOW)tapcell.tcl
export PDN_TCL = $(CAMOGLI_FLOW)pdn.tcl
export POST_PDN_TCL = $(CAMOGLI_FLOW)pdn_join.tcl
# Every macro is placed by macro_place.tcl; the macro placer only confirms them, with no halo of its own
export MACRO_PLACE_HALO = 0 0

# Placement
export PLACE_DENSITY = 0.55
# Buffers beside the SRAM pins (flow/sram_pins.tcl)
export POST_GLOBAL_PLACE_TCL = $(CAMOGLI_FLOW)sram_pins.tcl
# Chains are stitched by placement ahead of repair_design, which then buffers scan_en and long links
export PRE_RESIZE_TCL = $(CAMOGLI_FLOW)scan_insert.tcl
export POST_RESIZE_TCL = $(CAMOGLI_FLOW)place.tcl
export POST_DETAIL_PLACE_TCL = $(CAMOGLI_FLOW)place.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock tree. Liberty's fanout limit of 8 binds the tree too. The SRAM clock pins are taken off before
# the tree is built and given an early tree of their own after it. Timing is repaired in the hook,
# after the SDC is read again with the tree built.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CAMOGLI_FLOW)sram_clock.tcl
export POST_CTS_TCL = $(CAMOGLI_FLOW)cts.tcl
export CAMOGLI_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# Routing
# The floorplan stores the layer settings in the database, so global routing reads them again
export FASTROUTE_TCL = $(CAMOGLI_FLOW)route.tcl
export PRE_GLOBAL_ROUTE_TCL = $(CAMOGLI_FLOW)route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1

# Final
export PRE_FINAL_REPORT_TCL = $(CAMOGLI_FLOW)final.tcl
