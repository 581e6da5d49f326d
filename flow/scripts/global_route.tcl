# ============================================================================
# global_route.tcl: global routing on M2 to M7 without overflow
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------
# Signals stay on M1 to M7, the tree on M5 to M7 as estimated. M2 loses more
# capacity than the upper layers, because rails and cell pins crowd it.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25

# Overflow stops the stage, since detailed routing would not converge.
# Without the layer assignment by resistance, the long nets of the bank
# bypass selects went to M2 and M3, and setup fell by 83 ps from the tree.
global_route \
  -congestion_iterations 100 \
  -congestion_report_file [stage_report global_route.congestion.rpt] \
  -resistance_aware \
  -critical_nets_percentage 10 \
  -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Both corners are loaded, so setup is repaired at SS and hold at FF. The
# nets that legalization moves are routed again incrementally.
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file [stage_report global_route_incremental.congestion.rpt]
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing global_route

# Supply pins of the cells added in this stage
global_connect

write_db [stage_db 5_1_global_route]
