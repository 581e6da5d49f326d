# ============================================================================
# eco_wires.tcl: routes only the ECO's nets, every other wire held
# ============================================================================

# Every net that the ECO did not touch is made special, with its wires as
# special wires, so that global and detailed routing see it only as an
# obstacle and leave it exactly as it was. This scratch session reads the
# DEF, because holding wires in a session read from the database is reported
# to stop the router. The libraries and constraints are read so that global
# routing knows the clock nets and keeps them on M5 to M7.
source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/rvt.tcl
read_rvt_liberty
set lef_dir $platform_dir/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_32x46.lef} {
  read_lef $lef_dir/$lef
}
read_def $build_dir/eco_edit.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Nets to route: those whose pins changed, and held nets that an earlier
# round found in a short with them, which lose their wiring here
set touched {}
set released 0
foreach list {eco_touched_nets.txt eco_released_nets.txt} {
  if {![file exists $build_dir/reports/$list]} {
    continue
  }
  set file [open $build_dir/reports/$list]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq "" || [dict exists $touched $name]} {
      continue
    }
    dict set touched $name 1
    if {$list eq "eco_released_nets.txt"} {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr released
    }
  }
  close $file
}
puts "eco_wires: $released held nets released by earlier rounds"

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set point [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $point]} {
      set shape [odb::dbWirePathShape_shape_get $point]
      if {[$shape isVia]} {
        set location [odb::dbWirePathShape_point_get $point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$location x] [$location y] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  odb::delete_dbWirePathShape $point
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco_wires: $held nets held with $boxes shapes, [dict size $touched] nets to route"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.25
global_route -congestion_iterations 100 -verbose

set_thread_count 8
detailed_route \
  -output_drc $build_dir/reports/eco_detail_route.drc.rpt \
  -droute_end_iter 10 \
  -verbose 1

# Held signal and clock nets in a marker are listed for the next round
set markers 0
set blocking {}
if {[file exists $build_dir/reports/eco_detail_route.drc.rpt]} {
  set file [open $build_dir/reports/eco_detail_route.drc.rpt]
  set report [read $file]
  close $file
  set markers [regexp -all -line {^violation type} $report]
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched $name]} {
      dict set blocking $name 1
    }
  }
}
set file [open $build_dir/reports/eco_blocking_nets.txt w]
foreach name [dict keys $blocking] {
  puts $file $name
}
close $file
puts "eco_wires: $markers DRC markers, [dict size $blocking] held nets in them"

write_def $build_dir/eco_wires.def
