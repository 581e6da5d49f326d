# ============================================================================
# macros.tcl: SRAM rows, row cutting and tapcells
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core_x0   [expr {[$core xMin] / double($dbu)}]
set core_y0   [expr {[$core yMin] / double($dbu)}]
set core_y1   [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Find the SRAMs of each bank
# ----------------------------------------------------------------------------
# Row order from west to east: channels 0 and 1, the meta SRAM, channels 2
# and 3, so the meta SRAM sits in the middle of its row.
proc bank_macros {bank} {
  set order {}
  foreach channel {0 1} {
    lappend order [bank_macro "u_bank$bank.channel\[$channel\].u_sram.u_macro"]
  }
  lappend order [bank_macro "u_bank$bank.u_meta_sram.u_macro"]
  foreach channel {2 3} {
    lappend order [bank_macro "u_bank$bank.channel\[$channel\].u_sram.u_macro"]
  }
  return $order
}

# Names are compared without the escapes that the netlist reader keeps
proc bank_macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"
        && [string map {\\ {}} [$inst getName]] eq $path} {
      return $inst
    }
  }
  error "no SRAM named $path"
}

# ----------------------------------------------------------------------------
# Row geometry
# ----------------------------------------------------------------------------
# Pins lie on M4 along the west edge in R0. Channels 0 and 1 face each other
# across the first channel, the meta SRAM and channel 2 across the second,
# and channel 3 faces the normalizer. Backs of channel 1 and the meta SRAM
# abut. Every spacing is a multiple of the macro width, so the M9 straps of
# the power grid (pitch 6.08 um) cross each macro at the same offsets.
set macro_width  6.080
set macro_height 16.800
set row_start    [expr {0.054 * round(0.15 * $die_width / 0.054)}]
set row_limit    [expr {0.70 * $die_width}]
set channel_steps [expr {int(floor((($row_limit - $row_start) - 5 * $macro_width) / 2 / $macro_width))}]
if {$channel_steps < 3} {
  error "macro channels of $channel_steps macro widths are under 14 um"
}
set channel [expr {$channel_steps * $macro_width}]

set offsets [list \
  0.0 \
  [expr {$macro_width + $channel}] \
  [expr {2 * $macro_width + $channel}] \
  [expr {3 * $macro_width + 2 * $channel}] \
  [expr {4 * $macro_width + 2 * $channel}]]
set south_orient {MY R0 MY R0 MY}
set north_orient {R180 MX R180 MX R180}

# ----------------------------------------------------------------------------
# Place both rows
# ----------------------------------------------------------------------------
# Each row stands where its pins lie on M4 tracks: the south row on the core
# edge, the north row up to one track pitch below it.
set m4_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
set pin_box  [[lindex [[[[ord::get_db] findMaster fakeregfile_32x46] findMTerm {rdata_out[0]}] getMPins] 0] getGeometry]
set pin_low  [expr {([[lindex $pin_box 0] yMin] + [[lindex $pin_box 0] yMax]) / 2}]
set pin_high [expr {round($macro_height * $dbu) - $pin_low}]

proc on_m4_track {y pin} {
  global m4_origin m4_pitch
  return [expr {$y - (($y + $pin - $m4_origin) % $m4_pitch + $m4_pitch) % $m4_pitch}]
}

set south_y [expr {round($core_y0 * $dbu)}]
if {[on_m4_track $south_y $pin_low] != $south_y} {
  error "south SRAM pins miss the M4 tracks at the core edge"
}
set south_y [expr {$south_y / double($dbu)}]
set north_y [expr {[on_m4_track [expr {round(($core_y1 - $macro_height) * $dbu)}] $pin_high] / double($dbu)}]
foreach {bank y orients} [list 0 $south_y $south_orient 1 $north_y $north_orient] {
  foreach inst [bank_macros $bank] offset $offsets orient $orients {
    set x [expr {$row_start + $offset}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %-40s %-5s at %.3f %.3f" [$inst getName] $orient $x $y]
  }
}
puts [format "macros: channel %.2f um, row from %.3f to %.3f um" $channel $row_start \
  [expr {$row_start + [lindex $offsets end] + $macro_width}]]

# The power grid reads this to align its M9 straps with the macros
set grid_file [open $build_dir/macro_grid.tcl w]
puts $grid_file "set macro_row_start $row_start"
close $grid_file

# ----------------------------------------------------------------------------
# Rows and tapcells
# ----------------------------------------------------------------------------
# Removes the sites of every row that overlap x0 to x1 (database units)
# between y0 and y1, leaving whole sites on both sides
proc clear_rows {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site   [$row getSite]
    set pitch  [$row getSpacing]
    set name   [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set west_sites [expr {int(floor(double($x0 - $row_x) / $pitch))}]
    set east_x     [expr {$row_x + $pitch * int(ceil(double($x1 - $row_x) / $pitch))}]
    set east_sites [expr {([$box xMax] - $east_x) / $pitch}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# The rows through the keep-out stop two sites short of its edges, so the
# follow-pin rails stop clear of the M1 and M2 obstructions
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
set site_width 54
clear_rows [expr {[$keepout xMin] - 2 * $site_width}] [$keepout yMin] \
  [expr {[$keepout xMax] + 2 * $site_width}] [$keepout yMax]

# Rows stop 1.08 um from every macro
set halo 1.080
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pin fronts of the SRAMs
# Every M4 track of a pin edge carries a pin, and the strap of the previous
# period lies 0.78 to 2.38 um in front of it. Rows end 2.6 um from the pin
# edge, so that no rail crosses that strap there and neither its via stacks
# nor cells stand in the escape of the pins (DRT-0255 in channel 2).
set pin_front [expr {round(2.600 * $dbu)}]
set halo_dbu  [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x0 [expr {[$box xMin] - $pin_front}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $pin_front}]
  }
  clear_rows $x0 [expr {[$box yMin] - $halo_dbu}] $x1 [expr {[$box yMax] + $halo_dbu}]
}

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

write_db [stage_db 2_2_macros]
