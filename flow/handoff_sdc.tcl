# One self-contained SDC a sign-off mode for the hand-off, written from the mode's constraints as
# read on the final database with the clock tree built (HANDOFF_MODE, HANDOFF_SDC_OUT).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(CAMOGLI_FLOW)/layer_rc.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set clock_tree_built 1
read_sdc $::env(CAMOGLI_ROOT)/constraints/$::env(DESIGN_NAME).$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
