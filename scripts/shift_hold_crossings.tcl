# ============================================================================
# shift_hold_crossings.tcl: shift-mode hold between clk and reg_clk
# ============================================================================
# Usage: CHECK_DB=<odb> [CHECK_SPEF=<spef>] openroad -exit scripts/shift_hold_crossings.tcl

set flow_scripts [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts]
set ::env(FLOW_BUILD) [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/checks"}]
source [file join $flow_scripts setup.tcl]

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
set_propagated_clock [all_clocks]

# Parasitics
# Extracted SPEF where given, else the global-route guides
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} {
    puts "FAIL: no SPEF at $::env(CHECK_SPEF)"
    puts "0 passed, 1 failed"
    exit 1
  }
  read_spef -corner ss $::env(CHECK_SPEF)
  read_spef -corner ff $::env(CHECK_SPEF)
  puts "parasitics: extracted"
} elseif {[catch {estimate_parasitics -global_routing}]} {
  puts "FAIL: no SPEF and no global route in $::env(CHECK_DB)"
  puts "0 passed, 1 failed"
  exit 1
} else {
  puts "parasitics: global route"
}

# ----------------------------------------------------------------------------
# Register-to-register hold between the clocks
# ----------------------------------------------------------------------------
# Both clocks run in phase in shift mode. Port paths are left out, since
# their budgets count from the clocks' mean arrival in sign-off.
set passed 0
set failed 0
foreach {from to} {reg_clk clk clk reg_clk} {
  foreach corner {ss ff} {
    set paths [find_timing_paths -path_delay min -corner $corner -from [get_clocks $from] \
      -to [get_clocks $to] -group_path_count 5000 -endpoint_path_count 1]
    set worst ""
    set misses 0
    foreach path $paths {
      if {[get_property [get_property $path startpoint] is_port]} {
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr misses
      }
    }
    if {$worst eq ""} {
      puts "FAIL: no register path from $from to $to at $corner"
      incr failed
      continue
    }
    puts [format "shift_hold_%s_to_%s_%s_ps: %.1f (%d endpoints below 0)" $from $to $corner $worst $misses]
    if {$misses} {
      incr failed
    } else {
      incr passed
    }
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
