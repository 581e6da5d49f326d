# ============================================================================
# setup.tcl: corners, libraries, derates and parasitics for every stage
# ============================================================================

set flow_dir     [file dirname [file dirname [file normalize [info script]]]]
set repo_dir     [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(FLOW_BUILD)
set_thread_count 4

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
proc stage_db {name} {
  return $::build_dir/$name.odb
}

proc stage_report {name} {
  file mkdir $::build_dir/reports
  return $::build_dir/reports/$name
}

# ----------------------------------------------------------------------------
# Corners: SS for setup, FF for hold
# ----------------------------------------------------------------------------
suppress_message STA 1212
suppress_message STA 1140
define_corners ss ff

set corner_tags {ss SS ff FF}
foreach {corner tag} $corner_tags {
  foreach vt {L SL} {
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  # The SRAM has one typical view, which both corners read
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_32x46.lib
}

# ----------------------------------------------------------------------------
# Database of a stage
# ----------------------------------------------------------------------------
proc open_stage {name} {
  if {[file exists $name]} {
    read_db $name
  } else {
    read_db [stage_db $name]
  }

  # DFFHQx4 has no scan twin. The sub-x1 and xp cells are the platform's own list.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

  source $::platform_dir/setRC.tcl

  # The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
  # and above, so it is estimated as M5 (19 ohm/um).
  set_wire_rc -clock -layer M5

  # M8 and M9 carry no resistance in the platform, which stops power analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The functional SDC is the flow's. FLOW_SDC names another one, such as a
# stand-in for a netlist whose instance names differ.
proc read_constraints {} {
  set sdc $::repo_dir/constraints/aniso_accumulator.func.sdc
  if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
    set sdc $::env(FLOW_SDC)
  }
  read_sdc $sdc

  # 5% on-chip variation on every cell and net, 10% on the SRAM, whose one
  # view is typical
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  set sram [get_lib_cells */fakeregfile_32x46]
  set_timing_derate -early 0.90 -cell_delay $sram
  set_timing_derate -late  1.10 -cell_delay $sram
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------
proc report_stage_timing {name} {
  sta::redirect_file_begin [stage_report $name.timing.rpt]
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -corner ss -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -corner ff -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  report_design_area
  sta::redirect_file_end
  puts "$name: setup WNS [format %.1f [sta::worst_slack -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps,\
    hold WNS [format %.1f [sta::worst_slack -min]] ps"
}

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------
# An unconstrained endpoint, an unclocked register or a combinational loop
# stops the flow. Scan inputs that no net reaches yet (before stitching) are
# the one exception.
proc check_constraints {name} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set lines [split [string trim [sta::redirect_string_end]] "\n"]

  set problems {}
  set waiting 0
  foreach line $lines {
    set pin [get_pins -quiet [string trim $line]]
    if {[llength $pin] == 1 && [get_property $pin lib_pin_name] eq "SI"
        && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
      incr waiting
      continue
    }
    if {![string match "Warning: There are * unconstrained endpoints." $line]} {
      lappend problems $line
    }
  }
  if {$waiting} {
    puts "$name: $waiting scan inputs wait for the chain"
  }
  if {[llength $problems]} {
    set file [open [stage_report $name.check_setup.rpt] w]
    puts $file [join $problems "\n"]
    close $file
    error "$name: check_setup found problems, see [stage_report $name.check_setup.rpt]"
  }
}

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# Cells and signal wiring only, with the M8/M9 mesh hidden
proc save_layout_image {name} {
  save_image -resolution 0.1 \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::build_dir/$name.png
}
