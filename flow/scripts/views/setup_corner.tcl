# ============================================================================
# setup_corner.tcl: libraries, database, constraints of one corner and mode
# ============================================================================

set views_scripts [file dirname [file normalize [info script]]]
set repo_dir      [file dirname [file dirname [file dirname $views_scripts]]]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set corner        $::env(VIEWS_CORNER)
set mode          [expr {[info exists ::env(VIEWS_MODE)] && $::env(VIEWS_MODE) ne "" ? $::env(VIEWS_MODE) : "func"}]
set views_dir     $::env(VIEWS_OUT)
set work_dir      $views_dir/work
file mkdir $work_dir
set_thread_count 4

if {$mode ni {func shift}} {
  error "VIEWS_MODE is func or shift, not $mode"
}
# Functional views keep their names, shift views carry the mode
set stem [expr {$mode eq "func" ? "aniso_accumulator_$corner" : "aniso_accumulator_shift_$corner"}]

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
# The flow's list (flow/scripts/setup.tcl), read for this corner alone. With
# several corners loaded, write_timing_model gives the fast view the slow
# clock-to-output.
suppress_message STA 1212
suppress_message STA 1140
set corner_tags {ss SS tt TT ff FF}
if {![dict exists $corner_tags $corner]} {
  error "unknown corner $corner, expected one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]
define_corners $corner
foreach vt {L SL R} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
# The SRAM has one typical view, read at every corner and derated below
read_liberty $platform_dir/lib/NLDM/fakeregfile_32x46.lib

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
set database $::env(VIEWS_DB)
if {![file exists $database]} {
  error "no database at $database"
}
read_db $database
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Constraints of the mode without clock drivers
# ----------------------------------------------------------------------------
# write_timing_model counts a clock port's driving cell into every arc, so the
# clock ports are left undriven and the chip's own tree drives them. Data
# inputs keep the buffer of the SDC for their slew.
set sdc_source $repo_dir/constraints/aniso_accumulator.$mode.sdc
set file [open $sdc_source]
set text [read $file]
close $file
set edits [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
if {$edits == 0} {
  error "no set_driving_cell on \[all_inputs\] in $sdc_source"
}

# The shift SDC holds scan_enable_in at 1, which leaves the enable without
# arcs. The case is dropped, as in the column's shift constraints, so that the
# view carries the enable's setup, hold and feedthrough to scan_enable_out.
if {$mode eq "shift"} {
  set edits [regsub -all -line {^\s*set_case_analysis\s+1\s+\[get_ports scan_enable_in\]\s*$} $text \
    "# scan_enable_in left free for the view" text]
  if {$edits != 1} {
    error "expected one set_case_analysis on scan_enable_in in $sdc_source, found $edits"
  }
}
set model_sdc $work_dir/$stem.model.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file

# Read before the clocks are propagated, so the port budgets count from the
# clock edge and carry no reference pin, which OpenSTA can't replace. Port
# delays do not enter the model.
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set check_sdc $work_dir/$stem.model.written.sdc
write_sdc -no_timestamp $check_sdc
set file [open $check_sdc]
set written [read $file]
close $file
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[regexp "set_driving_cell \[^\n\]*get_ports \\{[string map {[ \\[ ] \\]} $name]\\}" $written]} {
      error "clock port $name still has a driving cell"
    }
  }
}
if {$mode eq "shift" && [regexp {set_case_analysis[^\n]*scan_enable_in} $written]} {
  error "scan_enable_in is still held by a case analysis"
}

# ----------------------------------------------------------------------------
# Derates of the flow
# ----------------------------------------------------------------------------
# 5% on every cell and net and 10% on the SRAM, as in read_constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set sram [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late  1.10 -cell_delay $sram

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set parasitics $::env(VIEWS_PARASITICS)
switch $parasitics {
  spef {
    set spef $::env(VIEWS_SPEF)
    if {![file exists $spef]} {
      error "no SPEF at $spef"
    }
    read_spef $spef
    set parasitics_note "extracted parasitics ([file tail $spef])"
  }
  estimate {
    # A database from before global routing, such as 4_cts.odb, has no
    # routes, so it is estimated from placement and its views say so
    set estimate_source [expr {[grt::have_routes] ? "global_routing" : "placement"}]
    estimate_parasitics -$estimate_source -spef_file $work_dir/$stem.estimate.spef
    set parasitics_note "[dict get {global_routing global-route placement placement} $estimate_source]\
      estimate, a stand-in for extracted parasitics"
  }
  default {
    error "VIEWS_PARASITICS is spef or estimate, not $parasitics"
  }
}
puts "views: corner $corner, $mode mode, [file tail $database], $parasitics_note"

# Parasitics are reduced with the port loads of the moment and kept, so a
# new load is seen only once they are read or estimated again
proc load_outputs {load} {
  set_load $load [all_outputs]
  if {$::parasitics eq "estimate"} {
    estimate_parasitics -$::estimate_source
  } else {
    read_spef $::spef
  }
}
