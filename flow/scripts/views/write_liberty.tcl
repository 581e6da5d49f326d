# ============================================================================
# write_liberty.tcl: Liberty model of one corner and mode
# ============================================================================

source [file join [file dirname [info script]] setup_corner.tcl]

# ----------------------------------------------------------------------------
# Model from OpenSTA
# ----------------------------------------------------------------------------
# write_timing_model ignores set_timing_derate, and its output tables leave
# out the wire from the port's driver to the pin. Its pins, arcs and load
# points are kept, and every value is replaced below by static timing of the
# derated layout.
set nominal $work_dir/$stem.nominal.lib
write_timing_model -library_name $stem -cell_name aniso_accumulator $nominal

set file [open $nominal]
set lines [split [read $file] "\n"]
close $file

# Each values() line with its pin, arc, group and load points
set arcs {}
set pin     ""
set related ""
set type    ""
set group   ""
set index   {}
set number 0
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^pin\("([^"]+)"\)} $line -> pin] || [regexp {^timing\(\)} $line]} {
    set related ""
    set type    ""
  } elseif {[regexp {^related_pin\s*:\s*"([^"]+)"} $line -> value]} {
    set related $value
  } elseif {[regexp {^timing_type\s*:\s*(\w+)} $line -> value]} {
    set type $value
  } elseif {[regexp {^(\w+)\((\w*)\)\s*\{$} $line -> group]} {
    set index {}
  } elseif {[regexp {^index_1\("([^"]*)"\)} $line -> values]} {
    set index [regsub -all {[ ,]+} [string trim $values] " "]
  } elseif {[regexp {^values\("([^"]*)"\)} $line -> values]} {
    lappend arcs [list $number $pin $related $type $group $index]
  }
  incr number
}

# Ports by name, so that bus bits need no pattern, and clocks by port
foreach port [get_ports *] {
  set port_of([get_full_name $port]) $port
}
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_name $clock]
  }
}

# ----------------------------------------------------------------------------
# Static timing of the ports
# ----------------------------------------------------------------------------
proc to_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc edge_time {clock edge} {
  return [lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]
}

# Setup and hold of inputs against one clock: data delay plus the library
# margin, less the insertion delay to the capturing register, worst over all
# registers. Keys are {port timing_type data_edge}.
proc input_constraints {names clock} {
  set ports [lmap name $names {set ::port_of($name)}]
  set_input_delay 0 -clock [get_clocks $clock] $ports
  set found {}
  foreach name $names {
    foreach data_edge {rise fall} {
      set path_ends [find_timing_paths -${data_edge}_from $::port_of($name) -path_delay min_max \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach path_end $path_ends {
        if {[$path_end is_output_delay] || [$path_end target_clk] eq "NULL"
            || [get_name [$path_end target_clk]] ne $clock} {
          continue
        }
        set capture [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set arrival [to_ps [$path_end data_arrival_time]]
        set latency [to_ps [$path_end target_clk_delay]]
        set margin  [to_ps [$path_end margin]]
        if {[$path_end min_max] eq "max"} {
          set key [list $name setup_$capture $data_edge]
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set key [list $name hold_$capture $data_edge]
          set value [expr {$latency - $arrival + $margin}]
        }
        if {![dict exists $found $key] || $value > [dict get $found $key]} {
          dict set found $key $value
        }
      }
    }
  }
  return $found
}

# Latest and earliest clock-to-output from one clock, and the pin's slews,
# at the present load. Keys are {port launch_edge output_edge max|min}, and
# each value is {delay slew}.
proc clock_to_output {names clock} {
  set ports [lmap name $names {set ::port_of($name)}]
  set_output_delay 0 -clock [get_clocks $clock] $ports
  set found {}
  foreach name $names {
    foreach launch {rise fall} {
      foreach output_edge {rise fall} {
        foreach side {max min} {
          set path_ends [find_timing_paths -${launch}_from [get_clocks $clock] \
            -${output_edge}_to $::port_of($name) -path_delay $side -group_path_count 1]
          foreach path_end $path_ends {
            set delay [to_ps [expr {[$path_end data_arrival_time] - [edge_time $clock $launch]}]]
            set slew [get_property $::port_of($name) slew_${side}_$output_edge]
            dict set found [list $name $launch $output_edge $side] [list $delay $slew]
          }
        }
      }
    }
  }
  return $found
}

# Latest and earliest delay from an input through to an output, and the
# output's slews, at the present load. Only scan_enable_in passes through
# to scan_enable_out, and only in shift mode. Keys are {output input
# output_edge max|min}, and each value is {delay slew}.
proc input_to_output {pairs} {
  set clock [lindex [all_clocks] 0]
  set found {}
  foreach pair $pairs {
    lassign $pair name related
    set_input_delay 0 -clock $clock $::port_of($related)
    set_output_delay 0 -clock $clock $::port_of($name)
    foreach output_edge {rise fall} {
      foreach side {max min} {
        set path_ends [find_timing_paths -from $::port_of($related) -${output_edge}_to $::port_of($name) \
          -path_delay $side -group_path_count 1]
        foreach path_end $path_ends {
          set delay [to_ps [expr {[$path_end data_arrival_time] - [edge_time [get_name $clock] rise]}]]
          set slew [get_property $::port_of($name) slew_${side}_$output_edge]
          dict set found [list $name $related $output_edge $side] [list $delay $slew]
        }
      }
    }
  }
  return $found
}

# Earliest and latest arrival at the clock pins of the registers and macros.
# Keys are {clock min|max edge}.
proc insertion_delays {clock} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    foreach side {min max} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          continue
        }
        set value [expr {$arrival - [to_ps [edge_time $clock $edge]]}]
        set key [list $clock $side $edge]
        if {![dict exists $found $key] || [tcl::mathfunc::$side $value [dict get $found $key]] == $value} {
          dict set found $key $value
        }
      }
    }
  }
  return $found
}

# Ports of each clock and the load points, from the arcs of the model
set input_ports  {}
set output_ports {}
set through      {}
set loads        {}
foreach arc $arcs {
  lassign $arc number pin related type group index
  if {[string match setup_* $type] || [string match hold_* $type]} {
    dict lappend input_ports [dict get $clock_of $related] $pin
  } elseif {$type in {rising_edge falling_edge}} {
    dict lappend output_ports [dict get $clock_of $related] $pin
    lappend loads {*}$index
  } elseif {$type eq "combinational"} {
    lappend through [list $pin $related]
    lappend loads {*}$index
  }
}
set loads   [lsort -real -unique $loads]
set through [lsort -unique $through]

set inputs {}
dict for {clock names} $input_ports {
  dict set inputs $clock [input_constraints [lsort -unique $names] $clock]
}
set insertion {}
foreach clock [all_clocks] {
  set insertion [dict merge $insertion [insertion_delays [get_name $clock]]]
}
set outputs {}
foreach load $loads {
  load_outputs $load
  dict for {clock names} $output_ports {
    dict set outputs $load [dict merge [expr {[dict exists $outputs $load] ? [dict get $outputs $load] : {}}] \
      [clock_to_output [lsort -unique $names] $clock]]
  }
  if {[llength $through]} {
    dict set outputs $load [dict merge [expr {[dict exists $outputs $load] ? [dict get $outputs $load] : {}}] \
      [input_to_output $through]]
  }
}

# ----------------------------------------------------------------------------
# Derated values
# ----------------------------------------------------------------------------
# A Liberty arc has one delay, so the model takes the latest clock-to-output
# and feedthrough delay, and an early companion the earliest, for the chip's
# hold analysis (read_liberty -min). Their other arcs are the same.
set early_lines $lines
set replaced 0
foreach arc $arcs {
  lassign $arc number pin related type group index
  set edges {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall
    rise_transition rise fall_transition fall}
  set edge [dict get $edges $group]
  if {[string match setup_* $type] || [string match hold_* $type]} {
    set key [list $pin $type $edge]
    set clock [dict get $clock_of $related]
    if {![dict exists $inputs $clock $key]} {
      error "no path from $pin for its $type arc ($edge) against $related"
    }
    set new [list [dict get $inputs $clock $key]]
    set new_early $new
  } elseif {$type in {rising_edge falling_edge}} {
    set launch [expr {$type eq "rising_edge" ? "rise" : "fall"}]
    set field [expr {[string match *transition $group] ? 1 : 0}]
    set new {}
    set new_early {}
    foreach load $index {
      foreach side {max min} {
        set key [list $pin $launch $edge $side]
        if {![dict exists $outputs $load $key]} {
          error "no path to $pin for its $type arc ($edge, $side) from $related at $load fF"
        }
      }
      lappend new       [lindex [dict get $outputs $load [list $pin $launch $edge max]] $field]
      lappend new_early [lindex [dict get $outputs $load [list $pin $launch $edge min]] $field]
    }
  } elseif {$type eq "combinational"} {
    set field [expr {[string match *transition $group] ? 1 : 0}]
    set new {}
    set new_early {}
    foreach load $index {
      foreach side {max min} {
        set key [list $pin $related $edge $side]
        if {![dict exists $outputs $load $key]} {
          error "no path from $related to $pin for its combinational arc ($edge, $side) at $load fF"
        }
      }
      lappend new       [lindex [dict get $outputs $load [list $pin $related $edge max]] $field]
      lappend new_early [lindex [dict get $outputs $load [list $pin $related $edge min]] $field]
    }
  } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
    set key [list [dict get $clock_of $pin] [string range $type 0 2] $edge]
    if {![dict exists $insertion $key]} {
      error "no insertion delay for $pin ($type, $edge)"
    }
    set new [list [dict get $insertion $key]]
    set new_early $new
  } else {
    error "arc of type '$type' on $pin is not handled"
  }
  set text [join [lmap value $new {format %.5f $value}] ","]
  lset lines $number [regsub {values\("[^"]*"\)} [lindex $lines $number] "values(\"$text\")"]
  set text [join [lmap value $new_early {format %.5f $value}] ","]
  lset early_lines $number [regsub {values\("[^"]*"\)} [lindex $early_lines $number] "values(\"$text\")"]
  incr replaced
}

# ----------------------------------------------------------------------------
# Reference arrival of each clock
# ----------------------------------------------------------------------------
# The block's SDC counts every port budget from the register whose clock
# arrival lies nearest the mean (at_mean_arrival), early for hold and late for
# setup. The arcs above count from the clock pin, so a chip that places the
# block needs that arrival to time the far side of each port against the same
# budget. It is written in the header, one line a clock, and check-models
# measures it again on the layout. The procedure comes with the SDC.
if {[info commands at_mean_arrival] eq ""} {
  error "at_mean_arrival is not defined: [file tail $sdc_source] does not source it"
}
set reference_lines {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "at_mean_arrival gives no reference pin for $clock: $words"
  }
  set pin [lindex $words 3]
  set early [expr {[get_property $pin arrival_min_rise] - [to_ps [edge_time $clock rise]]}]
  set late  [expr {[get_property $pin arrival_max_rise] - [to_ps [edge_time $clock rise]]}]
  lappend reference_lines [format "reference_arrival %s early %.2f late %.2f ps at %s" \
    $clock $early $late [get_full_name $pin]]
}

# ----------------------------------------------------------------------------
# Liberty files
# ----------------------------------------------------------------------------
# The macro's area is its outline
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_area [format %.3f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]]

# Supply ports become pg_pin groups at the corner's voltage
set supplies {}
foreach bterm [$block getBTerms] {
  switch [$bterm getSigType] {
    POWER  { dict set supplies [$bterm getName] primary_power }
    GROUND { dict set supplies [$bterm getName] primary_ground }
  }
}
set voltage ""
foreach line $lines {
  regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage
}
if {$voltage eq "" || [llength [dict filter $supplies value primary_power]] == 0} {
  error "no nominal voltage or no power port for the supply pins"
}

proc write_model {target lines library note} {
  set file [open $target w]
  puts $file "/* [file tail $target]: timing model of aniso_accumulator at [string toupper $::corner]"
  puts $file "   Generated by flow/scripts/views/write_liberty.tcl; do not edit."
  puts $file "   Source: [file tail $::database] with $::parasitics_note."
  foreach line $::mode_note {
    puts $file "   $line"
  }
  puts $file "   Port budgets count from the clock arrival at the register nearest the"
  puts $file "   mean (at_mean_arrival of the SDC), early for hold and late for setup:"
  foreach line $::reference_lines {
    puts $file "   $line"
  }
  puts $file "   $note */"
  set skip 0
  foreach line $lines {
    if {$skip} {
      set skip [expr {[string trim $line] ne "\}"}]
      continue
    }
    if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent name] && [dict exists $::supplies $name]} {
      puts $file "${indent}pg_pin(\"$name\") \{"
      puts $file "${indent}  voltage_name : $name;"
      puts $file "${indent}  pg_type : [dict get $::supplies $name];"
      puts $file "${indent}\}"
      set skip 1
      continue
    }
    regsub {^library \(\S+\)} $line "library ($library)" line
    if {[regexp {^(\s*)area\s*:} $line -> indent]} {
      set line "${indent}area : $::die_area ;"
    }
    puts $file $line
    if {[regexp {^(\s*)nom_voltage\s*:} $line -> indent]} {
      dict for {name type} $::supplies {
        puts $file "${indent}voltage_map ($name, [expr {$type eq "primary_power" ? $::voltage : "0.0"}]);"
      }
    }
  }
  close $file
}

# The header names the mode, which the column check reads
if {$mode eq "func"} {
  set mode_note {
    "Functional mode, propagated clock tree, clock pins undriven, 5% OCV"
    "(10% on the SRAM) included, clock uncertainty left out."
  }
  set late_note  "Clock-to-output is the latest, for setup."
  set early_note "Clock-to-output is the earliest, for hold (read_liberty -min)."
} else {
  set mode_note {
    "Shift mode, from aniso_accumulator.shift.sdc with scan_enable_in left free,"
    "propagated clock tree, clock pins undriven, 5% OCV (10% on the SRAM)"
    "included, clock uncertainty left out."
  }
  set late_note  "Clock-to-output and feedthrough are the latest, for setup."
  set early_note "Clock-to-output and feedthrough are the earliest, for hold (read_liberty -min)."
}
set target $views_dir/$stem.lib
write_model $target $lines $stem $late_note
write_model $views_dir/${stem}_early.lib $early_lines ${stem}_early $early_note
puts "views: [file tail $target] and its early companion, $replaced values from static timing at [llength $loads] loads"
