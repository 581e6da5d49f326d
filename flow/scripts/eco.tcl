# ============================================================================
# eco.tcl: routed timing and incremental hold and setup repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 5_2_detail_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef [stage_report $name.spef]
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

extract_routed eco_before
report_stage_timing eco_before

# ----------------------------------------------------------------------------
# Repair of the remaining misses
# ----------------------------------------------------------------------------
# Only the nets whose pins change are routed again. The router reads the
# guides of the incremental global route.
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  detailed_placement

  # Wires of every net on a new, resized or moved cell are rebuilt
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M5-M7
  set_thread_count 8
  detailed_route \
    -output_drc [stage_report eco.drc.rpt] \
    -droute_end_iter 64 \
    -verbose 1

  extract_routed eco
}
report_stage_timing eco

# Supply pins of the cells added in this stage
global_connect

write_db [stage_db 6_1_eco]
