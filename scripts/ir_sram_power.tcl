# ============================================================================
# ir_sram_power.tcl: static IR drop per rail at three SRAM powers
# ============================================================================

proc fail {message} {
  puts "FAIL ir_sram: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CHECK_DB CHECK_SPEF CHECK_ACTIVITY FLOW_BUILD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {$name ne "FLOW_BUILD" && ![file isfile $::env($name)]} {
    fail "no file at $::env($name) ($name)"
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set repo [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(CHECK_REPO)] && $::env(CHECK_REPO) ne ""} {
  set repo [file normalize $::env(CHECK_REPO)]
}
set output_dir [file normalize $::env(FLOW_BUILD)]
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Specified SRAM power
# ----------------------------------------------------------------------------
set sram_master fakeregfile_32x46
set limits_file $repo/signoff/aniso_accumulator.limits.toml
if {[catch {open $limits_file} limits]} {
  fail "cannot read $limits_file"
}
set limits_text [read $limits]
close $limits
set pattern [format {^macro_mw\s*=.*\m%s\s*=\s*([0-9.eE+-]+)} $sram_master]
if {![regexp -line $pattern $limits_text -> spec_mw] || ![string is double -strict $spec_mw]} {
  fail "no macro_mw for $sram_master in $limits_file"
}

# ----------------------------------------------------------------------------
# Database, libraries, constraints and parasitics
# ----------------------------------------------------------------------------
# The flow's setup also gives M8 and M9 the resistance the platform lacks
set ::env(FLOW_SDC) ""
source $repo/flow/scripts/setup.tcl
source $repo/flow/scripts/rvt.tcl
open_stage [file normalize $::env(CHECK_DB)]
read_rvt_liberty
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(CHECK_SPEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
# One line a pin or port, set "<array>(NAME)" {DENSITY DUTY}, with the density
# in transitions a second and the instance and pin names joined by dots.
# Lines of any other kind are skipped; the coverage check counts the result.
set activity_file [open $::env(CHECK_ACTIVITY)]
set entries 0
while {[gets $activity_file line] >= 0} {
  if {[string trim $line] eq "" || ![string match "set *" $line]} {
    continue
  }
  if {![regexp {^set "[^"(]*\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
      || ![string is double -strict $density] || ![string is double -strict $duty]} {
    fail "unparsed activity line: $line"
  }
  set activity([string map {\\ {}} $name]) [list $density $duty]
  incr entries
}
close $activity_file
if {$entries == 0} {
  fail "no activity in $::env(CHECK_ACTIVITY)"
}

# Densities in transitions per user time unit
set seconds_per_unit [sta::time_ui_sta 1.0]
set annotated 0
set missing 0
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * $seconds_per_unit}] -duty $duty
    incr annotated
  } else {
    incr missing
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
    continue
  }
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * $seconds_per_unit}] -duty $duty
    incr annotated
  } else {
    incr missing
  }
}
set coverage [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
puts [format "ir_sram: activity on %d of %d pins and input ports (%.2f%%)" \
  $annotated [expr {$annotated + $missing}] $coverage]
# Coverage, at least 95%
if {$coverage < 95.0} {
  fail "activity covers only [format %.2f $coverage]% of the pins"
}

# ----------------------------------------------------------------------------
# Power at SS
# ----------------------------------------------------------------------------
# Design total
sta::redirect_string_begin
report_power -scene ss -digits 6
set report [sta::redirect_string_end]
puts $report
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+} $report -> \
      internal switching leakage total_w] || ![string is double -strict $total_w]} {
  fail "no Total line in report_power"
}

# Liberty power of each SRAM
set srams [get_cells -quiet -filter "ref_name == $sram_master" *]
if {[llength $srams] == 0} {
  fail "no $sram_master instance in the database"
}
sta::redirect_string_begin
report_power -scene ss -digits 6 -instances $srams
set report [sta::redirect_string_end]
puts $report
set liberty_w [dict create]
foreach line [split $report "\n"] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> \
        internal switching leakage power name]
      && [string is double -strict $power]} {
    dict set liberty_w $name $power
  }
}
if {[dict size $liberty_w] != [llength $srams]} {
  fail "report_power gave [dict size $liberty_w] of [llength $srams] SRAM powers"
}
set sram_total_w 0.0
dict for {name power} $liberty_w {
  set sram_total_w [expr {$sram_total_w + $power}]
}
puts [format "ir_sram: power %.2f mW, %d SRAMs %.2f mW by Liberty, %.3f to %.3f mW each" \
  [expr {$total_w * 1e3}] [llength $srams] [expr {$sram_total_w * 1e3}] \
  [expr {[tcl::mathfunc::min {*}[dict values $liberty_w]] * 1e3}] \
  [expr {[tcl::mathfunc::max {*}[dict values $liberty_w]] * 1e3}]]

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The solver feeds each rail over the block's M9 pins, one over each strap,
# where the chip's grid lands.
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  if {$db_net eq "NULL"} {
    fail "no net $net in the database"
  }
  set pins 0
  foreach bterm [$db_net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "$net has a pin shape on [[$box getTechLayer] getName], not M9"
        }
        incr pins
      }
    }
  }
  if {$pins == 0} {
    fail "$net has no pin shapes"
  }
  puts "ir_sram: $net fed over $pins pin shapes on M9"
}

# SS Liberty voltage
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply -corner ss
set_pdnsim_net_voltage -net VSS -voltage 0 -corner ss

# ----------------------------------------------------------------------------
# Solver output
# ----------------------------------------------------------------------------
# Worst terminal of a rail
proc worst_drop {net file} {
  if {[catch {open $file} stream]} {
    fail "no voltage file $file for $net"
  }
  gets $stream header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "unexpected header in $file: $header"
  }
  set worst -1.0
  set where ""
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "unparsed line in $file: $line"
    }
    lassign $fields inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $::supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "[string map {\\ {}} $inst] ($x, $y)"
    }
  }
  close $stream
  if {$where eq ""} {
    fail "no terminal in $file"
  }
  return [list $worst $where]
}

# Power drawn from M9 through the V8 cuts
proc drawn_power {net file} {
  if {[catch {open $file} stream]} {
    fail "no current file $file for $net"
  }
  gets $stream header
  if {![string match "Node0 Layer,*,Current" $header]} {
    fail "unexpected header in $file: $header"
  }
  set amperes 0.0
  set cuts 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
      fail "unparsed line in $file: $line"
    }
    set layers [lsort [list [lindex $fields 0] [lindex $fields 3]]]
    if {$layers eq {M8 M9}} {
      set amperes [expr {$amperes + abs([lindex $fields 6])}]
      incr cuts
    }
  }
  close $stream
  if {$cuts == 0} {
    fail "no current between M8 and M9 in $file"
  }
  return [expr {$amperes * $::supply}]
}

# ----------------------------------------------------------------------------
# Drop at three SRAM powers
# ----------------------------------------------------------------------------
# The specification's figure, the Liberty power on the workload, and both
# added, which is what the sign-off IR check gives each SRAM.
# analyze_power_grid adds a -power figure to the instance's own Liberty power
# instead of replacing it, so each SRAM is given the difference. The drawn
# power check stops the run if a solver treats the figure otherwise.
set cell_w [expr {$total_w - $sram_total_w}]
set summary {}
foreach case {spec liberty sum} {
  # SRAM power of the case
  set case_w 0.0
  dict for {name power} $liberty_w {
    if {[$block findInst $name] eq "NULL"} {
      fail "no instance $name in the database"
    }
    switch $case {
      spec    { set watts [expr {$spec_mw * 1e-3}] }
      liberty { set watts $power }
      sum     { set watts [expr {$power + $spec_mw * 1e-3}] }
    }
    set_pdnsim_inst_power -inst $name -power [expr {$watts - $power}] -corner ss
    set case_w [expr {$case_w + $watts}]
  }
  set mean_mw [expr {1e3 * $case_w / [dict size $liberty_w]}]
  switch $case {
    spec    { set label "$spec_mw mW" }
    liberty { set label [format "Liberty %.2f mW" $mean_mw] }
    sum     { set label [format "Liberty+%s %.2f mW" $spec_mw $mean_mw] }
  }
  set expected_w [expr {$cell_w + $case_w}]

  # Solve, check the drawn power, find the worst terminal
  foreach net {VDD VSS} {
    set voltage_file $output_dir/$net.$case.voltage.csv
    set current_file $output_dir/$net.$case.current.csv
    file delete $voltage_file $current_file
    analyze_power_grid -net $net -corner ss -voltage_file $voltage_file \
      -enable_em -em_outfile $current_file

    set drawn_w [drawn_power $net $current_file]
    file delete $current_file
    puts [format "ir_sram: %s sram %s draws %.3f mW, expected %.3f mW" \
      $net $label [expr {$drawn_w * 1e3}] [expr {$expected_w * 1e3}]]
    if {abs($drawn_w - $expected_w) > 0.005 * $expected_w} {
      fail "$net draws [format %.3f [expr {$drawn_w * 1e3}]] mW with SRAMs at $label,\
        not [format %.3f [expr {$expected_w * 1e3}]] mW"
    }

    lassign [worst_drop $net $voltage_file] drop where
    lappend summary [format "ir_sram: %s sram %s worst %.2f%% (%.2f mV) at %s" \
      $net $label [expr {100.0 * $drop / $supply}] [expr {$drop * 1e3}] $where]
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts [format "ir_sram: cells %.3f mW, SRAMs by Liberty %.3f mW on the workload" \
  [expr {$cell_w * 1e3}] [expr {$sram_total_w * 1e3}]]
foreach line $summary {
  puts $line
}
