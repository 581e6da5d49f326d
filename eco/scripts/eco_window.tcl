# ============================================================================
# eco_window.tcl: windowed reroute around the ECO cells
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/rvt.tcl

open_stage 5_1_eco_edit
read_rvt_lef
read_rvt_liberty
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
# The bounding box of the new cells, grown by about six gcells. Every signal
# net with a pin or a wire inside it is routed again with the nets whose pins
# changed, so that the router keeps all of its rules among them. Clock nets
# keep their wiring.
set margin 3000
set file [open [stage_report eco_new_cells.txt]]
set new_cells [split [string trim [read $file]] "\n"]
close $file
set window_x0 1e12
set window_y0 1e12
set window_x1 -1e12
set window_y1 -1e12
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  set window_x0 [expr {min($window_x0, [$box xMin] - $margin)}]
  set window_y0 [expr {min($window_y0, [$box yMin] - $margin)}]
  set window_x1 [expr {max($window_x1, [$box xMax] + $margin)}]
  set window_y1 [expr {max($window_y1, [$box yMax] + $margin)}]
}

proc in_window {x0 y0 x1 y1} {
  expr {$x1 >= $::window_x0 && $x0 <= $::window_x1 && $y1 >= $::window_y0 && $y0 <= $::window_y1}
}

proc wire_in_window {wire} {
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set point [odb::new_dbWirePathShape]
  set found 0
  $paths begin $wire
  while {!$found && [$paths getNextPath $path]} {
    while {!$found && [$paths getNextShape $point]} {
      set shape [odb::dbWirePathShape_shape_get $point]
      set found [in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWirePathShape $point
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $found
}

set file [open [stage_report eco_touched_nets.txt]]
set routed {}
foreach name [split [string trim [read $file]] "\n"] {
  dict set routed $name 1
}
close $file
set touched [dict size $routed]

set window 0
set clocks 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set inside 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      set inside 1
      break
    }
  }
  if {!$inside && ![wire_in_window $wire]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr clocks
    continue
  }
  odb::dbWire_destroy $wire
  dict set routed [$net getName] 1
  incr window
}
puts "eco_window: window [expr {$window_x0 / 1000.0}] [expr {$window_y0 / 1000.0}]\
  [expr {$window_x1 / 1000.0}] [expr {$window_y1 / 1000.0}] um"
puts "eco_window: $touched nets with changed pins, $window signal nets of the window, $clocks clock nets kept"

# ----------------------------------------------------------------------------
# Routing passes
# ----------------------------------------------------------------------------
# The database still holds release 1.0's guides, and the router rips up and
# reroutes every net that has guides. They are cleared before each pass, and
# global routing gives guides only to the nets without wires. A marker that
# the first pass leaves on a net that kept its wiring, such as a clock net
# beside a new flop, releases that net into a second pass together with the
# routed nets of those markers, while every other wire stays.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25
set_thread_count 14

proc route_pass {pass} {
  global block routed
  foreach net [$block getNets] {
    $net clearGuides
  }
  global_route -congestion_iterations 100 -verbose
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      if {![dict exists $routed [$net getName]]} {
        error "eco_window: global routing gave guides to [$net getName], which keeps its wiring"
      }
      incr guided
    }
  }
  puts "eco_window: pass $pass, $guided nets with guides"

  # The markers that the router cannot clear settle within six iterations,
  # and its later stubborn-tile iterations took over 30 GB without a change
  set report [stage_report eco_detail_route_$pass.drc.rpt]
  file delete $report
  detailed_route -output_drc $report -droute_end_iter 6 -verbose 1
  set markers {}
  if {[file exists $report]} {
    set file [open $report]
    set markers [regexp -all -inline -line {^\s*srcs:.*$} [read $file]]
    close $file
  }
  return $markers
}

set markers [route_pass 1]
puts "eco_window: pass 1, [llength $markers] markers"

set released {}
foreach marker $markers {
  foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {"[" "\\[" "]" "\\]"} $name]]
    }
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set released [$net getName] $net
    }
  }
}
set kept [llength [lmap name [dict keys $released] {expr {[dict exists $routed $name] ? [continue] : $name}}]]
puts "eco_window: [dict size $released] nets in the markers, $kept of them with kept wiring:\
  [dict keys $released]"

if {[llength $markers] > 0 && [dict size $released] > 0} {
  dict for {name net} $released {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name 1
  }
  set markers [route_pass 2]
  puts "eco_window: pass 2, [llength $markers] markers"
}

set file [open [stage_report eco_routed_nets.txt] w]
puts $file [join [dict keys $routed] "\n"]
close $file
puts "eco_window: [dict size $routed] nets routed, [llength $markers] DRC markers"

write_db [stage_db 5_2_eco_window]
