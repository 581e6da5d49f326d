# ============================================================================
# eco_assemble.tcl: routed ECO database from the spliced DEF
# ============================================================================

set build_dir $::env(FLOW_BUILD)
set lef_dir   $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_32x46.lef} {
  read_lef $lef_dir/$lef
}
read_def $build_dir/eco_routed.def

# A DEF carries no global connection rules, so the supply pins are tied again
# by the power grid stage's rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Check of the routed nets among the held ones
# ----------------------------------------------------------------------------
# The router sees the held wires as special wiring, against which it does
# not apply every spacing rule, so the assembled layout is checked again by
# the router's checker over the region of the ECO. A marker counts when it involves a routed net or a new
# cell, and its held nets are released in the next round. Markers between
# held nets alone are release 1.0's layout, which its sign-off found clean,
# or lie at the edge of the region.
set block [ord::get_db_block]
set routed {}
set file [open $build_dir/reports/eco_routed_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set routed $name 1
}
close $file
set new_cells {}
set file [open $build_dir/reports/eco_new_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set new_cells $name 1
}
close $file

set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name [dict keys $new_cells] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin 2000
set region [list [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] \
                 [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]]
set_routing_layers -signal M2-M7 -clock M5-M7
drt::check_drc -box $region -output_file $build_dir/reports/eco_check.drc.rpt
set region [lmap value $region {expr {$value / 1000.0}}]

set file [open $build_dir/reports/eco_check.drc.rpt]
set report [read $file]
close $file
set markers 0
set ignored 0
set blocking {}
foreach marker [lrange [split $report "\n"] 0 end] {
  if {![regexp {srcs:(.*)$} $marker -> sources]} {
    continue
  }
  set counts 0
  set held {}
  foreach {match kind name} [regexp -all -inline {(net|inst):(\S+)} $sources] {
    if {($kind eq "net" && [dict exists $routed $name]) || ($kind eq "inst" && [dict exists $new_cells $name])} {
      set counts 1
    } elseif {$kind eq "net"} {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend held $name
      }
    }
  }
  if {$counts} {
    incr markers
    foreach name $held {
      dict set blocking $name 1
    }
  } else {
    incr ignored
  }
}
set file [open $build_dir/reports/eco_check_blocking_nets.txt w]
foreach name [dict keys $blocking] {
  puts $file $name
}
close $file
puts "eco_assemble: $markers markers on routed nets or new cells, [dict size $blocking] held nets in them,\
  $ignored markers between held nets alone, in region $region um"

write_db $build_dir/5_2_eco_assembled.odb
