# ============================================================================
# eco.tcl: routed timing and hold repair in functional mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rvt.tcl]

open_stage 5_2_detail_route
read_rvt_lef
read_rvt_liberty
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

read_spef -corner ss [stage_report routed.spef]
read_spef -corner ff [stage_report routed.spef]
report_stage_timing eco_before

# ----------------------------------------------------------------------------
# Hold repair by threshold swap
# ----------------------------------------------------------------------------
# Hold buffers inserted here and routed incrementally made the router route
# every net again over the old wiring (599,519 markers in run eco-1), so the
# routed database is repaired only by swaps to slower twins of the same
# outline. The margin covers the difference between this extraction and
# sign-off's, and cells keep 20 ps of setup slack.
if {[sta::worst_slack -min] < 3} {
  swap_for_hold eco 3 20
}
report_stage_timing eco

# The shift-mode stage cannot see functional setup, so it is given the cells
# that have less than 20 ps of it
set file [open [stage_report eco.setup_critical.txt] w]
dict for {cell slack} [setup_critical_cells 20] {
  puts $file "$cell $slack"
}
close $file

write_db [stage_db 6_1_eco]
