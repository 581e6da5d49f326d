# ============================================================================
# check_models.tcl: Liberty model against static timing of the layout
# ============================================================================
# Usage: CHECK_CORNER=ss|tt|ff [CHECK_MODE=func|shift] CHECK_LIB=<lib>
#        CHECK_DB=<odb> CHECK_PARASITICS=spef|estimate [CHECK_SPEF=<spef>]
#        openroad -exit scripts/check_models.tcl

set repo_dir     [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set limit_ps     10.0
set_thread_count 4

proc fail {message} {
  puts "FAIL: $message"
  puts "0 passed, 1 failed"
  exit 1
}

foreach name {CHECK_CORNER CHECK_LIB CHECK_DB CHECK_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CHECK_CORNER)
set tags {ss SS tt TT ff FF}
if {![dict exists $tags $corner]} {
  fail "unknown corner $corner"
}
set mode [expr {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne "" ? $::env(CHECK_MODE) : "func"}]
if {$mode ni {func shift}} {
  fail "CHECK_MODE is func or shift, not $mode"
}
foreach name {CHECK_LIB CHECK_DB} {
  if {![file exists $::env($name)]} {
    fail "no file at $::env($name) ($name)"
  }
}

# ============================================================================
# Models
# ============================================================================
# A Liberty file is read line by line. A line of any other form fails the
# check. The result holds each arc as {pin related_pin timing_type edge} with
# its loads in fF and values in ps, and the pin and pg_pin names.
proc read_model {path} {
  set file [open $path]
  set text [regsub -all {/\*.*?\*/} [read $file] ""]
  close $file

  set time_scale ""
  set load_scale ""
  set templates  {}
  set arcs       {}
  set pins       {}
  set supplies   {}
  set groups     {}
  set attributes {}
  set index      {}
  set number 0
  foreach line [split $text "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
      lappend groups [list $group $argument]
      if {$group in {pin pg_pin}} {
        lappend pins $argument
      }
      if {$group eq "pg_pin"} {
        lappend supplies $argument
      }
      if {$group eq "timing"} {
        set attributes {}
      }
      set index {}
      continue
    }
    if {$line eq "\}"} {
      if {![llength $groups]} {
        fail "line $number of [file tail $path] closes a group that was never opened"
      }
      set groups [lrange $groups 0 end-1]
      continue
    }
    if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> key value]} {
      dict set attributes $key $value
      if {$key eq "time_unit"} {
        if {![regexp {^(\d+)(ps|ns)$} $value -> count unit]} {
          fail "time unit '$value' is not handled"
        }
        set time_scale [expr {$count * ($unit eq "ns" ? 1000.0 : 1.0)}]
      }
      continue
    }
    if {![regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
      fail "line $number of [file tail $path] is not understood: $line"
    }
    set value   [string trim $value {" }]
    set numbers [regsub -all {[\s,"]+} [string trim $value] " "]
    set owner   [lindex $groups end]
    set in_pin  [lsearch -index 0 $groups pin]
    switch $key {
      capacitive_load_unit {
        lassign [split $value ,] count unit
        set unit [string tolower [string trim $unit]]
        if {$unit ni {ff pf}} {
          fail "load unit '$value' is not handled"
        }
        set load_scale [expr {[string trim $count] * ($unit eq "pf" ? 1000.0 : 1.0)}]
      }
      index_1 {
        if {[lindex $owner 0] eq "lu_table_template"} {
          dict set templates [lindex $owner 1] $numbers
        } else {
          set index $numbers
        }
      }
      index_2 {
        fail "line $number of [file tail $path]: two-dimensional tables are not handled"
      }
      values {
        if {$in_pin < 0} {
          fail "line $number of [file tail $path]: values outside a pin"
        }
        set edges {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall
          rise_transition - fall_transition -}
        lassign $owner table template
        if {![dict exists $edges $table]} {
          fail "line $number of [file tail $path]: values in a $table group"
        }
        set edge [dict get $edges $table]
        if {$edge eq "-"} {
          continue
        }
        if {$time_scale eq "" || $load_scale eq ""} {
          fail "[file tail $path] gives values before its time and load units"
        }
        if {![llength $index] && [dict exists $templates $template]} {
          set index [dict get $templates $template]
        }
        set pin     [lindex $groups $in_pin 1]
        set type    [expr {[dict exists $attributes timing_type] ? [dict get $attributes timing_type] : ""}]
        set related [expr {[dict exists $attributes related_pin] ? [dict get $attributes related_pin] : ""}]
        dict set arcs [list $pin $related $type $edge] [list \
          [lmap load $index {expr {$load * $load_scale}}] \
          [lmap time $numbers {expr {$time * $time_scale}}]]
      }
      default {}
    }
  }
  if {[llength $groups]} {
    fail "[file tail $path] ends inside [lindex $groups end 0]"
  }
  return [dict create arcs $arcs pins $pins supplies $supplies]
}

set model [read_model $::env(CHECK_LIB)]
set early_model {}
if {[info exists ::env(CHECK_EARLY_LIB)] && $::env(CHECK_EARLY_LIB) ne ""} {
  if {![file exists $::env(CHECK_EARLY_LIB)]} {
    fail "no file at $::env(CHECK_EARLY_LIB) (CHECK_EARLY_LIB)"
  }
  set early_model [read_model $::env(CHECK_EARLY_LIB)]
}

# ============================================================================
# Layout, one corner
# ============================================================================
suppress_message STA 1212
suppress_message STA 1140
set tag [dict get $tags $corner]
define_corners $corner
foreach vt {L SL R} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(CHECK_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# SDC of the mode with undriven clock ports, as the chip drives them. It is
# read before the clocks are propagated, so that port delays carry no
# reference pin and can be replaced below.
set file [open $repo_dir/constraints/aniso_accumulator.$mode.sdc]
set sdc [read $file]
close $file
if {![regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $sdc {\1[all_inputs -no_clocks]} sdc]} {
  fail "the $mode SDC has no set_driving_cell on all inputs"
}

# The shift views leave scan_enable_in free, so that it has arcs, and the
# layout is timed the same way
if {$mode eq "shift"} {
  set held {^\s*set_case_analysis\s+1\s+\[get_ports scan_enable_in\]\s*$}
  if {[regsub -all -line $held $sdc "" sdc] != 1} {
    fail "the shift SDC does not hold scan_enable_in at 1 in exactly one line"
  }
}
set file [file tempfile sdc_file check_models.sdc]
puts -nonewline $file $sdc
close $file
read_sdc $sdc_file
file delete $sdc_file
set_propagated_clock [all_clocks]

# Derates of the flow. Clock uncertainty is the chip's margin, not the
# block's, so it is left out as in the model.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set sram [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram
set_clock_uncertainty 0 [all_clocks]

# Loads come before the parasitics, since estimate_parasitics fixes them
set output_load 10.0
set_load $output_load [all_outputs]

switch $::env(CHECK_PARASITICS) {
  spef {
    if {![info exists ::env(CHECK_SPEF)] || ![file exists $::env(CHECK_SPEF)]} {
      fail "no SPEF in CHECK_SPEF"
    }
    read_spef $::env(CHECK_SPEF)
    puts "parasitics: extracted, [file tail $::env(CHECK_SPEF)]"
  }
  estimate {
    # From placement where the database has no routes yet, as in the views
    set estimate_source [expr {[grt::have_routes] ? "global_routing" : "placement"}]
    if {[catch {estimate_parasitics -$estimate_source} message]} {
      fail "no $estimate_source estimate: $message"
    }
    puts "parasitics: [dict get {global_routing global-route placement placement} $estimate_source]\
      estimate, a stand-in for extraction"
  }
  default {
    fail "CHECK_PARASITICS is spef or estimate"
  }
}

# ============================================================================
# Static timing of every port
# ============================================================================
proc to_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc keep_worst {key value} {
  if {![dict exists $::layout $key] || $value > [dict get $::layout $key]} {
    dict set ::layout $key $value
  }
}

set inputs  [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
foreach port [get_ports *] {
  set port_of([get_full_name $port]) $port
}
set layout {}
set through {}

# ----------------------------------------------------------------------------
# Setup and hold of inputs
# ----------------------------------------------------------------------------
# Each input is launched at the clock's edge with no delay. Setup is the
# clock relation less the setup slack, hold the negative hold slack less the
# hold relation. Inputs bounded by set_max_delay -ignore_clock_latency have
# no relation, so there the arc is the data delay plus the library margin
# less the insertion delay to the register.
foreach clock [all_clocks] {
  set name   [get_full_name [lindex [get_property $clock sources] 0]]
  set period [to_ps [$clock period]]
  set launch [to_ps [lindex [$clock waveform] 0]]
  set_input_delay 0 -clock $clock [all_inputs -no_clocks]
  foreach port $inputs {
    foreach data_edge {rise fall} {
      foreach path_end [find_timing_paths -${data_edge}_from $port_of($port) -path_delay min_max \
          -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end is_output_delay]} {
          dict set through [list [get_full_name [$path_end pin]] $port] 1
          continue
        }
        if {[$path_end target_clk] eq "NULL" || [$path_end target_clk] ne $clock} {
          continue
        }
        set capture_edge [$path_end target_clk_edge]
        set capture [expr {[$capture_edge transition] eq "^" ? "rising" : "falling"}]
        set slack [to_ps [$path_end slack]]
        set setup_relation [expr {[to_ps [$capture_edge time]] - $launch}]
        if {$setup_relation <= 0} {
          set setup_relation [expr {$setup_relation + $period}]
        }
        if {[$path_end min_max] eq "max"} {
          if {[$path_end is_path_delay]} {
            set value [to_ps [expr {[$path_end data_arrival_time] - [$path_end target_clk_delay] + [$path_end margin]}]]
          } else {
            set value [expr {$setup_relation - $slack}]
          }
          keep_worst [list $port $name setup_$capture $data_edge] $value
        } else {
          if {[$path_end is_path_delay]} {
            set value [to_ps [expr {[$path_end target_clk_delay] - [$path_end data_arrival_time] + [$path_end margin]}]]
          } else {
            set value [expr {-$slack - ($setup_relation - $period)}]
          }
          keep_worst [list $port $name hold_$capture $data_edge] $value
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Clock-to-output
# ----------------------------------------------------------------------------
# Latest arrival at each output after the launching clock edge, with the
# SDC's load on the port, and the earliest for the early companion. An
# input port launched by the clock is a feedthrough, timed below.
proc register_arrival {launch clock output_edge port side} {
  foreach path_end [find_timing_paths -${launch}_from $clock -${output_edge}_to $port -path_delay $side \
      -group_path_count 8 -endpoint_path_count 8] {
    if {![[get_property $path_end startpoint] is_top_level_port]} {
      return [to_ps [$path_end data_arrival_time]]
    }
  }
  return ""
}

set earliest {}
foreach clock [all_clocks] {
  set name [get_full_name [lindex [get_property $clock sources] 0]]
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port $outputs {
    foreach launch {rise fall} {
      set launch_time [to_ps [lindex [$clock waveform] [expr {$launch eq "rise" ? 0 : 1}]]]
      set type [expr {$launch eq "rise" ? "rising_edge" : "falling_edge"}]
      foreach output_edge {rise fall} {
        set key [list $port $name $type $output_edge]
        set arrival [register_arrival $launch $clock $output_edge $port_of($port) max]
        if {$arrival ne ""} {
          keep_worst $key [expr {$arrival - $launch_time}]
        }
        set arrival [register_arrival $launch $clock $output_edge $port_of($port) min]
        if {$arrival ne ""} {
          dict set earliest $key [expr {$arrival - $launch_time}]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Feedthroughs
# ----------------------------------------------------------------------------
# Latest delay from an input through to an output with the SDC's load, and
# the earliest for the early companion
set clock [lindex [all_clocks] 0]
set launch_time [to_ps [lindex [$clock waveform] 0]]
foreach pair [dict keys $through] {
  lassign $pair port related
  set_input_delay 0 -clock $clock $port_of($related)
  set_output_delay 0 -clock $clock $port_of($port)
  foreach output_edge {rise fall} {
    set key [list $port $related combinational $output_edge]
    foreach path_end [find_timing_paths -from $port_of($related) -${output_edge}_to $port_of($port) \
        -path_delay max -group_path_count 1] {
      keep_worst $key [expr {[to_ps [$path_end data_arrival_time]] - $launch_time}]
    }
    foreach path_end [find_timing_paths -from $port_of($related) -${output_edge}_to $port_of($port) \
        -path_delay min -group_path_count 1] {
      dict set earliest $key [expr {[to_ps [$path_end data_arrival_time]] - $launch_time}]
    }
  }
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# Earliest and latest arrival at the clock pins of registers and macros
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  foreach pin [all_registers -clock $clock -clock_pins] {
    foreach side {min max} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          continue
        }
        set value [expr {$arrival - [to_ps [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]}]
        set key [list $source "" ${side}_clock_tree_path $edge]
        if {$side eq "max"} {
          keep_worst $key $value
        } elseif {![dict exists $layout $key] || $value < [dict get $layout $key]} {
          dict set layout $key $value
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Reference arrival
# ----------------------------------------------------------------------------
# The port budgets of the SDC count from the register nearest the clock's
# mean arrival, early for hold and late for setup. Each model names that
# register and its arrivals in the header, one line a clock, and the layout
# gives them again here. Keys are {clock "" reference_arrival early|late}.
if {[info commands at_mean_arrival] eq ""} {
  fail "at_mean_arrival is not defined: the $mode SDC does not source it"
}
set layout_reference {}
foreach clock [all_clocks] {
  set name  [get_full_name [lindex [get_property $clock sources] 0]]
  set words [at_mean_arrival [get_name $clock]]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    fail "at_mean_arrival gives no reference pin for [get_name $clock]: $words"
  }
  set pin  [lindex $words 3]
  set edge [to_ps [lindex [$clock waveform] 0]]
  dict set layout [list $name "" reference_arrival early] [expr {[get_property $pin arrival_min_rise] - $edge}]
  dict set layout [list $name "" reference_arrival late]  [expr {[get_property $pin arrival_max_rise] - $edge}]
  dict set layout_reference $name [get_full_name $pin]
}

# The header's lines as arcs of the model, and the registers that they name
proc read_reference {path model} {
  set file [open $path]
  set text [read $file]
  close $file
  set arcs [dict get $model arcs]
  set pins {}
  foreach {line clock early late pin} [regexp -all -inline -line \
      {^\s*reference_arrival (\S+) early (-?[0-9.]+) late (-?[0-9.]+) ps at (\S+)\s*$} $text] {
    dict set arcs [list $clock "" reference_arrival early] [list {} [list $early]]
    dict set arcs [list $clock "" reference_arrival late]  [list {} [list $late]]
    dict set pins $clock $pin
  }
  dict set model arcs $arcs
  dict set model reference $pins
  return $model
}
set model [read_reference $::env(CHECK_LIB) $model]
if {[llength $early_model]} {
  set early_model [read_reference $::env(CHECK_EARLY_LIB) $early_model]
}

# ============================================================================
# Comparison
# ============================================================================
proc at_load {index values load} {
  if {![llength $index]} {
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values]} {
    fail "table of [llength $values] values on [llength $index] loads"
  }
  set last [expr {[llength $index] - 1}]
  set segment 0
  while {$segment < $last - 1 && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Every arc of the model against the layout's figure and the reverse, and
# every port a pin. Prints the worst difference of each kind and returns the
# failures.
proc compare {name model layout} {
  set arcs     [dict get $model arcs]
  set pins     [dict get $model pins]
  set supplies [dict get $model supplies]
  set failures {}
  set compared 0
  set worst    0.0
  set worst_key {}
  set worst_of {}
  foreach key [lsort -unique [concat [dict keys $arcs] [dict keys $layout]]] {
    lassign $key port related type edge
    set against [expr {$related eq "" ? "its own pin" : $related}]
    if {![dict exists $arcs $key]} {
      lappend failures "$port: $type ($edge) against $against in the layout, not in the model"
      continue
    }
    if {![dict exists $layout $key]} {
      lappend failures "$port: $type ($edge) against $against in the model, not in the layout"
      continue
    }
    set modelled [at_load {*}[dict get $arcs $key] $::output_load]
    set measured [dict get $layout $key]
    set difference [expr {$modelled - $measured}]
    incr compared
    if {abs($difference) > $::limit_ps} {
      lappend failures [format "%s: %s (%s) against %s, model %.1f ps, layout %.1f ps" \
        $port $type $edge $against $modelled $measured]
    }
    if {abs($difference) >= abs($worst)} {
      set worst $difference
      set worst_key $key
    }
    switch -glob -- $type {
      setup_*           { set kind setup }
      hold_*            { set kind hold }
      *_edge            { set kind clock_to_output }
      *_clock_tree_path { set kind insertion }
      reference_arrival { set kind reference }
      default           { set kind $type }
    }
    if {![dict exists $worst_of $kind] || abs($difference) > abs([lindex [dict get $worst_of $kind] 0])} {
      dict set worst_of $kind [list $difference $key]
    }
  }

  # Every port of the layout is a pin of the model, and supply ports are
  # pg_pin groups
  set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  foreach port $ports {
    if {$port ni $pins} {
      lappend failures "$port: no pin in the model"
    }
  }
  foreach pin $pins {
    if {$pin ni $ports} {
      lappend failures "$pin: pin of the model, no port of the layout"
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply != ($port in $supplies)} {
      lappend failures "$port: [expr {$supply ? "supply port without a pg_pin" : "pg_pin on a signal port"}]"
    }
  }
  if {$compared == 0} {
    lappend failures "no arc was compared"
  }
  dict for {clock pin} $::layout_reference {
    set named [expr {[dict exists $model reference $clock] ? [dict get $model reference $clock] : ""}]
    if {$named ne $pin} {
      lappend failures "$clock: the model counts its budgets from '$named', the layout from $pin"
    }
  }

  puts "$name: $compared arcs compared, load $::output_load fF"
  foreach kind [lsort [dict keys $worst_of]] {
    lassign [dict get $worst_of $kind] difference key
    lassign $key port related type edge
    puts [format "  worst %-16s %+7.2f ps  %s, %s (%s) against %s" $kind $difference $port $type $edge \
      [expr {$related eq "" ? "its own pin" : $related}]]
  }
  set with_arcs [lsort -unique [lmap key [concat [dict keys $arcs] [dict keys $layout]] {lindex $key 0}]]
  set without [lmap port $ports {if {$port in $with_arcs || $port in $supplies} continue; set port}]
  puts "  ports without an arc in either: [join $without { }]"
  lassign $worst_key port related type edge
  puts [format "%s_worst_ps: %.2f (%s %s %s)" $name $worst $port $type $edge]
  return [lmap failure $failures {string cat "$name: " $failure}]
}

puts "layout: [file tail $::env(CHECK_DB)], corner $corner, $mode mode"
set name [expr {$mode eq "func" ? "models_$corner" : "models_${mode}_$corner"}]
set failures [compare $name $model $layout]
if {[llength $early_model]} {
  set early_layout [dict merge $layout $earliest]
  lappend failures {*}[compare ${name}_early $early_model $early_layout]
}

foreach failure [lrange $failures 0 29] {
  puts "FAIL: $failure"
}
if {[llength $failures] > 30} {
  puts "FAIL: ... and [expr {[llength $failures] - 30}] more"
}
if {[llength $failures]} {
  puts "0 passed, 1 failed"
  exit 1
}
puts "1 passed, 0 failed"
