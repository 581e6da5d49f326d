# ============================================================================
# rvt.tcl: RVT cells and hold repair by threshold swap
# ============================================================================

# RVT twins of the cells, for hold repair on the routed database. They share
# the LVT and SLVT cells' outline and pins, so a swap needs no new wiring.
# Only the routed stages and the checks of their databases read them.
proc read_rvt_lef {} {
  if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
}

proc read_rvt_liberty {} {
  foreach {corner tag} $::corner_tags {
    foreach group {AO_RVT_%s_nldm_211120.lib.gz INVBUF_RVT_%s_nldm_220122.lib.gz
                   OA_RVT_%s_nldm_211120.lib.gz SIMPLE_RVT_%s_nldm_211120.lib.gz
                   SEQ_RVT_%s_nldm_220123.lib} {
      read_liberty -corner $corner $::platform_dir/lib/NLDM/asap7sc7p5t_[format $group $tag]
    }
  }
}

# Hold repair without new wiring. Logic cells on paths that miss hold at FF
# are swapped to a slower threshold flavour (SLVT to LVT, LVT to RVT), where
# their own setup slack at SS stays above setup_floor. Clock cells stay, and
# so do the cells named in keep.
proc swap_for_hold {name margin setup_floor {keep {}}} {
  set swapped 0
  for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -path_delay min -corner ff -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $margin]
    set candidates {}
    foreach path_end $ends {
      foreach point [[$path_end path] pins] {
        set cell [get_cells -quiet -of_objects $point]
        if {$cell eq ""} {
          continue
        }
        set inst_name [get_full_name $cell]
        set master [get_property [get_property $cell liberty_cell] name]
        if {[string match *clk* $inst_name] || [string match ICG* $master]
            || [dict exists $keep $inst_name]} {
          continue
        }
        dict set candidates $inst_name $master
      }
    }
    set round_swaps 0
    dict for {inst_name master} $candidates {
      if {[string match *_ASAP7_75t_SL $master]} {
        set slower [string range $master 0 end-2]L
      } elseif {[string match *_ASAP7_75t_L $master]} {
        set slower [string range $master 0 end-1]R
      } else {
        continue
      }
      if {[get_lib_cells -quiet */$slower] eq ""} {
        continue
      }
      set worst 1e6
      foreach pin [get_pins -of_objects [get_cells $inst_name]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst < $setup_floor} {
        continue
      }
      replace_cell $inst_name $slower
      incr round_swaps
    }
    incr swapped $round_swaps
    puts [format "%s: round %d, %d endpoints within %.1f ps, %d cells swapped, hold %.1f ps, setup %.1f ps" \
      $name $round [llength $ends] $margin $round_swaps [sta::worst_slack -min] [sta::worst_slack -max]]
    if {$round_swaps == 0 || [llength $ends] == 0} {
      break
    }
  }
  return $swapped
}

# Cells with less than floor of setup slack at SS in the loaded mode
proc setup_critical_cells {floor} {
  set cells {}
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $floor} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] $slack
    }
  }
  return $cells
}
