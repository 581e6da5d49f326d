# ============================================================================
# extract.tcl: parasitics of the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_2_detail_route

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes no database. The ECO stages read
# its SPEF, which their threshold swaps leave valid, since no wire changes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [stage_report routed.spef]
