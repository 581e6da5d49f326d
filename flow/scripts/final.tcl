# ============================================================================
# final.tcl: final database, netlist, DEF, SPEF and timing
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rvt.tcl]

open_stage 6_2_fill
read_rvt_liberty
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Views, written before extraction, which drops the router's patches
# ----------------------------------------------------------------------------
file mkdir $build_dir/final
# Supply pins of the cells added in this stage
global_connect

write_db      $build_dir/final/aniso_accumulator.final.odb
write_def     $build_dir/final/aniso_accumulator.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final/aniso_accumulator.final.v
save_image -resolution 0.25 \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/final/aniso_accumulator.png

# Placement only: macros, keep-out and cells, with the wiring hidden
save_image -resolution 0.2 \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/final/aniso_accumulator_placement.png

# ----------------------------------------------------------------------------
# Extraction, one SPEF read into each corner
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/aniso_accumulator.spef
read_spef -corner ss $build_dir/final/aniso_accumulator.spef
read_spef -corner ff $build_dir/final/aniso_accumulator.spef

report_stage_timing final
sta::redirect_file_begin [stage_report final.clock.rpt]
report_clock_latency -clocks {clk reg_clk} -include_internal_latency
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    incr cells
  }
}
puts "final: $cells cells"
