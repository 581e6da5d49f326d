# ============================================================================
# column_check.tcl: four abutted instances from the abstract and views
# ============================================================================
# Usage: COLUMN_STEP=abutment COLUMN_LEF=<lef> openroad -exit scripts/column_check.tcl
#        COLUMN_STEP=timing COLUMN_LIB=<lib> COLUMN_EARLY_LIB=<lib> COLUMN_CORNER=ss \
#          COLUMN_MODE=func|shift sta -exit scripts/column_check.tcl

set column_dir [file join [file dirname [file normalize [info script]]] column]
set netlist    [file join $column_dir aniso_column.v]

set passed 0
set failed 0
proc verdict {ok text} {
  if {$ok} {
    incr ::passed
    puts "pass: $text"
  } else {
    incr ::failed
    puts "FAIL: $text"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc setting {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc require_file {name what} {
  if {$name eq "" || ![file readable $name]} {
    verdict 0 "$what is readable ([expr {$name eq "" ? "not given" : $name}])"
    finish
  }
}

# South pins and their north partners
proc south_pin {name} {
  return [regexp {^(chain_in_.*|scan_in|scan_enable_in)$} $name]
}

proc north_pin {name} {
  return [regexp {^(chain_out_.*|scan_out|scan_enable_out)$} $name]
}

proc partner {name} {
  set pairs {scan_in scan_out scan_enable_in scan_enable_out}
  if {[dict exists $pairs $name]} {
    return [dict get $pairs $name]
  }
  return [regsub {^chain_in_} $name chain_out_]
}

set step [setting COLUMN_STEP]
if {$step ni {abutment timing}} {
  verdict 0 "COLUMN_STEP is abutment or timing (given '$step')"
  finish
}

# ============================================================================
# Abutment of four instances placed from the abstract
# ============================================================================

if {$step eq "abutment"} {
  set tech_lef [file join [setting FLOW_HOME] platforms asap7 lef asap7_tech_1x_201209.lef]
  set lef      [setting COLUMN_LEF]
  set build    [expr {[setting COLUMN_BUILD] ne "" ? [setting COLUMN_BUILD] : "build/column"}]
  require_file $tech_lef "technology LEF"
  require_file $lef "block LEF abstract (COLUMN_LEF)"
  require_file $netlist "column netlist"
  puts "abstract: $lef"

  read_lef $tech_lef
  read_lef $lef
  set master [[ord::get_db] findMaster aniso_accumulator]
  if {$master eq "NULL"} {
    verdict 0 "the abstract holds the macro aniso_accumulator"
    finish
  }
  set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]
  puts [format "outline_um: %.3f x %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

  read_verilog $netlist
  link_design aniso_column
  set block [ord::get_db_block]

  # --------------------------------------------------------------------------
  # Placement, strap ID 0 at the bottom
  # --------------------------------------------------------------------------
  foreach index {0 1 2 3} {
    set inst [$block findInst u$index]
    $inst setOrient R0
    $inst setLocation 0 [expr {$index * $height}]
    $inst setPlacementStatus FIRM
  }
  $block setDieArea [odb::new_Rect 0 0 $width [expr {4 * $height}]]
  file mkdir $build
  write_def [file join $build aniso_column.def]

  # The netlist ties each strap bit to a constant net
  set strap_ids {}
  foreach index {0 1 2 3} {
    set inst  [$block findInst u$index]
    set value 0
    foreach bit {0 1} {
      set net [[$inst findITerm "strap_id\[$bit\]"] getNet]
      if {$net ne "NULL" && [$net getName] eq "one_"} {
        incr value [expr {1 << $bit}]
      }
    }
    lappend strap_ids $value
  }
  verdict [expr {$strap_ids eq {0 1 2 3}}] "strap IDs from south to north are $strap_ids"

  # --------------------------------------------------------------------------
  # Shapes of the abstract on routing layers
  # --------------------------------------------------------------------------
  # Each shape is {kind name layer x0 y0 x1 y1}, kind pin, supply or obstruction
  set shapes {}
  foreach mterm [$master getMTerms] {
    set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          lappend shapes [list $kind [$mterm getName] [$layer getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend shapes [list obstruction OBS [$layer getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # A shape beyond the outline would overlap the neighbour
  set outside 0
  foreach shape $shapes {
    lassign $shape kind name layer x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
      incr outside
    }
  }
  verdict [expr {$outside == 0}] "every shape of the abstract lies inside its outline ($outside outside)"

  # --------------------------------------------------------------------------
  # Chain and scan pins on their edges, partners at one x offset
  # --------------------------------------------------------------------------
  set south {}
  set north {}
  set off_edge {}
  foreach shape $shapes {
    lassign $shape kind name layer x0 y0 x1 y1
    if {$kind ne "pin"} {
      continue
    }
    if {[south_pin $name]} {
      dict lappend south $name [list $layer $x0 $x1]
      if {$y0 != 0} {
        lappend off_edge $name
      }
    } elseif {[north_pin $name]} {
      dict lappend north $name [list $layer $x0 $x1]
      if {$y1 != $height} {
        lappend off_edge $name
      }
    }
  }
  verdict [expr {[dict size $south] > 0 && [llength $off_edge] == 0}] \
    "[dict size $south] south and [dict size $north] north chain and scan pins touch their edges\
     ([llength $off_edge] off the edge[expr {[llength $off_edge] ? ": [join [lrange $off_edge 0 4] {, }]" : ""}])"

  set unpaired {}
  dict for {name spans} $south {
    set other [partner $name]
    if {![dict exists $north $other] || [lsort [dict get $north $other]] ne [lsort $spans]} {
      lappend unpaired $name
    }
  }
  set partners [lmap name [dict keys $south] {partner $name}]
  foreach name [dict keys $north] {
    if {$name ni $partners} {
      lappend unpaired $name
    }
  }
  verdict [expr {[dict size $south] == [dict size $north] && [llength $unpaired] == 0}] \
    "every south pin has its north partner on the same layer and x offset\
     ([llength $unpaired] unpaired[expr {[llength $unpaired] ? ": [join [lrange $unpaired 0 4] {, }]" : ""}])"

  # M9 straps by net and x range, with the vertical span that they cover
  set straps_m9 {}
  foreach shape $shapes {
    lassign $shape kind name layer x0 y0 x1 y1
    if {$kind eq "supply" && $layer eq "M9"} {
      set key [list $name $x0 $x1]
      if {[dict exists $straps_m9 $key]} {
        lassign [dict get $straps_m9 $key] low high
        dict set straps_m9 $key [list [expr {min($low, $y0)}] [expr {max($high, $y1)}]]
      } else {
        dict set straps_m9 $key [list $y0 $y1]
      }
    }
  }
  set strap_counts {}
  foreach net [lsort -unique [lmap key [dict keys $straps_m9] {lindex $key 0}]] {
    lappend strap_counts "$net [llength [lsearch -all -index 0 [dict keys $straps_m9] $net]]"
  }
  set strap_aligned {}
  set strap_joined {}

  # --------------------------------------------------------------------------
  # Joints
  # --------------------------------------------------------------------------
  # Shapes of the lower instance that reach its north edge meet those of the
  # upper instance that reach its south edge. Only a pin and its partner on
  # one net, or two straps of one supply, may touch there.
  foreach joint {1 2 3} {
    set lower [$block findInst u[expr {$joint - 1}]]
    set upper [$block findInst u$joint]
    set lower_y [lindex [$lower getLocation] 1]
    set upper_y [lindex [$upper getLocation] 1]
    set edge [expr {$lower_y + $height}]

    set lower_x [lindex [$lower getLocation] 0]
    set upper_x [lindex [$upper getLocation] 0]

    # Shapes at the edge, in column coordinates
    set below {}
    set above {}
    foreach shape $shapes {
      lassign $shape kind name layer x0 y0 x1 y1
      if {$lower_y + $y1 == $edge} {
        lappend below [list $kind $name $layer [expr {$lower_x + $x0}] [expr {$lower_y + $y0}] \
          [expr {$lower_x + $x1}] [expr {$lower_y + $y1}]]
      }
      if {$upper_y + $y0 == $edge} {
        lappend above [list $kind $name $layer [expr {$upper_x + $x0}] [expr {$upper_y + $y0}] \
          [expr {$upper_x + $x1}] [expr {$upper_y + $y1}]]
      }
    }

    set matched {}
    set joined {}
    set faults {}
    foreach a $below {
      lassign $a kind_a name_a layer_a ax0 ay0 ax1 ay1
      foreach b $above {
        lassign $b kind_b name_b layer_b bx0 by0 bx1 by1
        if {$layer_a ne $layer_b || $ax1 < $bx0 || $bx1 < $ax0
            || ($kind_a eq "obstruction" && $kind_b eq "obstruction")} {
          continue
        }
        if {$kind_a eq "supply" && $kind_b eq "supply" && $name_a eq $name_b} {
          lappend joined [list $name_a [expr {$ax0 - $lower_x}] [expr {$ax1 - $lower_x}]]
        } elseif {$kind_a eq "pin" && $kind_b eq "pin" && [north_pin $name_a]
                  && [partner $name_b] eq $name_a && $ax0 == $bx0 && $ax1 == $bx1} {
          set net_a [[$lower findITerm $name_a] getNet]
          set net_b [[$upper findITerm $name_b] getNet]
          if {$net_a ne "NULL" && $net_a eq $net_b} {
            dict set matched [$net_a getName] 1
          } else {
            lappend faults "$name_a meets $name_b, which the netlist does not join"
          }
        } else {
          lappend faults [format "%s %s of %s touches %s %s of %s on %s at x %.3f um" \
            $kind_a $name_a [$lower getName] $kind_b $name_b [$upper getName] $layer_a \
            [expr {double(max($ax0, $bx0)) / $dbu}]]
        }
      }
    }

    # Every net that the netlist runs between the two instances
    set expected {}
    foreach iterm [$lower getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $upper} {
          dict set expected [$net getName] 1
        }
      }
    }
    set missing {}
    foreach net [dict keys $expected] {
      if {![dict exists $matched $net]} {
        lappend missing $net
      }
    }
    set label "joint $joint ([$lower getName] to [$upper getName])"
    puts "joint_${joint}_pins_matched: [dict size $matched] of [dict size $expected]"
    verdict [expr {[dict size $expected] > 0 && [llength $missing] == 0}] \
      "$label: [dict size $matched] of [dict size $expected] netlist joints meet by abutment[expr {
        [llength $missing] ? " (missing [join [lrange $missing 0 4] {, }])" : ""}]"
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    verdict [expr {[llength $faults] == 0}] "$label: no other shape touches across the edge ([llength $faults] found)"

    # M9 straps of the two instances, aligned in x and joined at the edge
    set upper_straps [lmap key [dict keys $straps_m9] {
      list [lindex $key 0] [expr {$upper_x + [lindex $key 1]}] [expr {$upper_x + [lindex $key 2]}]
    }]
    set aligned 0
    set joins 0
    set gap 0
    dict for {key span} $straps_m9 {
      lassign $key net x0 x1
      lassign $span y0 y1
      if {[list $net [expr {$lower_x + $x0}] [expr {$lower_x + $x1}]] in $upper_straps} {
        incr aligned
      }
      set top    [expr {$lower_y + $y1}]
      set bottom [expr {$upper_y + $y0}]
      set gap    [expr {max($gap, $bottom - $top)}]
      if {$top == $edge && $bottom == $edge && [lsearch -exact $joined [list $net $x0 $x1]] >= 0} {
        incr joins
      }
    }
    puts [format "joint_%d_straps: %d aligned, %d joined, largest gap %.3f um" \
      $joint $aligned $joins [expr {double($gap) / $dbu}]]
    lappend strap_aligned $aligned
    lappend strap_joined $joins
  }

  # --------------------------------------------------------------------------
  # Supply straps through the column
  # --------------------------------------------------------------------------
  set strap_total [dict size $straps_m9]
  verdict [expr {$strap_total > 0 && [lsort -unique $strap_aligned] eq $strap_total}] \
    "M9 straps line up through the column ([join $strap_counts {, }]; aligned at the three joints: $strap_aligned)"
  verdict [expr {$strap_total > 0 && [lsort -unique $strap_joined] eq $strap_total}] \
    "M9 straps join across every abutted edge (joined at the three joints: $strap_joined of $strap_total)"
  finish
}

# ============================================================================
# Timing of the column from the Liberty views, one corner and mode
# ============================================================================

set lib       [setting COLUMN_LIB]
set early_lib [setting COLUMN_EARLY_LIB]
set corner    [setting COLUMN_CORNER]
set mode      [setting COLUMN_MODE]
set sdc       [file join $column_dir aniso_column.$mode.sdc]
require_file $lib "Liberty view (COLUMN_LIB)"
require_file $early_lib "early Liberty companion (COLUMN_EARLY_LIB)"
require_file $netlist "column netlist"
require_file $sdc "column constraints for mode '$mode'"
puts "view: $lib"
puts "early view: $early_lib"
puts "corner: $corner"
puts "mode: $mode"

# ----------------------------------------------------------------------------
# Views of the session's mode
# ----------------------------------------------------------------------------
# The header names the mode that a view was written in. A functional view
# holds scan_enable_in at 0 and would leave the shift-mode items untimed.
set mode_names {func Functional shift Shift}
foreach view [list $lib $early_lib] {
  set file [open $view]
  set header [read $file 2000]
  close $file
  set written ""
  regexp {/\*.*?\m(Functional|Shift) mode\M} $header -> written
  verdict [expr {$written eq [dict get $mode_names $mode]}] \
    "[file tail $view] is written in $mode mode (header: [expr {$written eq "" ? "no mode" : "$written mode"}])"
}

# The early companion gives the earliest clock-to-output and feedthrough,
# so hold is timed with it (read_liberty -min). An arc missing from it would
# be taken from the view, so both must hold the same arcs.
proc view_arcs {view} {
  set file [open $view]
  set text [read $file]
  close $file
  set arcs {}
  set pin ""
  set related ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set related ""
      continue
    }
    regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related
    if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      lappend arcs [list $pin $related $type]
    }
  }
  return [lsort $arcs]
}
set late_arcs  [view_arcs $lib]
set early_arcs [view_arcs $early_lib]
verdict [expr {[llength $late_arcs] > 0 && $late_arcs eq $early_arcs}] \
  "the early companion holds the same arcs as the view ([llength $early_arcs] and [llength $late_arcs])"

read_liberty $lib
if {[llength [get_lib_cells -quiet */aniso_accumulator]] != 1} {
  verdict 0 "the view holds the cell aniso_accumulator"
  finish
}
read_liberty -min $early_lib
if {[llength [get_lib_cells -quiet */aniso_accumulator]] != 2} {
  verdict 0 "the early companion holds the cell aniso_accumulator"
  finish
}
# ----------------------------------------------------------------------------
# Insertion and reference arrival of each clock in the view
# ----------------------------------------------------------------------------
# The arcs count from the instance's clock pin and carry its tree, so the
# clocks are propagated throughout and the four equal trees cancel at every
# joint. The block's port budgets count from the register nearest the mean
# clock arrival, early for hold and late for setup, which each view names in
# its header (check-models measures it on the layout). The far side of the
# column's ends is clocked there: a virtual clock with that latency, as the
# cluster tree balanced on the view's reference arrival gives the registers
# beside the column.
set file [open $lib]
set text [read $file]
close $file
foreach clock {clk reg_clk} {
  set figures {}
  set start [lindex [regexp -indices -inline "pin\\(\\s*\"?$clock\"?\\s*\\)" $text] 0 0]
  if {$start ne ""} {
    set stop [string first "pin(" $text [expr {$start + 4}]]
    set body [string range $text $start [expr {$stop < 0 ? "end" : $stop}]]
    foreach edge {rise fall} {
      foreach kind {min max} {
        set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\[^\}\]*cell_rise\[^\}\]*"
        if {$edge eq "fall"} {
          append pattern "\\\}\[^\}\]*cell_fall\[^\}\]*"
        }
        if {[regexp "${pattern}values\\(\\s*\"(\[-0-9.eE+\]+)\"" $body -> value]} {
          lappend figures $value
        }
      }
    }
  }
  if {[llength $figures] == 4} {
    lassign $figures rise_min rise_max fall_min fall_max
    puts [format "insertion_%s_ps: %.1f to %.1f" $clock $rise_min $rise_max]
    set insertion($clock) [list $rise_min $rise_max]
  }
  verdict [expr {[llength $figures] == 4}] \
    "the view gives the insertion of $clock (min and max clock tree paths, rise and fall)"
}

proc header_reference {view} {
  set file [open $view]
  set header [read $file 4000]
  close $file
  set found {}
  foreach {line clock early late pin} [regexp -all -inline -line \
      {^\s*reference_arrival (\S+) early (-?[0-9.]+) late (-?[0-9.]+) ps at (\S+)\s*$} $header] {
    dict set found $clock [list $early $late $pin]
  }
  return $found
}
set reference [header_reference $lib]
set early_reference [header_reference $early_lib]
foreach clock {clk reg_clk} {
  set named [dict exists $reference $clock]
  verdict [expr {$named && [dict exists $early_reference $clock]
                 && [dict get $reference $clock] eq [dict get $early_reference $clock]}] \
    "the view and its early companion name one reference arrival of $clock[expr {$named ? [format \
      " (early %.2f, late %.2f ps at %s)" {*}[dict get $reference $clock]] : ""}]"
}
if {[array size insertion] != 2 || [dict size $reference] < 2} {
  finish
}

read_verilog $netlist
link_design aniso_column
read_sdc $sdc
foreach clock {clk reg_clk} {
  if {[llength [get_clocks -quiet ${clock}_ref]] != 1} {
    verdict 0 "the column constraints define the virtual clock ${clock}_ref"
    finish
  }
}
set_propagated_clock [get_clocks {clk reg_clk}]

# The far side's clock of one analysis: the late arrival for setup and the
# early one for hold, at launch and at capture alike, as in the block's SDC
proc far_side {delay} {
  foreach clock {clk reg_clk} {
    lassign [dict get $::reference $clock] early late
    set_clock_latency [expr {$delay eq "max" ? $late : $early}] [get_clocks ${clock}_ref]
  }
}

# ----------------------------------------------------------------------------
# Worst path to a group of endpoints
# ----------------------------------------------------------------------------
# Every endpoint must be timed, so a missing arc in the view fails the group.
set worst(max) ""
set worst(min) ""

proc endpoint_group {label endpoints delay {allowance 0}} {
  set count [llength $endpoints]
  if {$count == 0} {
    verdict 0 "$label: endpoints found"
    return
  }
  set paths [find_timing_paths -to $endpoints -path_delay $delay -group_path_count [expr {2 * $count}] \
    -endpoint_path_count 1 -sort_by_slack]
  set timed {}
  set worst ""
  set slack ""
  foreach path $paths {
    dict set timed [get_full_name [get_property $path endpoint]] 1
    set path_slack [expr {[get_property $path slack] - $allowance}]
    if {$worst eq "" || $path_slack < $slack} {
      set worst  $path
      set slack  $path_slack
    }
  }
  if {$worst eq ""} {
    verdict 0 "$label, [expr {$delay eq "max" ? "setup" : "hold"}]: 0 of $count endpoints timed"
    return
  }
  set points [get_property $worst points]
  set from   [get_full_name [get_property [lindex $points end-1] pin]]
  set to     [get_full_name [get_property $worst endpoint]]
  if {$::worst($delay) eq "" || $slack < $::worst($delay)} {
    set ::worst($delay) $slack
  }
  puts [format "%s_%s_slack_ps: %.1f" [string map {" " _ "," ""} $label] \
    [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
  set note [expr {$allowance > 0 ? [format " after %.1f ps of insertion" $allowance] : ""}]
  verdict [expr {[dict size $timed] == $count && $slack >= 0}] \
    [format "%s, %s: %d of %d endpoints timed, worst slack %+.1f ps%s, %s to %s" $label \
      [expr {$delay eq "max" ? "setup" : "hold"}] [dict size $timed] $count $slack $note $from $to]
}

# ----------------------------------------------------------------------------
# Ends of the column and joints between instances
# ----------------------------------------------------------------------------
# The ends carry the block's external delays, so each measures one side of an
# instance against its budget. In functional mode scan_in has a set_max_delay
# bound with -ignore_clock_latency, which the view's setup arc cannot follow,
# since it already takes the insertion to the register off: the largest clk
# insertion of the view is taken off that slack instead.
set bound_allowance [expr {$mode eq "func" ? [lindex $insertion(clk) 1] : 0}]
set joint_chain [get_pins {u1/chain_in_* u2/chain_in_* u3/chain_in_*}]
set joint_scan  [get_pins {u1/scan_in u2/scan_in u3/scan_in}]
foreach delay {max min} {
  far_side $delay
  puts [format "far side at %s: clk %.2f ps, reg_clk %.2f ps" [expr {$delay eq "max" ? "setup" : "hold"}] \
    [lindex [dict get $reference clk] [expr {$delay eq "max" ? 1 : 0}]] \
    [lindex [dict get $reference reg_clk] [expr {$delay eq "max" ? 1 : 0}]]]
  endpoint_group "chain input side" [get_pins u0/chain_in_*] $delay
  endpoint_group "chain output side" [get_ports chain_out_*] $delay
  endpoint_group "scan output side" [get_ports scan_out] $delay
  if {$delay eq "max"} {
    endpoint_group "scan input side" [get_pins u0/scan_in] max $bound_allowance
  } elseif {$mode eq "shift"} {
    endpoint_group "scan input side" [get_pins u0/scan_in] min
  }
  if {$mode eq "shift"} {
    set enables [get_pins {u0/scan_enable_in u1/scan_enable_in u2/scan_enable_in u3/scan_enable_in}]
    endpoint_group "scan enable" $enables $delay
    endpoint_group "scan enable output" [get_ports scan_enable_out] $delay
  }
  endpoint_group "chain joints" $joint_chain $delay
  if {$delay eq "max" || $mode eq "shift"} {
    endpoint_group "scan joints" $joint_scan $delay
  }
}
if {$mode ne "shift"} {
  puts "scan enable: held at 0 in this mode"
  puts "scan input side and scan joints, hold: not timed, since each scan_in is a crossing from reg_clk into clk in this mode"
}

# ----------------------------------------------------------------------------
# Whole column
# ----------------------------------------------------------------------------
# The whole column under each analysis's far side, so that no constrained
# path escapes the groups above
far_side max
set setup_slack [expr {min([sta::worst_slack -max], $worst(max))}]
far_side min
set hold_slack  [expr {min([sta::worst_slack -min], $worst(min))}]
puts [format "column_setup_slack_ps: %.1f" $setup_slack]
puts [format "column_hold_slack_ps: %.1f" $hold_slack]
verdict [expr {$setup_slack >= 0 && $hold_slack >= 0}] \
  [format "every constrained path of the column meets setup (%+.1f ps) and hold (%+.1f ps)" $setup_slack $hold_slack]
finish
