# ============================================================================
# scan_enable_column.tcl: scan enable timing through a four-instance column
# ============================================================================
# Usage: CHECK_DB=<odb> openroad -exit scripts/scan_enable_column.tcl

set flow_scripts [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts]
set ::env(FLOW_BUILD) [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
source [file join $flow_scripts setup.tcl]

set passed 0
set failed 0
proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    puts "pass: $text"
  } else {
    incr ::failed
    puts "FAIL: $text"
  }
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL: no database in CHECK_DB"
  puts "0 passed, 1 failed"
  exit 1
}
open_stage $::env(CHECK_DB)
# RVT cells of the routed hold repair
source [file join $flow_scripts rvt.tcl]
read_rvt_liberty
read_sdc [file join $repo_dir constraints aniso_accumulator.shift.sdc]

# A routed database is timed with its extracted SPEF
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "FAIL: no SPEF at $::env(CHECK_SPEF)"
    puts "0 passed, 1 failed"
    exit 1
  }
  read_spef -corner ss $::env(CHECK_SPEF)
  read_spef -corner ff $::env(CHECK_SPEF)
  puts "parasitics: extracted ($::env(CHECK_SPEF))"
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Delays of one instance at SS
# ----------------------------------------------------------------------------
# The shift SDC holds scan_enable_in at 1, which leaves its paths untimed, so
# the case is lifted here to measure them.
unset_case_analysis [get_ports scan_enable_in]
set period 10000.0
set budget 3500.0

proc longest_delay {to} {
  set paths [find_timing_paths -from [get_ports scan_enable_in] -to $to -path_delay max -corner ss -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set points [get_property [lindex $paths 0] points]
  return [expr {[get_property [lindex $points end] arrival] - $::budget}]
}

set feedthrough [longest_delay [get_ports scan_enable_out]]
set enable_pins [get_pins -quiet -of_objects [get_cells -quiet *] -filter "lib_pin_name == SE"]
set distribution [longest_delay $enable_pins]
if {$feedthrough eq "" || $distribution eq ""} {
  verdict 0 "scan_enable_in reaches scan_enable_out and the scan enable pins"
  puts "$passed passed, $failed failed"
  exit 1
}
puts [format "scan_enable_feedthrough_ps: %.1f" $feedthrough]
puts [format "scan_enable_distribution_ps: %.1f" $distribution]

# ----------------------------------------------------------------------------
# Column of four
# ----------------------------------------------------------------------------
# The tester drives the bottom instance within its 3500 ps budget. Each
# instance adds its feedthrough, and the top instance's pins see three of them.
set enable_arrival [expr {$budget + 3 * $feedthrough + $distribution}]
set top_output     [expr {$budget + 4 * $feedthrough}]
set enable_limit   [expr {$period - 30.0}]
set output_limit   [expr {$period - $budget}]
puts [format "column_enable_arrival_ps: %.1f (limit %.1f)" $enable_arrival $enable_limit]
puts [format "column_output_arrival_ps: %.1f (limit %.1f)" $top_output $output_limit]
verdict [expr {$enable_arrival <= $enable_limit}] "scan enable reaches the fourth instance's scan flops within the shift period"
verdict [expr {$top_output <= $output_limit}] "scan_enable_out of the fourth instance within its 3500 ps budget"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
