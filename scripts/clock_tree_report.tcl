# ============================================================================
# clock_tree_report.tcl: clk and reg_clk insertion and skew at SS
# ============================================================================

set passed 0
set failed 0

proc result {name ok message} {
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
    puts "FAIL $name: $message"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set max_insertion 350.0
set max_skew      80.0

# ----------------------------------------------------------------------------
# Database, libraries and constraints
# ----------------------------------------------------------------------------
# The flow's setup gives the corners, Liberty files, derates and wire RC.
# Its own FLOW_SDC override is dropped so that the committed SDC is read.
set repo [file dirname [file dirname [file normalize [info script]]]]
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$db_file eq "" || ![file exists $db_file]} {
  result database 0 "no database in CHECK_DB ($db_file)"
  finish
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set ::env(FLOW_BUILD) $repo/build/checks
set ::env(FLOW_SDC) ""
source $repo/flow/scripts/setup.tcl
open_stage [file normalize $db_file]
# RVT cells of the routed hold repair
source $repo/flow/scripts/rvt.tcl
read_rvt_liberty
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Global route guides give the better estimate where they exist
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
# A routed database is timed with its extracted SPEF, read into both corners
set parasitics placement
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  if {![file exists $spef]} {
    result parasitics 0 "no SPEF at $spef"
    finish
  }
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  set parasitics "extracted ($spef)"
} elseif {$guided && ![catch {estimate_parasitics -global_routing}]} {
  set parasitics global_routing
} else {
  estimate_parasitics -placement
}
puts "database: $db_file"
puts "parasitics: $parasitics"

# ----------------------------------------------------------------------------
# Tree cells
# ----------------------------------------------------------------------------
# Buffers and inverters between the clock port and the sinks, through clock
# gates. A database without them has no tree and fails as such.
proc tree_cells {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      if {![string match ICG* $master]} {
        incr count
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [tree_cells [$output getNet]]
        }
      }
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Flop and latch clock pins, and for clk the SRAM rclk and wclk pins. Clock
# gates are not sinks, the flops behind them are.
proc measure {clock} {
  set port [$::block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result ${clock}_port 0 "no connected port $clock"
    return
  }
  set buffers [tree_cells [$port getNet]]
  puts "${clock}_tree_cells: $buffers"
  result ${clock}_tree [expr {$buffers > 0}] "no tree: no buffer or inverter between port $clock and its sinks"

  set sinks {}
  set seen [dict create]
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    dict set seen [get_full_name $pin] 1
    lappend sinks [list [get_full_name $pin] $pin register]
  }
  if {$clock eq "clk"} {
    set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"]
    set sram_pins [get_pins -of_objects $srams -filter "name == rclk || name == wclk"]
    puts "sram_clock_pins: [llength $sram_pins]"
    result sram_clock_pins [expr {[llength $sram_pins] == 20}] "[llength $sram_pins] SRAM clock pins, 20 expected"
    # The read clock pins are registers of their own in the Liberty model
    foreach pin $sram_pins {
      if {[dict exists $seen [get_full_name $pin]]} {
        set sinks [lsearch -all -inline -not -exact -index 0 $sinks [get_full_name $pin]]
      }
      lappend sinks [list [get_full_name $pin] $pin sram]
    }
  }
  puts "${clock}_sinks: [llength $sinks]"
  if {[llength $sinks] == 0} {
    result ${clock}_sinks 0 "no sinks"
    return
  }

  # Late arrival of the rising edge at every sink, derates included. The
  # late arrivals are the SS corner's, which is slower than FF everywhere.
  set arrivals {}
  set sram_arrivals {}
  set unclocked {}
  foreach sink $sinks {
    lassign $sink name pin kind
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked $name
      continue
    }
    lappend arrivals [list $arrival $name]
    if {$kind eq "sram"} {
      lappend sram_arrivals $arrival
    }
  }
  result ${clock}_arrivals [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] sinks without a $clock arrival, first [lindex $unclocked 0]"
  if {[llength $arrivals] == 0} {
    return
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%s_insertion_max_ps: %.1f" $clock $latest]
  puts [format "%s_insertion_min_ps: %.1f" $clock $earliest]
  puts [format "%s_skew_ps: %.1f" $clock $skew]
  puts "${clock}_latest_sink: $latest_pin"
  puts "${clock}_earliest_sink: $earliest_pin"
  if {$clock eq "clk" && [llength $sram_arrivals]} {
    set sram_arrivals [lsort -real $sram_arrivals]
    puts [format "sram_clock_min_ps: %.1f" [lindex $sram_arrivals 0]]
    puts [format "sram_clock_max_ps: %.1f" [lindex $sram_arrivals end]]
  }
  result ${clock}_insertion [expr {$latest <= $::max_insertion}] \
    [format "%s insertion %.1f ps is above %.0f ps" $clock $latest $::max_insertion]
  result ${clock}_skew [expr {$skew <= $::max_skew}] \
    [format "%s skew %.1f ps is above %.0f ps" $clock $skew $::max_skew]
}

measure clk
measure reg_clk

# A register cut off from both trees drops out of both sink lists above
set clocked [dict create]
foreach clock {clk reg_clk} {
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
foreach pin [get_pins [all_registers -clock_pins]] {
  if {![dict exists $clocked [get_full_name $pin]] && ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "unclocked_sinks: [llength $unclocked]"
result unclocked_sinks [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] register clock pins reached by neither clock, first [lindex $unclocked 0]"
finish
