# ============================================================================
# repair_place.tcl: electrical and setup repair, legal placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 3_2_scan_stitch
read_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind for the whole block
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L

# The functional SDC holds scan_enable_in at 0, which hides its tree from
# repair_design (4.4 ns of slew at the tile buffers in the first run). The
# case is lifted for electrical repair only.
unset_case_analysis [get_ports scan_enable_in]

# Port buffers
# Every port meets one buffer placed at its pin, so the neighbour's driver
# and load see a known cell, and internal logic never drives a pin directly.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_enable_in]
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair, slow and fast corners loaded
# ----------------------------------------------------------------------------
# Hold waits for the clock tree, since the clocks are ideal here. The
# placement estimate came out 80 to 90 ps more optimistic than the global
# route on the worst paths, so setup is repaired with 40 ps of margin.
estimate_parasitics -placement
repair_timing -setup -setup_margin 40 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing placed
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_constraints placed

foreach net {VDD VSS} {
  set report [stage_report placed.$net.rpt]
  file delete $report
  check_power_grid -net $net -error_file $report
  if {[file exists $report] && [file size $report] > 0} {
    error "$net does not reach every placed cell, see $report"
  }
}

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "placed: %d cells, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]

# Supply pins of the cells added in this stage
global_connect

write_db [stage_db 3_3_placed]
save_layout_image 3_3_placed
