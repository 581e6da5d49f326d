# ============================================================================
# detail_route.tcl: detailed routing and its DRC count
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_1_global_route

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
