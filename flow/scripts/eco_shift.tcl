# ============================================================================
# eco_shift.tcl: routed hold repair in shift mode
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rvt.tcl]

open_stage 6_1_eco
read_rvt_liberty
set ::clock_tree_built 1

# One SDC per session, as in the shift_hold stage before routing
read_sdc $repo_dir/constraints/aniso_accumulator.shift.sdc
set_propagated_clock [all_clocks]

read_spef -corner ss [stage_report routed.spef]
read_spef -corner ff [stage_report routed.spef]
report_stage_timing eco_shift_before

set keep {}
set file [open [stage_report eco.setup_critical.txt]]
foreach line [split [string trim [read $file]] "\n"] {
  dict set keep [lindex $line 0] [lindex $line 1]
}
close $file
puts "eco_shift: [dict size $keep] cells kept for functional setup"

if {[sta::worst_slack -min] < 3} {
  swap_for_hold eco_shift 3 20 $keep
}
report_stage_timing eco_shift

write_db [stage_db 6_1_eco_shift]
