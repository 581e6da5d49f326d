# ============================================================================
# write_lef.tcl: LEF abstract with the monitor keep-out left open
# ============================================================================

set database $::env(VIEWS_DB)
if {![file exists $database]} {
  error "no database at $database"
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set digits [expr {int(ceil(log10($dbu)))}]
proc um {value} {
  return [format "%.${::digits}f" [expr {$value / double($::dbu)}]]
}

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}

# ----------------------------------------------------------------------------
# Keep-out from the floorplan
# ----------------------------------------------------------------------------
# The hard placement blockage, and the layers on which routing obstructions
# cover exactly its box. The abstract leaves it open on those layers.
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepout [box_of [$blockage getBBox]]
  }
}
if {[llength $keepout] != 1} {
  error "expected one hard placement blockage for the keep-out, found [llength $keepout]"
}
set keepout [lindex $keepout 0]
set window_layers {}
foreach obstruction [$block getObstructions] {
  if {[box_of [$obstruction getBBox]] eq $keepout} {
    lappend window_layers [[$obstruction getBBox] getTechLayer]
  }
}
if {![llength $window_layers]} {
  error "no routing obstruction over the keep-out [lmap value $keepout {um $value}]"
}
puts "views: keep-out [join [lmap value $keepout {um $value}]] um, open on [join [lsort [lmap layer $window_layers {$layer getName}]]]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] {*}[box_of $box]]
    }
  }
  if {![llength $shapes]} {
    error "port [$bterm getName] has no pin shape"
  }
  dict set pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] $shapes]
}

# Signal pins sit on the die edge
set edge_of {}
dict for {name pin} $pins {
  lassign $pin type direction shapes
  if {$type in {POWER GROUND}} {
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set edge [expr {$x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" :
                    $y0 == [$die yMin] ? "south" : $y1 == [$die yMax] ? "north" : ""}]
    if {$edge eq ""} {
      error "pin $name is not on the die edge"
    }
    dict set edge_of $name $edge
  }
}

# South pins and their north partners at identical x and layer, so that
# instances abutted in a column connect pin to pin
set pairs 0
set scan_partners {scan_in scan_out scan_enable_in scan_enable_out}
dict for {name pin} $pins {
  if {[string match chain_in_* $name]} {
    set partner [regsub {^chain_in_} $name chain_out_]
  } elseif {[dict exists $scan_partners $name]} {
    set partner [dict get $scan_partners $name]
  } else {
    continue
  }
  if {![dict exists $pins $partner]} {
    error "south pin $name has no north partner $partner"
  }
  set south [lmap shape [lindex $pin 2] {lassign $shape layer x0 y0 x1 y1; list [$layer getName] $x0 $x1}]
  set north [lmap shape [lindex [dict get $pins $partner] 2] {lassign $shape layer x0 y0 x1 y1; list [$layer getName] $x0 $x1}]
  if {[lsort $south] ne [lsort $north] || [dict get $edge_of $name] ne "south" || [dict get $edge_of $partner] ne "north"} {
    error "$name ([dict get $edge_of $name] $south) and $partner ([dict get $edge_of $partner] $north) are not a south-north pair"
  }
  incr pairs
}
puts "views: [dict size $pins] pins, $pairs south-north pairs at identical x"

# ----------------------------------------------------------------------------
# Layers in use
# ----------------------------------------------------------------------------
# Signal layers get an obstruction over the whole die. Layers above them get
# the shapes that the layout puts there.
set top_signal_level 0
dict for {name pin} $pins {
  lassign $pin type direction shapes
  if {$type ni {POWER GROUND}} {
    foreach shape $shapes {
      set top_signal_level [expr {max($top_signal_level, [[lindex $shape 0] getRoutingLevel])}]
    }
  }
}

set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set in_window 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set via [expr {[$item getTechVia] ne "NULL" ? [$item getTechVia] : [$item getVia]}]
        lassign [$item getViaXY] x y
        set boxes [lmap box [$via getBoxes] {
          if {[[$box getTechLayer] getType] ne "ROUTING"} continue
          list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
        }]
      } else {
        set boxes [list [list [$item getTechLayer] {*}[box_of $item]]]
      }
      foreach box $boxes {
        set layer [lindex $box 0]
        set top_signal_level [expr {max($top_signal_level, [$layer getRoutingLevel])}]
        if {$layer in $window_layers && [overlaps [lrange $box 1 end] $keepout]} {
          incr in_window
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $keepout]} {
    incr in_window
  }
}

# Special wiring, by layer
set special {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lassign [$sbox getViaXY] x y
        set boxes [lmap box [$via getBoxes] {
          list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
        }]
      } else {
        set boxes [list [list [$sbox getTechLayer] {*}[box_of $sbox]]]
      }
      foreach box $boxes {
        set layer [lindex $box 0]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        if {$layer in $window_layers && [overlaps [lrange $box 1 end] $keepout]} {
          incr in_window
        }
        dict lappend special [$layer getName] [lrange $box 1 end]
      }
    }
  }
}
if {$in_window} {
  error "$in_window shapes of the layout lie in the keep-out on [lmap layer $window_layers {$layer getName}]"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# Rectangles covering a box less its holes, swept in slabs across y and
# joined where a slab continues the one below
proc uncovered {box holes} {
  lassign $box x0 y0 x1 y1
  set cuts [list $y0 $y1]
  set clipped {}
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set hole [list [expr {max($hx0, $x0)}] [expr {max($hy0, $y0)}] [expr {min($hx1, $x1)}] [expr {min($hy1, $y1)}]]
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 < $hx1 && $hy0 < $hy1} {
      lappend clipped $hole
      lappend cuts $hy0 $hy1
    }
  }
  set cuts [lsort -integer -unique $cuts]
  set rects {}
  set open {}
  foreach ya [lrange $cuts 0 end-1] yb [lrange $cuts 1 end] {
    set spans {}
    foreach hole $clipped {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 < $yb && $hy1 > $ya} {
        lappend spans [list $hx0 $hx1]
      }
    }
    set free {}
    set x $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend free [list $x $sx0]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < $x1} {
      lappend free [list $x $x1]
    }
    set next {}
    foreach span $free {
      lassign $span fx0 fx1
      if {[dict exists $open $span]} {
        set index [dict get $open $span]
        lset rects $index 3 $yb
      } else {
        set index [llength $rects]
        lappend rects [list $fx0 $ya $fx1 $yb]
      }
      dict set next $span $index
    }
    set open $next
  }
  return $rects
}

proc transpose {boxes} {
  return [lmap box $boxes {lassign $box a b c d; list $b $a $d $c}]
}

# Shapes of one column joined into one rectangle
proc joined {boxes} {
  set columns {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    dict lappend columns [list $x0 $x1] [list $y0 $y1]
  }
  set result {}
  dict for {span extents} $columns {
    lassign $span x0 x1
    set low  [tcl::mathfunc::min {*}[lmap extent $extents {lindex $extent 0}]]
    set high [tcl::mathfunc::max {*}[lmap extent $extents {lindex $extent 1}]]
    lappend result [list $x0 $low $x1 $high]
  }
  return $result
}

set obstructions {}
foreach layer $routing_layers {
  set name [$layer getName]
  set pin_boxes {}
  dict for {pin_name pin} $pins {
    foreach shape [lindex $pin 2] {
      if {[lindex $shape 0] eq $layer} {
        lappend pin_boxes [lrange $shape 1 end]
      }
    }
  }
  if {[$layer getRoutingLevel] <= $top_signal_level} {
    # Pins are cleared by the layer's spacing on every side
    set spacing [$layer getSpacing]
    set holes [lmap box $pin_boxes {
      lassign $box x0 y0 x1 y1
      list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]
    }]
    if {$layer in $window_layers} {
      lappend holes $keepout
    }
    # Sweep along the pins, so that each pin costs about one rectangle
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set rects [transpose [uncovered [lindex [transpose [list $die_box]] 0] [transpose $holes]]]
    } else {
      set rects [uncovered $die_box $holes]
    }
  } else {
    # Via pads of the supply stacks stand in columns under the straps, and
    # each column is covered whole. Pins are cut out, so that no obstruction
    # overlaps a pin.
    set rects {}
    set used [joined [expr {[dict exists $special $name] ? [dict get $special $name] : {}}]]
    foreach box $used {
      set covered 0
      foreach other $used {
        if {$other ne $box && [contains $other $box]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend rects {*}[uncovered $box [lmap pin_box $pin_boxes {
          if {![overlaps $pin_box $box]} continue
          set pin_box
        }]]
      }
    }
  }
  if {[llength $rects]} {
    dict set obstructions $name [lsort -integer -index 1 [lsort -integer -index 0 $rects]]
  }
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
set site [[lindex [$block getRows] 0] getSite]
set target $::env(VIEWS_OUT)/aniso_accumulator.lef
set file [open $target w]
puts $file "# aniso_accumulator.lef: abstract of aniso_accumulator"
puts $file "# Generated by flow/scripts/views/write_lef.tcl from [file tail $database]; do not edit."
puts $file "VERSION 5.8 ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "UNITS"
puts $file "  DATABASE MICRONS $dbu ;"
puts $file "END UNITS"
puts $file ""
puts $file "MACRO aniso_accumulator"
puts $file "  CLASS BLOCK ;"
puts $file "  ORIGIN 0 0 ;"
puts $file "  FOREIGN aniso_accumulator 0 0 ;"
puts $file "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $file "  SYMMETRY X Y ;"
puts $file "  SITE [$site getName] ;"

proc rect_line {box} {
  lassign $box x0 y0 x1 y1
  set dx [$::die xMin]
  set dy [$::die yMin]
  return "RECT [um [expr {$x0 - $dx}]] [um [expr {$y0 - $dy}]] [um [expr {$x1 - $dx}]] [um [expr {$y1 - $dy}]] ;"
}

foreach name [lsort -dictionary [dict keys $pins]] {
  lassign [dict get $pins $name] type direction shapes
  puts $file "  PIN $name"
  puts $file "    DIRECTION $direction ;"
  puts $file "    USE $type ;"
  puts $file "    PORT"
  set by_layer {}
  foreach shape $shapes {
    dict lappend by_layer [[lindex $shape 0] getName] [lrange $shape 1 end]
  }
  foreach layer [lsort -dictionary [dict keys $by_layer]] {
    puts $file "      LAYER $layer ;"
    foreach box [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_layer $layer]]] {
      puts $file "        [rect_line $box]"
    }
  }
  puts $file "    END"
  puts $file "  END $name"
}

puts $file "  OBS"
foreach layer $routing_layers {
  set name [$layer getName]
  if {![dict exists $obstructions $name]} {
    continue
  }
  puts $file "    LAYER $name ;"
  foreach box [dict get $obstructions $name] {
    puts $file "      [rect_line $box]"
  }
}
puts $file "  END"
puts $file "END aniso_accumulator"
puts $file ""
puts $file "END LIBRARY"
close $file

set counts [lmap layer $routing_layers {
  set name [$layer getName]
  list $name [expr {[dict exists $obstructions $name] ? [llength [dict get $obstructions $name]] : 0}]
}]
puts "views: [file tail $target], signal layers up to level $top_signal_level, obstruction rectangles [join $counts {, }]"
