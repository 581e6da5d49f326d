# ============================================================================
# eco_edit.tcl: functional ECO cones placed on release 1.0's database
# ============================================================================

source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/rvt.tcl

open_stage $::env(ECO_START_DB)
read_rvt_lef
read_rvt_liberty
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db    [ord::get_db]

source $::env(ECO_PATCH)
puts "eco_edit: [llength $eco_cells] cells to add, [llength $eco_rewired] register pins to rewire"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Fillers go first and come back in the fill stage. Every start cell keeps
# its status, which is restored after the new cells are legalized.
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# ----------------------------------------------------------------------------
# Net references of the patch
# ----------------------------------------------------------------------------
# An input port is taken behind its port buffer, so that no port gains a
# load. A register output is the net on its pin.
set new_nets {}
set touched_nets {}

# The database keeps the netlist's escaped brackets in names
proc db_name {name} {
  return [string map {"[" "\\[" "]" "\\]"} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [db_name $name]]
  }
  return $net
}

proc eco_net {reference} {
  global block new_nets touched_nets
  lassign $reference kind name pin
  switch $kind {
    new {
      set net_name eco1_$name
      if {![dict exists $new_nets $net_name]} {
        dict set new_nets $net_name [odb::dbNet_create $block $net_name]
      }
      return [dict get $new_nets $net_name]
    }
    net {
      set net [find_net $name]
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "eco_edit: register $name is not in the start database"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set net [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    default {
      error "eco_edit: unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "eco_edit: no net for $reference"
  }
  dict set touched_nets [$net getName] $net
  return $net
}

# ----------------------------------------------------------------------------
# Isolation of critical nets
# ----------------------------------------------------------------------------
# A new cone must not load a net on a near-critical path of release 1.0,
# such as the probe port's head slot, with its wire. Each such net feeds the
# cone through one buffer beside its driver instead, and the buffer's input
# is the only load that the net gains. Slack is read with the release's
# extraction.
read_spef -corner ss $::env(ECO_START_SPEF)
read_spef -corner ff $::env(ECO_START_SPEF)
set isolation_margin 40.0
set isolated {}

proc driver_slack {net} {
  if {[$net getSigType] ne "SIGNAL"} {
    return 1e6
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        error "eco_edit: no timing pin for the driver of [$net getName]"
      }
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} {
        return 1e6
      }
      return $slack
    }
  }
  return 1e6
}

# Clock pins of new registers join the tree later and are not leaves here
set leaves {}
foreach entry $eco_cells {
  foreach {pin reference} [lindex $entry 3] {
    if {[lindex $entry 2] eq "register" && $pin eq "CLK"} {
      continue
    }
    if {[lindex $reference 0] in {net pin port}} {
      dict set leaves $reference 1
    }
  }
}
set isolated_nets {}
foreach reference [dict keys $leaves] {
  set net [eco_net $reference]
  if {![dict exists $isolated_nets [$net getName]] && [driver_slack $net] < $isolation_margin} {
    dict set isolated_nets [$net getName] $net
  }
}
puts "eco_edit: [dict size $leaves] existing nets feed the cones, [dict size $isolated_nets] within\
  $isolation_margin ps of setup are isolated"

set isolation_master [$db findMaster BUFx2_ASAP7_75t_SL]
set isolation_insts {}
set index 0
dict for {name net} $isolated_nets {
  set buffer [odb::dbInst_create $block $isolation_master eco1_isolation_$index]
  set output [odb::dbNet_create $block eco1_isolation_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  dict set isolated $name $output
  dict set isolation_insts [$buffer getName] $buffer
  dict set new_nets [$output getName] $output
  incr index
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# Logic cells get the prefix eco1_. Registers keep their RTL names, so that
# the netlist still matches the RTL register by register. Clock pins are
# joined to the tree once the cells are placed.
set new_insts {}
set new_registers {}
foreach entry $eco_cells {
  lassign $entry name master_name kind pins
  # A register becomes the scan flop of its drive and threshold, as in the
  # scan_swap stage, and joins the chain below
  if {$kind eq "register"} {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
      error "eco_edit: register $name is a $master_name, which has no scan twin"
    }
    set master_name SDFHx${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$kind eq "register"} {
    set inst_name [db_name $name]
  } else {
    set inst_name eco1_[string trim $name _]
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    error "eco_edit: $inst_name exists already"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict set new_insts $inst_name $inst
  foreach {pin reference} $pins {
    if {$kind eq "register" && $pin eq "CLK"} {
      dict set new_registers $inst_name $inst
      continue
    }
    set net [eco_net $reference]
    if {[dict exists $isolated [$net getName]]} {
      set net [dict get $isolated [$net getName]]
    }
    [$inst findITerm $pin] connect $net
  }
}
dict for {name inst} $isolation_insts {
  dict set new_insts $name $inst
}

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------
set old_nets {}
foreach entry $eco_rewired {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  dict set old_nets [$old_net getName] $old_net
  dict set touched_nets [$old_net getName] $old_net
  $iterm disconnect
  $iterm connect [eco_net $reference]
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# Only the old cones of the rewired pins are swept: a cell goes when none of
# its outputs has a load or a port left, and its input nets are tried next.
set removed 0
set work [dict keys $old_nets]
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [dict exists $new_insts [$inst getName]]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other ne "NULL" && [$other getName] ne [$net getName]} {
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
        set live 1
      }
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
      dict set touched_nets [$input getName] $input
      lappend work [$input getName]
    }
  }
  puts "eco_edit: removed [$inst getName] ([$master getName])"
  dict unset touched_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "eco_edit: $removed dead cells removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells on its nets, where an
# existing net counts only its driver, and cells that see only new cells
# follow their neighbours over a few passes. Every start cell is locked
# while the new ones are legalized.
proc pin_neighbours {inst} {
  global new_nets
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set new [dict exists $new_nets [$net getName]]
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} {
        continue
      }
      if {$new || [$other isOutputSignal] || [dict exists $::new_insts [$neighbour getName]]} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

for {set pass 0} {$pass < 8} {incr pass} {
  dict for {name inst} $new_insts {
    if {[dict exists $isolation_insts $name]} {
      continue
    }
    set points [pin_neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}
dict for {name inst} $new_insts {
  if {![$inst isPlaced]} {
    error "eco_edit: $name has no placed neighbour"
  }
}

foreach inst [$block getInsts] {
  if {![dict exists $new_insts [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# A new register joins the leaf net of the nearest register of the register
# file, whose branch of the tree is ungated.
set leaf_registers {}
foreach inst [$block getInsts] {
  if {[string match u_register_file.* [$inst getName]] && [[$inst getMaster] isSequential]
      && ![dict exists $new_registers [$inst getName]]} {
    lappend leaf_registers $inst
  }
}
dict for {name inst} $new_registers {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  foreach other $leaf_registers {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  dict set touched_nets [$clock_net getName] $clock_net
  puts "eco_edit: $name clocked from [$clock_net getName] beside [$best getName]"
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
# The new registers are scan flops on the clk tree, so they join the clk
# segment of release 1.0's chain (scan_in, clk flops, lockup latch, reg_clk
# flops, lockup latch, scan_out). They go in as one run after the clk chain
# flop nearest to their centre, in nearest-neighbour order from it, and take
# the scan enable net of the flop that followed it. The chain ports, the
# lockup latches and every other link stay as they were.
set file [open $::env(ECO_START_CHAIN)]
set chain [split [string trim [read $file]] "\n"]
close $file
set lockup_index [lsearch -exact $chain scan_lockup_clk]
if {[lindex $chain 0] ne "scan_in" || [lindex $chain end] ne "scan_out" || $lockup_index < 3} {
  error "eco_edit: $::env(ECO_START_CHAIN) is no chain record of release 1.0"
}
set centre_x 0
set centre_y 0
dict for {name inst} $new_registers {
  lassign [$inst getLocation] x y
  incr centre_x $x
  incr centre_y $y
}
set centre_x [expr {$centre_x / [dict size $new_registers]}]
set centre_y [expr {$centre_y / [dict size $new_registers]}]
set best_index -1
set best_distance 1e12
for {set index 1} {$index < $lockup_index - 1} {incr index} {
  set inst [$block findInst [lindex $chain $index]]
  if {$inst eq "NULL"} {
    error "eco_edit: chain element [lindex $chain $index] is not in the start database"
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$distance < $best_distance} {
    set best_index $index
    set best_distance $distance
  }
}
set after  [$block findInst [lindex $chain $best_index]]
set before [$block findInst [lindex $chain [expr {$best_index + 1}]]]

set order {}
set left [dict keys $new_registers]
lassign [$after getLocation] x y
while {[llength $left] > 0} {
  set best ""
  set best_distance 1e12
  foreach name $left {
    lassign [[dict get $new_registers $name] getLocation] other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  lappend order $best
  set left [lsearch -all -inline -not -exact $left $best]
  lassign [[dict get $new_registers $best] getLocation] x y
}

# The net into the next flop's SI may pass shift-mode hold buffers from the
# chain flop before; the run of new flops takes it over as it is
set scan_net [[$before findITerm SI] getNet]
set enable_net [[$before findITerm SE] getNet]
if {$scan_net eq "NULL" || $enable_net eq "NULL"} {
  error "eco_edit: [$before getName] has no scan input or enable net"
}
dict set touched_nets [$scan_net getName] $scan_net
dict set touched_nets [$enable_net getName] $enable_net
[$before findITerm SI] disconnect
foreach name $order {
  set inst [dict get $new_registers $name]
  [$inst findITerm SI] connect $scan_net
  [$inst findITerm SE] connect $enable_net
  set scan_net [[$inst findITerm QN] getNet]
}
[$before findITerm SI] connect $scan_net

set file [open [stage_report scan_chain.txt] w]
puts $file [join [concat [lrange $chain 0 $best_index] $order [lrange $chain [expr {$best_index + 1}] end]] "\n"]
close $file
puts "eco_edit: [llength $order] scan flops stitched after [$after getName], before [$before getName],\
  enable [$enable_net getName]; chain of [expr {[llength $chain] - 4 + [llength $order]}] flops"

global_connect

# ----------------------------------------------------------------------------
# Wires over the new cells
# ----------------------------------------------------------------------------
# The new cells stand where fillers stood, and release 1.0's wires may cross
# them on a layer that a new cell uses inside, such as M2 in a flip-flop.
# Each net with a wire shape over a new cell on such a layer is routed again.
set inner_layers {M1 V1 M2}
set master_layers {}
dict for {name inst} $new_insts {
  set master [$inst getMaster]
  if {[dict exists $master_layers [$master getName]]} {
    continue
  }
  set layers {}
  foreach box [$master getObstructions] {
    dict set layers [[$box getTechLayer] getName] 1
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  dict set master_layers [$master getName] [lmap layer $inner_layers {
    expr {[dict exists $layers $layer] ? $layer : [continue]}
  }]
}

# New cells by 5 um bins, so that each wire shape is tested only against the
# cells of its own bins
set bin 5000
set cell_bins {}
dict for {name inst} $new_insts {
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [dict get $master_layers [[$inst getMaster] getName]]]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend cell_bins $bx,$by $cell
    }
  }
}

set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched_nets [$net getName]]} {
    continue
  }
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set point [odb::new_dbWirePathShape]
  set found 0
  $paths begin $wire
  while {!$found && [$paths getNextPath $path]} {
    while {!$found && [$paths getNextShape $point]} {
      set shape [odb::dbWirePathShape_shape_get $point]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      set cells {}
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          if {[dict exists $cell_bins $bx,$by]} {
            lappend cells {*}[dict get $cell_bins $bx,$by]
          }
        }
      }
      foreach cell $cells {
        lassign $cell cx0 cy0 cx1 cy1 cell_layers
        if {$x1 <= $cx0 || $x0 >= $cx1 || $y1 <= $cy0 || $y0 >= $cy1} {
          continue
        }
        foreach layer $layers {
          if {$layer in $cell_layers} {
            set found 1
          }
        }
      }
    }
  }
  odb::delete_dbWirePathShape $point
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  if {$found} {
    dict set touched_nets [$net getName] $net
    incr crossing
  }
}
puts "eco_edit: $crossing nets with wires over new cells on [join $inner_layers {, }]"

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
# The nets whose pins changed lose their wiring here, and eco_window.tcl
# routes them with the nets around the new cells.
dict for {name net} $new_nets {
  dict set touched_nets $name $net
}
set file [open [stage_report eco_touched_nets.txt] w]
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file $name
}
close $file
puts "eco_edit: [dict size $touched_nets] nets with changed pins"

set file [open [stage_report eco_new_cells.txt] w]
foreach name [dict keys $new_insts] {
  puts $file $name
}
close $file

write_db [stage_db 5_1_eco_edit]
