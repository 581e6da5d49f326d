# ============================================================================
# start_utilization.tcl: starting utilization, outline and keep-out
# ============================================================================

set passed 0
set failed 0

proc result {name ok message} {
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
    puts "FAIL $name: $message"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed ? 1 : 0}]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set target_utilization 53.0
set utilization_band   1.0
set aspect_ratio       1.5
set keepout_size       12.0
set keepout_centre     {0.60 0.45}
set centre_tolerance   0.5

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------
# Standard cell and macro area of the synthesized netlist, from the LEF
# sizes, as the floorplan derives the outline from them
set synth_file [expr {[info exists ::env(SYNTH_DB)] ? $::env(SYNTH_DB) : ""}]
set db_file    [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
foreach {name file} [list SYNTH_DB $synth_file CHECK_DB $db_file] {
  if {$file eq "" || ![file exists $file]} {
    result input 0 "no database in $name ($file)"
    finish
  }
}

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_block [[$synth_db getChip] getBlock]
set dbu [$synth_block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cells      0
set macros     0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
read_db $db_file
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set rows  [$block getRows]
result rows [expr {[llength $rows] > 0}] "$db_file has no rows"
if {[llength $rows] == 0} {
  finish
}
set site        [[lindex $rows 0] getSite]
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]

# The keep-out is the one hard placement blockage
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [$blockage getBBox]
  }
}
result keepout_count [expr {[llength $keepouts] == 1}] "[llength $keepouts] hard placement blockages, one expected"
if {[llength $keepouts] != 1} {
  finish
}
set box [lindex $keepouts 0]
set keepout_width  [um [$box getDX]]
set keepout_height [um [$box getDY]]
set keepout_area   [expr {$keepout_width * $keepout_height}]
set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
set target_x [expr {[lindex $keepout_centre 0] * $die_width + [um [$die xMin]]}]
set target_y [expr {[lindex $keepout_centre 1] * $die_height + [um [$die yMin]]}]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
set aspect_error [expr {$die_width - $aspect_ratio * $die_height}]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
puts "database: $db_file"
puts "synthesized: $synth_file"
puts "synth_cells: $cells"
puts [format "synth_cell_area_um2: %.1f" $cell_area]
puts "synth_macros: $macros"
puts [format "macro_area_um2: %.1f" $macro_area]
puts [format "die_um: %.3f x %.3f" $die_width $die_height]
puts [format "core_area_um2: %.1f" $core_area]
puts [format "keepout_um: %.3f x %.3f" $keepout_width $keepout_height]
puts [format "keepout_area_um2: %.1f" $keepout_area]
puts [format "keepout_centre_offset_um: %.3f %.3f" [expr {$centre_x - $target_x}] [expr {$centre_y - $target_y}]]
puts [format "aspect_ratio: %.4f" [expr {$die_width / $die_height}]]
puts [format "aspect_width_error_um: %.3f" $aspect_error]
puts [format "start_utilization_pct: %.2f" $utilization]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set epsilon 1e-6
result synth_area [expr {$cells > 0 && $macros == 10}] "$cells cells and $macros macros in the synthesized netlist, 10 macros expected"
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
  [format "%.2f%% is not within %.1f points of %.0f%%" $utilization $utilization_band $target_utilization]
result keepout_size [expr {$keepout_width >= $keepout_size - $epsilon && $keepout_height >= $keepout_size - $epsilon}] \
  [format "keep-out is %.3f x %.3f um" $keepout_width $keepout_height]
result keepout_centre [expr {abs($centre_x - $target_x) <= $centre_tolerance && abs($centre_y - $target_y) <= $centre_tolerance}] \
  [format "keep-out centre (%.3f, %.3f) um, (%.3f, %.3f) expected" $centre_x $centre_y $target_x $target_y]

# Width is a whole number of sites and height a whole number of rows, so
# the outline may miss 1.5:1 by one site in width or one row in height
result aspect_ratio [expr {abs($aspect_error) <= $site_width + $epsilon
    || abs($die_height - $die_width / $aspect_ratio) <= $row_height + $epsilon}] \
  [format "die %.3f x %.3f um misses %.1f:1 by %.3f um in width" $die_width $die_height $aspect_ratio $aspect_error]
finish
