# ============================================================================
# detail_route.tcl: detailed routing and its DRC count
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_1_shift_hold
set ::clock_tree_built 1

# Setup and hold in functional mode after the shift-mode hold buffers
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage_timing detail_route_before

# M5 tracks off the SRAM pins
# The floorplan offsets the M5 tracks so that none crosses an SRAM pin
# column, where an M5 and an M3 track together left no path into the pins
# (DRT-0255). A change of the macro rows could undo that, so it is checked.
set block [ord::get_db_block]
set m5    [[ord::get_db_tech] findLayer M5]
set m5_offset [lindex [[$block findTrackGrid $m5] getGridPatternX 0] 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set pin_x0 [$box xMin]
  } else {
    set pin_x0 [expr {[$box xMax] - 24}]
  }
  set track [expr {$m5_offset + 48 * int(ceil(double($pin_x0 - $m5_offset) / 48))}]
  if {$track <= $pin_x0 + 24} {
    error "M5 track at [expr {$track / 1000.0}] um crosses the pins of [$inst getName]"
  }
}

# Detailed routing has a larger share of the machine
set_thread_count 10

set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
  -output_drc [stage_report detail_route.drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1

set markers 0
if {[file exists [stage_report detail_route.drc.rpt]]} {
  set file [open [stage_report detail_route.drc.rpt]]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "detail_route: $markers DRC markers"

write_db [stage_db 5_2_detail_route]
