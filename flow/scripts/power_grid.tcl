# ============================================================================
# power_grid.tcl: follow-pin rails, M8/M9 mesh and via stacks
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_3_pins
source $build_dir/macro_grid.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M9 straps repeat every macro width from the first macro of each row, so
# each SRAM has one VDD and one VSS strap over its M4 supply strips
# (VDD 0.7 to 2.3 um, VSS 3.7 to 5.3 um from its edge). M2 and M8 both run
# east-west, so the rails join the grid only through stacks from M9.
set m9_pitch  6.080
set m9_width  1.600
set m9_offset [expr {fmod($macro_row_start + 1.500 - $core_x0, $m9_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The straps run to the die edge, so that they join the next instance's in
# an abutted column.
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.400 -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}

# One cut a level, so each stack blocks few M3 to M7 tracks and no cut array
# needs the wider V6 and V8 spacing of the deck
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1


# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells fakeregfile_32x46 -voltage_domains CORE \
  -orient {R0 MY MX R180} -halo {0 0 0 0}
# Cuts fill each crossing of a strap and a supply strip. Each SRAM draws its
# 1.7 mA through one strip in the drop analysis, and two cuts a level left
# 30 mV (4.8%) there. pdngen spaces V6 cuts by the LEF (34 nm) where the deck
# wants 45 nm, and one cut pitch applies to the whole stack, so it is set
# for V8 (57 nm of spacing). A 14-cut array on V6 or V7 makes a 1.5 um M7
# pad, over the deck's 640 nm limit, so those cuts are split into single
# vias, each with its own 32 nm M7 pad.
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114} -split_cuts {M7 0.114}

pdngen

# pdngen puts a single V5 cut in each stack. An array of 14, whose M6 pad
# joins the split V6 cuts, takes its place. Its M5 pad matches pdngen's M5
# patch, and the M6 patches of the single cut go with it, since a pad that
# stands out of the M6 bar makes a bend in M6.
set old_via56 [$block findVia via5_6_24_32_1_1_114_114]
set params    [$old_via56 getViaParams]
$params setNumCutCols 14
$params setXBottomEnclosure 0
$params setYBottomEnclosure 11
$params setXTopEnclosure 15
$params setYTopEnclosure 0
set via56 [odb::dbVia_create $block sram_via56_1x14]
$via56 setViaParams $params

set replaced 0
set patches  0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set stacks {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] eq $old_via56} {
        lappend stacks $sbox
      }
    }
    foreach sbox $stacks {
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $via56 $x $y STRIPE
      incr replaced
      set outside {}
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"
            && [$shape xMin] >= $x - 23 && [$shape xMax] <= $x + 23
            && ([$shape yMin] >= $y + 16 || [$shape yMax] <= $y - 16)} {
          lappend outside $shape
        }
      }
      foreach shape $outside {
        odb::dbSBox_destroy $shape
        incr patches
      }
    }
  }
}
puts "power_grid: $patches M6 patches removed"
puts "power_grid: $replaced SRAM stacks with 14 V5 cuts"

# ----------------------------------------------------------------------------
# M8 straps over the keep-out
# ----------------------------------------------------------------------------
# A stack from M9 to a rail cannot pass an M8 strap, and pdngen leaves the
# rails within 0.7 um of every M8 strap unconnected (PDN-0178). M8 therefore
# runs only across the keep-out, where there are no rails, and joins the M9
# straps there with V8 arrays at 0.114 um pitch (the deck's cut spacing).
set tech      [ord::get_db_tech]
set m8        [$tech findLayer M8]
set via89     [$tech findVia VIA89]
set dbu       [$block getDbUnitsPerMicron]
set cut_pitch [expr {round(0.114 * $dbu)}]
set cut_edge  [expr {round(0.100 * $dbu)}]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}

proc m9_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  return $straps
}

set strap_width [expr {round(1.600 * $dbu)}]
set strap_pitch [expr {round(3.000 * $dbu)}]
set index 0
foreach offset {0.800 3.800 6.800 9.800} {
  set net   [$block findNet [expr {$index % 2 ? "VSS" : "VDD"}]]
  set swire [odb::dbSWire_create $net ROUTED]
  set y0 [expr {[$keepout yMin] + round($offset * $dbu)}]
  set y1 [expr {$y0 + $strap_width}]
  odb::dbSBox_create $swire $m8 [$keepout xMin] $y0 [$keepout xMax] $y1 STRIPE
  foreach strap [m9_straps $net] {
    lassign $strap x0 x1
    set x0 [expr {max($x0, [$keepout xMin])}]
    set x1 [expr {min($x1, [$keepout xMax])}]
    for {set x [expr {$x0 + $cut_edge}]} {$x <= $x1 - $cut_edge} {incr x $cut_pitch} {
      for {set y [expr {$y0 + $cut_edge}]} {$y <= $y1 - $cut_edge} {incr y $cut_pitch} {
        odb::dbSBox_create $swire $via89 $x $y STRIPE
      }
    }
  }
  incr index
}

# ----------------------------------------------------------------------------
# Every supply pin reaches the grid
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  set report [stage_report power_grid.$net.rpt]
  file delete $report
  check_power_grid -net $net -floorplanning -error_file $report
  if {[file exists $report] && [file size $report] > 0} {
    error "$net has unconnected shapes, see $report"
  }
}

write_db [stage_db 2_4_power_grid]
