# ============================================================================
# global_place.tcl: timing-driven global placement with fixed pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_5_scan_swap
read_constraints
check_constraints global_place

# Synthesis buffers go, repair_design rebuilds what the placed nets need
remove_buffers

# Pins and macros are fixed, so only the cells move
global_placement -skip_io -density 0.62 -timing_driven -routability_driven

write_db [stage_db 3_1_global_place]
