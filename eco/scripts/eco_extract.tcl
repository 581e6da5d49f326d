# ============================================================================
# eco_extract.tcl: parasitics of the rerouted ECO database
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl

open_stage 5_2_eco_window

# A session of its own, since extraction drops the router's patches from the
# database in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_report eco_window.spef]
