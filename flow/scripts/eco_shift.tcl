# ============================================================================
# eco_shift.tcl: routed hold repair in shift mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 6_1_eco
set ::clock_tree_built 1

# One SDC per session, as in the shift_hold stage before routing
read_sdc $repo_dir/constraints/aniso_accumulator.shift.sdc
set_propagated_clock [all_clocks]

extract_routed eco_shift_before
report_stage_timing eco_shift_before

if {[sta::worst_slack -min] < 3} {
  set before [cell_snapshot]
  global_route -start_incremental
  repair_timing -hold -hold_margin 3
  detailed_placement
  route_changed_nets $before eco_shift
  extract_routed eco_shift
}
report_stage_timing eco_shift

# Supply pins of the cells added in this stage
global_connect

write_db [stage_db 6_1_eco_shift]
