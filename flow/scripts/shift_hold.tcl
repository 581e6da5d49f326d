# ============================================================================
# shift_hold.tcl: hold repair with the shift-mode constraints
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_1_global_route
set ::clock_tree_built 1

# The repair reads one SDC per session, so shift mode has a stage of its own.
# Both clocks run in phase in shift mode, and paths between them that are
# asynchronous in functional mode get hold checks. Paths from reg_clk flops
# into clk flops outside the chain miss hold at FF unless repaired here.
read_sdc $repo_dir/constraints/aniso_accumulator.shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing shift_hold_before_repair

set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental \
  -congestion_report_file [stage_report shift_hold.congestion.rpt]
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing shift_hold

# Supply pins of the cells added in this stage
global_connect

write_db [stage_db 5_1_shift_hold]
