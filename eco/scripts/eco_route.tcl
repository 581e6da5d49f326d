# ============================================================================
# eco_route.tcl: functional ECO cones placed and routed on release 1.0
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
puts "eco_route: [llength $eco_cells] cells to add, [llength $eco_rewired] register pins to rewire"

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

global_route -start_incremental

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
        error "eco_route: register $name is not in the start database"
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
      error "eco_route: unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "eco_route: no net for $reference"
  }
  dict set touched_nets [$net getName] $net
  return $net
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
  set master [$db findMaster $master_name]
  if {$kind eq "register"} {
    set inst_name [db_name $name]
  } else {
    set inst_name eco1_[string trim $name _]
  }
  if {[$block findInst $inst_name] ne "NULL"} {
    error "eco_route: $inst_name exists already"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict set new_insts $inst_name $inst
  foreach {pin reference} $pins {
    if {$kind eq "register" && $pin eq "CLK"} {
      dict set new_registers $inst_name $inst
      continue
    }
    [$inst findITerm $pin] connect [eco_net $reference]
  }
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
  puts "eco_route: removed [$inst getName] ([$master getName])"
  dict unset touched_nets [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "eco_route: $removed dead cells removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed cells on its nets, and cells
# that see only new cells follow their neighbours over a few passes. Every
# start cell is locked while the new ones are legalized.
proc pin_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}

for {set pass 0} {$pass < 8} {incr pass} {
  dict for {name inst} $new_insts {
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
    error "eco_route: $name has no placed neighbour"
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
  puts "eco_route: $name clocked from [$clock_net getName] beside [$best getName]"
}
global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Only the nets whose pins changed lose their wiring
dict for {name net} $new_nets {
  dict set touched_nets $name $net
}
set rerouted 0
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco_route: $rerouted nets with changed pins"
global_route -end_incremental \
  -congestion_report_file [stage_report eco_global_route.congestion.rpt]

set_thread_count 8
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route \
  -output_drc [stage_report eco_detail_route.drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1

set markers 0
if {[file exists [stage_report eco_detail_route.drc.rpt]]} {
  set file [open [stage_report eco_detail_route.drc.rpt]]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "eco_route: $markers DRC markers"

write_db [stage_db 5_2_detail_route]
