# ============================================================================
# eco_setup.tcl: setup repair by threshold swap on the routed ECO
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/rvt.tcl

open_stage 5_2_eco_window
read_rvt_lef
read_rvt_liberty
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner ss [stage_report eco_window.spef]
read_spef -corner ff [stage_report eco_window.spef]
report_stage_timing eco_setup_before

# Cells on paths within the margin at SS go to the faster twin of the same
# outline (RVT to LVT, LVT to SLVT), so that no wire changes, where their own
# hold slack at FF stays above the floor
proc swap_for_setup {margin hold_floor} {
  set swapped 0
  for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $margin]
    set candidates {}
    foreach path_end $ends {
      foreach point [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $point]
        if {$cell eq ""} {
          continue
        }
        set name [get_full_name $cell]
        set master [get_property [get_property $cell liberty_cell] name]
        if {[string match *clk* $name] || [string match ICG* $master] || [string match SDFH* $master]} {
          continue
        }
        dict set candidates $name $master
      }
    }
    set round_swaps 0
    dict for {name master} $candidates {
      if {[string match *_ASAP7_75t_R $master]} {
        set faster [string range $master 0 end-1]L
      } elseif {[string match *_ASAP7_75t_L $master]} {
        set faster [string range $master 0 end-1]SL
      } else {
        continue
      }
      if {[get_lib_cells -quiet */$faster] eq ""} {
        continue
      }
      set worst 1e6
      foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst < $hold_floor} {
        continue
      }
      replace_cell $name $faster
      incr round_swaps
    }
    incr swapped $round_swaps
    puts [format "eco_setup: round %d, %d endpoints within %.1f ps, %d cells swapped, setup %.1f ps, hold %.1f ps" \
      $round [llength $ends] $margin $round_swaps [sta::worst_slack -max] [sta::worst_slack -min]]
    if {$round_swaps == 0 || [llength $ends] == 0} {
      break
    }
  }
  return $swapped
}

# The window reroute left release 1.0's worst path 17 ps short at SS in run
# eco-s8-11. The margin covers the difference to sign-off's extraction.
if {[sta::worst_slack -max] < 10} {
  swap_for_setup 10 10
}
report_stage_timing eco_setup
write_db [stage_db 5_2_detail_route]
