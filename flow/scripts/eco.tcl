# ============================================================================
# eco.tcl: post-route changes on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_2_detail_route

# No change is made yet. The stage keeps its place between routing and fill.

write_db [stage_db 6_1_eco]
