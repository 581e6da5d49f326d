# ============================================================================
# floorplan.tcl: outline from synthesized area, rows, tracks, keep-out
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area of the synthesized netlist
# ----------------------------------------------------------------------------
set cell_area  0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Core area holds cells and macros at 53% plus the keep-out. The die is 1.5
# times wider than tall and keeps a margin of four rows around the core.
set utilization   0.53
set keepout_size  12.0
set row_height    0.270
set site_width    0.054
set margin        1.080

set core_target [expr {($cell_area + $macro_area) / $utilization + $keepout_size * $keepout_size}]

# Die height H solves (1.5 H - 2 margin) (H - 2 margin) = core area
set die_height_estimate [expr {(5 * $margin + sqrt(25 * $margin * $margin - 6 * (4 * $margin * $margin - $core_target))) / 3}]

# Core height is an even number of rows, so both core edges carry one net
set formula_core_height [expr {2 * $row_height * ceil(($die_height_estimate - 2 * $margin) / (2 * $row_height))}]
set formula_die_height  [expr {$formula_core_height + 2 * $margin}]
set formula_die_width   [expr {$site_width * ceil(1.5 * $formula_die_height / $site_width)}]

# Outline fixed at RTL freeze from the frozen RTL's synthesized area
# (6,362.8 um2 of standard cells). The formula above is kept as a check.
set die_width   148.284
set die_height  98.820
set core_width  [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "floorplan: formula gives die %.3f x %.3f um, fixed die %.3f x %.3f um" \
  $formula_die_width $formula_die_height $die_width $die_height]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# M4 and M5 tracks on the SRAM pins
# The SRAM pins are 24 nm squares on M4 at the macro's edge. M4 tracks offset
# by 36 nm run through the pin centres of the south row on the core edge, and
# macros.tcl fits the north row to them. Off the tracks, the pins could be
# reached only by vias, which left thousands of M4 and M5 markers. M5 tracks
# offset by 24 nm keep off every pin column, where an M5 and an M3 track
# together left no path into the pins (DRT-0255).
foreach layer {M4 M5} {
  odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
}
make_tracks M5 -x_offset 0.024 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.036 -y_pitch 0.048

puts [format "floorplan: %d cells, %.1f um2; %d macros, %.1f um2" \
  $cell_count $cell_area $macro_count $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2 against %.1f), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $core_target $die_width $die_height]

# ----------------------------------------------------------------------------
# Keep-out for the process and thermal monitor
# ----------------------------------------------------------------------------
# Centred at (0.60 W, 0.45 H) of the outline: a hard placement blockage and
# obstructions on M1 to M4. Rows are cut around it with the macros. It is
# 45 rows (12.15 um) tall and its edges lie on row centre lines, because a
# rail within spacing of the M1/M2 obstruction is trimmed over its width and
# the cells beside it lose their supply (PSM-0069).
set keepout_width  $keepout_size
set keepout_height [expr {45 * $row_height}]
set keepout_x [expr {0.60 * $die_width - $keepout_width / 2}]
set keepout_rows [expr {round((0.45 * $die_height - $keepout_height / 2 - $margin) / $row_height - 0.5)}]
set keepout_y [expr {$margin + ($keepout_rows + 0.5) * $row_height}]
set keepout_box [list \
  [expr {round($keepout_x * $dbu)}] \
  [expr {round($keepout_y * $dbu)}] \
  [expr {round(($keepout_x + $keepout_width) * $dbu)}] \
  [expr {round(($keepout_y + $keepout_height) * $dbu)}]]

set keepout [odb::dbBlockage_create $block {*}$keepout_box]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f um" $keepout_x $keepout_y \
  [expr {$keepout_x + $keepout_width}] [expr {$keepout_y + $keepout_height}]]

write_db [stage_db 2_1_floorplan]
