# ============================================================================
# clock_tree.tcl: clk and reg_clk trees, SRAM clocks, hold repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 3_3_placed
read_constraints
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a branch of their own and clocks them well
# before the flops. The SRAM clock pins are taken off clk here and hung on
# the nearest leaf of the flop tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# clk enters at the middle of the west edge and reg_clk beside it. Both trees
# use LVT buffers and are routed on M5 to M7, which the wire estimate of the
# setup assumes.
set_routing_layers -signal M2-M7 -clock M5-M7
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins onto the nearest leaf buffer of their clock
# ----------------------------------------------------------------------------
proc leaf_nets {root_net} {
  set leaves {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      # Dummy loads of the tree builder drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set below [leaf_nets $output]
      if {[llength $below] == 0} {
        lappend leaves [list $output $inst]
      } else {
        lappend leaves {*}$below
      }
    }
  }
  return $leaves
}

foreach {iterm net} $sram_pins {
  set leaves [leaf_nets $net]
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_net buffer
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    set best $net
  }
  $iterm connect $best
}

# ----------------------------------------------------------------------------
# Propagated clocks and hold repair
# ----------------------------------------------------------------------------
# The SDC is read again now that the tree exists, so port delays count from
# the mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing cts
sta::redirect_file_begin [stage_report cts.clock.rpt]
report_clock_latency -clocks {clk reg_clk} -include_internal_latency
report_clock_skew
sta::redirect_file_end

# Insertion and skew over every sink at SS, SRAM clock pins included
# (limits 350 ps and 80 ps). Clock gates are no sinks.
proc measure_clock {clock} {
  set sinks [dict create]
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    dict set sinks [get_full_name $pin] $pin
  }
  if {$clock eq "clk"} {
    foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"] -filter "name == rclk || name == wclk"] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set arrivals {}
  dict for {name pin} $sinks {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest   [lindex $arrivals end]
  puts [format "cts: %s %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $clock \
    [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
}
measure_clock clk
measure_clock reg_clk

write_db [stage_db 4_cts]
