# ============================================================================
# eco.tcl: routed timing and incremental repair in functional mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_2_detail_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

extract_routed eco_before
report_stage_timing eco_before

# ----------------------------------------------------------------------------
# Repair of the remaining misses
# ----------------------------------------------------------------------------
# The margins cover the difference between this extraction and sign-off's
if {[sta::worst_slack -max] < 3 || [sta::worst_slack -min] < 3} {
  set before [cell_snapshot]
  global_route -start_incremental
  repair_timing -setup -setup_margin 3
  repair_timing -hold -hold_margin 3
  detailed_placement
  route_changed_nets $before eco
  extract_routed eco
}
report_stage_timing eco

# Supply pins of the cells added in this stage
global_connect

write_db [stage_db 6_1_eco]
