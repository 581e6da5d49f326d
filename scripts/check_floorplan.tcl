# ============================================================================
# check_floorplan.tcl: floorplan and scan rules on a placed database
# ============================================================================
# Usage: CHECK_DB=build/flow/3_3_placed.odb openroad -exit scripts/check_floorplan.tcl

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$db_file eq "" || ![file exists $db_file]} {
  puts "FAIL: no database given in CHECK_DB ($db_file)"
  exit 1
}
read_db $db_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set aspect_ratio        1.5
set max_utilization     0.75
set keepout_size        12.0
set keepout_centre      {0.60 0.45}
set macro_row_span      {0.15 0.70}
set min_channel         14.0
set tolerance           0.06

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - $aspect_ratio) > 0.01} {
  fail [format "outline %.3f x %.3f um has aspect ratio %.3f" $die_width $die_height $ratio]
}

set cell_area  0.0
set macro_area 0.0
set cells      0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% (%d cells, %.1f um2; macros %.1f um2; core %.1f um2)" \
  [expr {100 * $utilization}] $cells $cell_area $macro_area $core_area]
if {$utilization > $max_utilization} {
  fail [format "utilization %.1f%% is above %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepout [$blockage getBBox]
  }
}
if {[llength $keepout] != 1} {
  fail "[llength $keepout] hard placement blockages, one keep-out expected"
} else {
  set box [lindex $keepout 0]
  set centre_x [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2 / $die_width}]
  set centre_y [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2 / $die_height}]
  set keepout_width  [um [expr {[$box xMax] - [$box xMin]}]]
  set keepout_height [um [expr {[$box yMax] - [$box yMin]}]]
  if {$keepout_width < $keepout_size - 0.001 || $keepout_height < $keepout_size - 0.001
      || $keepout_width > $keepout_size + $tolerance || $keepout_height > $keepout_size + 0.3} {
    fail [format "keep-out is %.3f x %.3f um" $keepout_width $keepout_height]
  }
  if {abs($centre_x - [lindex $keepout_centre 0]) > 0.002 || abs($centre_y - [lindex $keepout_centre 1]) > 0.002} {
    fail [format "keep-out centre at %.3f W, %.3f H" $centre_x $centre_y]
  }

  # No cell and no row inside
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMax] > [$box xMin] && [$bbox xMin] < [$box xMax]
        && [$bbox yMax] > [$box yMin] && [$bbox yMin] < [$box yMax]} {
      fail "[$inst getName] lies in the keep-out"
    }
  }
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox xMax] > [$box xMin] && [$bbox xMin] < [$box xMax]
        && [$bbox yMax] > [$box yMin] && [$bbox yMin] < [$box yMax]} {
      fail "row [$row getName] crosses the keep-out"
    }
  }

  # Routing obstructions covering it on M1 to M4
  foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set bbox [$obstruction getBBox]
      if {[[$bbox getTechLayer] getName] eq $layer
          && [$bbox xMin] <= [$box xMin] && [$bbox xMax] >= [$box xMax]
          && [$bbox yMin] <= [$box yMin] && [$bbox yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no $layer obstruction covers the keep-out"
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_sides {
  west  {desc_* probe* clk rst_n reg_clk reg_rst_n strap_id*}
  east  {texel_* credit_*}
  south {chain_in_* scan_in scan_enable_in}
  north {chain_out_* scan_out scan_enable_out}
}
set side_layers {west {M4 M6} east {M4 M6} south {M5 M7} north {M5 M7}}

proc pin_box {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    return {}
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] != 1} {
    return {}
  }
  return [lindex $boxes 0]
}

proc pin_side {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set pin_count 0
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set expected {}
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set box [pin_box $bterm]
  if {$box eq {}} {
    fail "port $name has no single placed pin shape"
    continue
  }
  set side  [pin_side $box]
  set layer [[$box getTechLayer] getName]
  if {$expected eq ""} {
    fail "port $name has no side in the plan"
  } elseif {$side ne $expected} {
    fail "port $name is on the $side edge, $expected expected"
  } elseif {$layer ni [dict get $side_layers $side]} {
    fail "port $name is on $layer, [dict get $side_layers $side] expected"
  }

  # South pins and their north partners share x and layer
  if {$expected eq "south"} {
    set partner_name [string map {chain_in_ chain_out_ scan_in scan_out scan_enable_in scan_enable_out} $name]
    set partner [$block findBTerm $partner_name]
    if {$partner eq "NULL"} {
      fail "south port $name has no partner $partner_name"
      continue
    }
    set partner_box [pin_box $partner]
    if {$partner_box eq {}} {
      continue
    }
    if {[$partner_box xMin] != [$box xMin] || [$partner_box xMax] != [$box xMax]} {
      fail [format "port %s at x %.3f, its partner %s at x %.3f" $name \
        [um [$box xMin]] $partner_name [um [$partner_box xMin]]]
    }
    if {[[$partner_box getTechLayer] getName] ne $layer} {
      fail "port $name on $layer, its partner $partner_name on [[$partner_box getTechLayer] getName]"
    }
  }
}
puts "pins: $pin_count signal ports checked"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, 10 expected"
}

# SRAM pins on the M4 tracks
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
foreach inst $macros {
  set pin_box [[$inst findITerm {rdata_out[0]}] getBBox]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {($pin_y - $m4_origin) % $m4_pitch != 0} {
    fail "pins of [string map {\\ {}} [$inst getName]] lie off the M4 tracks"
  }
}

foreach inst $macros {
  set name   [string map {\\ {}} [$inst getName]]
  set orient [$inst getOrient]
  set bbox   [$inst getBBox]
  if {[string match u_bank0.* $name]} {
    set allowed {R0 MY}
    if {[$bbox yMin] != [$core yMin]} {
      fail "$name is not flush with the south core edge"
    }
  } elseif {[string match u_bank1.* $name]} {
    set allowed {MX R180}
    # The north row may stand up to one M4 pitch low, where its pins meet the tracks
    if {[$bbox yMax] > [$core yMax] || [$bbox yMax] <= [$core yMax] - $m4_pitch} {
      fail "$name is not within one M4 pitch below the north core edge"
    }
  } else {
    fail "macro $name belongs to no bank"
    continue
  }
  if {$orient ni $allowed} {
    fail "$name has orientation $orient, $allowed allowed"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is not fixed"
  }
  set left  [expr {[um [$bbox xMin]] / $die_width}]
  set right [expr {[um [$bbox xMax]] / $die_width}]
  if {$left < [lindex $macro_row_span 0] - 0.001 || $right > [lindex $macro_row_span 1] + 0.001} {
    fail [format "%s spans %.3f to %.3f W" $name $left $right]
  }

  # The pin edge faces a free channel of at least 14 um
  set pins_west [expr {$orient in {R0 MX}}]
  set edge [expr {$pins_west ? [$bbox xMin] : [$bbox xMax]}]
  set gap [expr {$pins_west ? $edge - [$core xMin] : [$core xMax] - $edge}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$bbox yMin] || [$other_box yMin] >= [$bbox yMax]} {
      continue
    }
    if {$pins_west && [$other_box xMax] <= $edge} {
      set gap [expr {min($gap, $edge - [$other_box xMax])}]
    } elseif {!$pins_west && [$other_box xMin] >= $edge} {
      set gap [expr {min($gap, [$other_box xMin] - $edge)}]
    }
  }
  if {[um $gap] < $min_channel} {
    fail [format "%s faces a channel of %.2f um" $name [um $gap]]
  }
}

# Meta SRAM third from the west in each row
foreach bank {0 1} {
  set row {}
  foreach inst $macros {
    if {[string match u_bank$bank.* [string map {\\ {}} [$inst getName]]]} {
      lappend row [list [[$inst getBBox] xMin] [string map {\\ {}} [$inst getName]]]
    }
  }
  set middle [lindex [lsort -integer -index 0 $row] 2 1]
  if {![string match *u_meta_sram* $middle]} {
    fail "bank $bank: $middle is in the middle of the row, not the meta SRAM"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals on M1 to M7. Supply rails on M1 and M2, straps on M8 and M9, and
# between them only vias and the pads that pdngen adds to via stacks (DRCFILL).
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M1 M2 M8 M9}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"
            && [[$sbox getTechLayer] getName] ni $supply_layers} {
          fail "[$net getName] has a strap on [[$sbox getTechLayer] getName]"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [$wire getGeometryLayers] {
      if {$layer ni $signal_layers} {
        fail "signal [$net getName] is routed on $layer"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
# Buffers may sit on any chain or enable net after repair
proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[through_buffers $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Clock port behind a clock pin, through the tree and clock gates
proc clock_root {net} {
  if {[info exists ::root_of([$net getId])]} {
    return $::root_of([$net getId])
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach pin {A CLK} {
          set input [$inst findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set root [clock_root [$input getNet]]
            break
          }
        }
      }
    }
  }
  set ::root_of([$net getId]) $root
  return $root
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}

if {[llength $scan_flops] == 0} {
  fail "no scan flops"
} elseif {$stitched == 0} {
  puts "scan: [llength $scan_flops] scan flops, chain not stitched yet"
} else {
  set scan_enable_loads {}
  foreach iterm [through_buffers [[$block findBTerm scan_enable_in] getNet]] {
    dict set scan_enable_loads [$iterm getId] 1
  }

  # Walk from scan_in and record the clock of each element
  set net [[$block findBTerm scan_in] getNet]
  set sequence {}
  set visited {}
  while {1} {
    set next {}
    foreach iterm [through_buffers $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {([string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI")
          || ([string match DLL* $master] && [[$iterm getMTerm] getName] eq "D")} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      fail "chain forks after [llength $sequence] elements"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $visited [$inst getId]]} {
      fail "chain loops at [$inst getName]"
      break
    }
    dict set visited [$inst getId] 1
    set master [[$inst getMaster] getName]
    set kind [expr {[string match DLL* $master] ? "latch" : "flop"}]
    lappend sequence [list $kind [clock_root [[$inst findITerm CLK] getNet]] $inst]
    if {$kind eq "flop" && ![dict exists $scan_enable_loads [[$inst findITerm SE] getId]]} {
      fail "[$inst getName] scan enable is not driven from scan_enable_in"
    }
    set net [[$inst findITerm [expr {$kind eq "latch" ? "Q" : "QN"}]] getNet]
    if {$net eq "NULL"} {
      break
    }
  }

  # Expected: clk flops, clk latch, reg_clk flops, reg_clk latch, scan_out
  set pattern {}
  foreach element $sequence {
    lassign $element kind clock
    set token "$kind:$clock"
    if {[lindex $pattern end 0] ne $token} {
      lappend pattern [list $token 1]
    } else {
      lset pattern end 1 [expr {[lindex $pattern end 1] + 1}]
    }
  }
  set shape [lmap item $pattern {lindex $item 0}]
  puts "scan: [join [lmap item $pattern {join $item { x }}] {, }]"
  if {$shape ne {flop:clk latch:clk flop:reg_clk latch:reg_clk}} {
    fail "chain order is $shape"
  } else {
    set last [lindex $sequence end 2]
    set drives_out 0
    foreach bterm [[[$last findITerm Q] getNet] getBTerms] {
      if {[$bterm getName] eq "scan_out"} {
        set drives_out 1
      }
    }
    # Through the port buffer and any repair buffers ahead of it
    set nets [list [[$last findITerm Q] getNet]]
    for {set depth 0} {$depth < 4 && !$drives_out && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            foreach bterm [$output getBTerms] {
              if {[$bterm getName] eq "scan_out"} {
                set drives_out 1
              }
            }
            lappend next $output
          }
        }
      }
      set nets $next
    }
    if {!$drives_out} {
      fail "the last lockup latch does not drive scan_out"
    }
  }
  set chained [expr {[llength $sequence] - 2}]
  if {$chained != [llength $scan_flops]} {
    fail "$chained of [llength $scan_flops] scan flops are on the chain"
  }
  foreach element $sequence {
    if {[string match -nocase *sync* [[lindex $element 2] getName]]} {
      fail "synchronizer stage [[lindex $element 2] getName] is on the chain"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures failures in $db_file"
  exit 1
}
puts "check_floorplan: pass ($db_file)"
exit 0
