# ============================================================================
# check_lef.tcl: LEF abstract against the final database
# ============================================================================
# Usage: CHECK_DB=<odb> CHECK_LEF=<lef> openroad -exit scripts/check_lef.tcl

proc fail_now {message} {
  puts "FAIL: $message"
  puts "0 passed, 1 failed"
  exit 1
}

foreach name {CHECK_DB CHECK_LEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail_now "no file in $name"
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

if {[catch {read_lef $::env(CHECK_LEF)} message]} {
  fail_now "the LEF does not read: $message"
}
set master [[ord::get_db] findMaster aniso_accumulator]
if {$master eq "NULL"} {
  fail_now "the LEF has no macro aniso_accumulator"
}

set passed 0
set failed 0
proc result {name problems} {
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
      puts "FAIL: $name: $problem"
    }
    if {[llength $problems] > 20} {
      puts "FAIL: $name: ... and [expr {[llength $problems] - 20}] more"
    }
    incr ::failed
  } else {
    puts "PASS: $name"
    incr ::passed
  }
}

proc box_of {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Layout coordinates relative to the die origin, as in the LEF
proc local {box} {
  lassign $box x0 y0 x1 y1
  set dx [$::die xMin]
  set dy [$::die yMin]
  return [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 - $dx}] [expr {$y1 - $dy}]]
}
set die_box [local [box_of $die]]

# ============================================================================
# Outline
# ============================================================================
set problems {}
if {[$master getType] ne "BLOCK"} {
  lappend problems "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend problems "size [um [$master getWidth]] x [um [$master getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"
}
set row_site [[[lindex [$block getRows] 0] getSite] getName]
if {[$master getSite] eq "NULL" || [[$master getSite] getName] ne $row_site} {
  lappend problems "site is not $row_site"
}
result "outline [um [$die dx]] x [um [$die dy]] um, site $row_site" $problems

# ============================================================================
# Pins
# ============================================================================
proc shapes_of_mterm {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[box_of $box]]
    }
  }
  return [lsort $shapes]
}

set lef_pins {}
foreach mterm [$master getMTerms] {
  dict set lef_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [shapes_of_mterm $mterm]]
}
set layout_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[local [box_of $box]]]
    }
  }
  dict set layout_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
}

set problems {}
foreach name [lsort -dictionary [dict keys $layout_pins]] {
  if {![dict exists $lef_pins $name]} {
    lappend problems "$name is missing"
  }
}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
  if {![dict exists $layout_pins $name]} {
    lappend problems "$name is no port of the layout"
  }
}
result "pin names, [dict size $layout_pins] ports" $problems

set problems {}
dict for {name pin} $layout_pins {
  if {![dict exists $lef_pins $name]} {
    continue
  }
  lassign $pin type direction shapes
  lassign [dict get $lef_pins $name] lef_type lef_direction lef_shapes
  if {$type ne $lef_type || $direction ne $lef_direction} {
    lappend problems "$name is $lef_type $lef_direction, the layout has $type $direction"
  }
  if {$shapes ne $lef_shapes} {
    lappend problems "$name has [lmap shape $lef_shapes {list [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] {um $value}]}],\
      the layout [lmap shape $shapes {list [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] {um $value}]}]"
  }
}
result "pin use, direction, layers and positions" $problems

# Signal pins on the die edge, and each south pin under its north partner
set problems {}
set edge_of {}
lassign $die_box die_x0 die_y0 die_x1 die_y1
dict for {name pin} $lef_pins {
  lassign $pin type direction shapes
  if {$type in {POWER GROUND}} {
    continue
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set edge [expr {$x0 == $die_x0 ? "west" : $x1 == $die_x1 ? "east" : $y0 == $die_y0 ? "south" : $y1 == $die_y1 ? "north" : ""}]
    if {$edge eq ""} {
      lappend problems "$name is not on the die edge"
    }
    dict set edge_of $name $edge
  }
}
set pairs 0
dict for {name pin} $lef_pins {
  if {[string match chain_in_* $name]} {
    set partner [regsub {^chain_in_} $name chain_out_]
  } elseif {$name in {scan_in scan_enable_in}} {
    set partner [regsub {_in$} $name _out]
  } else {
    continue
  }
  if {![dict exists $lef_pins $partner]} {
    lappend problems "$name has no partner $partner"
    continue
  }
  set south [lmap shape [lindex $pin 2] {lassign $shape layer x0 y0 x1 y1; list $layer [um $x0] [um $x1]}]
  set north [lmap shape [lindex [dict get $lef_pins $partner] 2] {lassign $shape layer x0 y0 x1 y1; list $layer [um $x0] [um $x1]}]
  if {$south ne $north} {
    lappend problems "$name ($south) and $partner ($north) differ in x or layer"
  } elseif {[dict get $edge_of $name] ne "south" || [dict get $edge_of $partner] ne "north"} {
    lappend problems "$name is on the [dict get $edge_of $name] edge and $partner on the [dict get $edge_of $partner] edge"
  } else {
    incr pairs
  }
}
if {$pairs == 0} {
  lappend problems "no chain or scan pin pairs"
}
result "signal pins on the die edge, $pairs south-north pairs at identical x and layer" $problems

# ============================================================================
# Obstructions
# ============================================================================
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [box_of $box]
}
set pins_on {}
dict for {name pin} $lef_pins {
  foreach shape [lindex $pin 2] {
    dict lappend pins_on [lindex $shape 0] [list $name {*}[lrange $shape 1 end]]
  }
}

# ----------------------------------------------------------------------------
# Keep-out window
# ----------------------------------------------------------------------------
# The hard placement blockage, open on each layer that the floorplan
# obstructs over exactly its box
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepout [local [box_of [$blockage getBBox]]]
  }
}
set problems {}
set window_layers {}
if {[llength $keepout] != 1} {
  lappend problems "[llength $keepout] hard placement blockages in the layout, expected one"
} else {
  set keepout [lindex $keepout 0]
  foreach obstruction [$block getObstructions] {
    if {[local [box_of [$obstruction getBBox]]] eq $keepout} {
      lappend window_layers [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  set window_layers [lsort -unique $window_layers]
  if {![llength $window_layers]} {
    lappend problems "no routing obstruction of the layout covers the keep-out"
  }
  foreach layer $window_layers {
    foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
      if {[overlaps $box $keepout]} {
        lappend problems "obstruction on $layer over the keep-out: [lmap value $box {um $value}]"
      }
    }
    foreach pin [expr {[dict exists $pins_on $layer] ? [dict get $pins_on $layer] : {}}] {
      if {[overlaps [lrange $pin 1 end] $keepout]} {
        lappend problems "pin [lindex $pin 0] on $layer in the keep-out"
      }
    }
  }
}
set keepout_text [expr {[llength $keepout] == 4 ? [join [lmap value $keepout {um $value}]] : "?"}]
result "keep-out $keepout_text um open on [join $window_layers {, }]" $problems

# ----------------------------------------------------------------------------
# Open area of each layer
# ----------------------------------------------------------------------------
# Die less the obstructions, swept in slabs across y
proc open_area {die_box boxes} {
  lassign $die_box x0 y0 x1 y1
  set cuts [list $y0 $y1]
  foreach box $boxes {
    lappend cuts [lindex $box 1] [lindex $box 3]
  }
  set cuts [lsort -integer -unique [lmap cut $cuts {expr {min(max($cut, $y0), $y1)}}]]
  set result {}
  foreach ya [lrange $cuts 0 end-1] yb [lrange $cuts 1 end] {
    set spans [lsort -integer -index 0 [lmap box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {!($by0 < $yb && $by1 > $ya)} continue
      list $bx0 $bx1
    }]]
    set x $x0
    foreach span $spans {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend result [list $x $ya $sx0 $yb]
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < $x1} {
      lappend result [list $x $ya $x1 $yb]
    }
  }
  return $result
}

# Open rectangles by layer, in buckets of 2 um
set bucket [expr {2 * $dbu}]
array set open_in {}
set open_count {}
foreach layer $routing_layers {
  set open [open_area $die_box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]]
  dict set open_count $layer [llength $open]
  foreach box $open {
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $bucket}]} {$i <= ($x1 - 1) / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= ($y1 - 1) / $bucket} {incr j} {
        lappend open_in($layer,$i,$j) $box
      }
    }
  }
}

# Pins of each net by layer, widened by the layer's pitch: a net may reach
# its own pin through the cleared ring around it
set reach {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![dict exists $lef_pins [$bterm getName]]} {
    continue
  }
  foreach shape [lindex [dict get $lef_pins [$bterm getName]] 2] {
    lassign $shape layer x0 y0 x1 y1
    set pitch [[$tech findLayer $layer] getPitch]
    dict lappend reach [list [$net getName] $layer] \
      [list [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
  }
}

set uncovered {}
set shapes_checked 0
proc check_shape {layer box owner} {
  incr ::shapes_checked
  lassign [local $box] x0 y0 x1 y1
  set seen {}
  for {set i [expr {$x0 / $::bucket}]} {$i <= ($x1 - 1) / $::bucket} {incr i} {
    for {set j [expr {$y0 / $::bucket}]} {$j <= ($y1 - 1) / $::bucket} {incr j} {
      if {![info exists ::open_in($layer,$i,$j)]} {
        continue
      }
      foreach open $::open_in($layer,$i,$j) {
        if {$open in $seen || ![overlaps $open [list $x0 $y0 $x1 $y1]]} {
          continue
        }
        lappend seen $open
        lassign $open ox0 oy0 ox1 oy1
        set part [list [expr {max($x0, $ox0)}] [expr {max($y0, $oy0)}] [expr {min($x1, $ox1)}] [expr {min($y1, $oy1)}]]
        set allowed 0
        if {$owner ne "" && [dict exists $::reach [list $owner $layer]]} {
          foreach pin [dict get $::reach [list $owner $layer]] {
            lassign $pin px0 py0 px1 py1
            lassign $part qx0 qy0 qx1 qy1
            if {$px0 <= $qx0 && $py0 <= $qy0 && $qx1 <= $px1 && $qy1 <= $py1} {
              set allowed 1
              break
            }
          }
        }
        if {!$allowed} {
          lappend ::uncovered "[expr {$owner eq "" ? "cell" : "net $owner"}] on $layer at [lmap value $part {um $value}]"
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Every shape of the layout under an obstruction or its own pin
# ----------------------------------------------------------------------------
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item isVia]} {
          set via [expr {[$item getTechVia] ne "NULL" ? [$item getTechVia] : [$item getVia]}]
          lassign [$item getViaXY] x y
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "ROUTING"} {
              check_shape [[$box getTechLayer] getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] $name
            }
          }
        } else {
          check_shape [[$item getTechLayer] getName] [box_of $item] $name
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        lassign [$sbox getViaXY] x y
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            check_shape [[$box getTechLayer] getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] $name
          }
        }
      } else {
        check_shape [[$sbox getTechLayer] getName] [box_of $sbox] $name
      }
    }
  }
}

# Cells and macros on each routing layer of their own layout
array set master_layers {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  set cell_name [$cell getName]
  if {![info exists master_layers($cell_name)]} {
    set layers {}
    foreach mterm [$cell getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [$box getTechLayer]
        }
      }
    }
    foreach box [$cell getObstructions] {
      lappend layers [$box getTechLayer]
    }
    set master_layers($cell_name) [lsort -unique [lmap layer $layers {
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      $layer getName
    }]]
  }
  foreach layer $master_layers($cell_name) {
    check_shape $layer [box_of [$inst getBBox]] ""
  }
}

foreach fill [$block getFills] {
  set rect [odb::Rect]
  $fill getRect $rect
  check_shape [[$fill getTechLayer] getName] [box_of $rect] ""
}

set counts [lmap layer $routing_layers {
  list $layer [expr {[dict exists $obstructions $layer] ? [llength [dict get $obstructions $layer]] : 0}]
}]
puts "obstruction rectangles: [join $counts {, }]"
result "$shapes_checked layout shapes under obstructions or their own pins" $uncovered

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
