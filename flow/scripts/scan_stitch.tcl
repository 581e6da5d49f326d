# ============================================================================
# scan_stitch.tcl: one chain by location, lockup latches at the ends
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 3_1_global_place
read_constraints
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops of each clock
# ----------------------------------------------------------------------------
proc scan_flops {clock} {
  set flops {}
  foreach inst [get_cells [all_registers -clock $clock -edge_triggered]] {
    set odb_inst [sta::sta_to_db_inst $inst]
    if {[string match SDFH* [[$odb_inst getMaster] getName]]} {
      lappend flops $odb_inst
    }
  }
  return $flops
}

# Serpentine order: rows of 10 um from south to north, east to west in the
# first row, since scan_in enters at the south edge in the east.
proc serpentine {insts} {
  set row_height [expr {10 * $::dbu}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set key [expr {$row % 2 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

set clk_flops [serpentine [scan_flops clk]]
set reg_flops [serpentine [scan_flops reg_clk]]

set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
if {[llength $clk_flops] + [llength $reg_flops] != $scan_total} {
  error "[expr {$scan_total - [llength $clk_flops] - [llength $reg_flops]}] scan flops are on neither clock"
}
if {[llength $clk_flops] == 0 || [llength $reg_flops] == 0} {
  error "a clock has no scan flops"
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc lockup_latch {name after} {
  set latch [odb::dbInst_create $::block [$::db findMaster DLLx1_ASAP7_75t_L] $name]
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $after QN]
  $latch setLocation {*}[$after getLocation]
  $latch setPlacementStatus PLACED
  return $latch
}

proc stitch {source_net flops} {
  set net $source_net
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }
}

# ----------------------------------------------------------------------------
# Chain: scan_in, clk flops, lockup, reg_clk flops, lockup, scan_out
# ----------------------------------------------------------------------------
# Both latches are transparent while their clock is low. The second gives the
# joint to the next instance of the column half a period of hold margin.
set scan_in_net [[$block findBTerm scan_in] getNet]
if {$scan_in_net eq "NULL"} {
  set scan_in_net [odb::dbNet_create $block scan_in]
  [$block findBTerm scan_in] connect $scan_in_net
}
stitch $scan_in_net $clk_flops

set clk_lockup [lockup_latch scan_lockup_clk [lindex $clk_flops end]]
stitch [output_net $clk_lockup Q] $reg_flops

set reg_lockup [lockup_latch scan_lockup_reg_clk [lindex $reg_flops end]]

# scan_out is tied low in the RTL. The tie may serve other nets, so only the
# port is moved to the latch.
set scan_out [$block findBTerm scan_out]
set tie_net [$scan_out getNet]
$scan_out disconnect
set scan_out_net [odb::dbNet_create $block scan_out_chain]
$scan_out connect $scan_out_net
[$reg_lockup findITerm Q] connect $scan_out_net
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
}
# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# repair_design takes many minutes over one net with thousands of loads, so
# the scan enable gets a first level by location here: one BUFx4 drives the
# scan flops of each 10 x 10 um tile. repair_design then buffers the root.
set scan_enable [[$block findBTerm scan_enable_in] getNet]
set tile [expr {8 * $dbu}]
set tiles [dict create]
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
  }
}
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
dict for {key iterms} $tiles {
  lassign $key column row
  # The buffer and its net take different names, or the netlist written from
  # the database declares one name twice
  set net [odb::dbNet_create $block "scan_enable_tile_${column}_$row"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${column}_$row"]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
}
puts "scan_stitch: [dict size $tiles] scan enable buffers"
global_connect

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set record [open [stage_report scan_chain.txt] w]
puts $record "scan_in"
foreach inst [concat $clk_flops [list $clk_lockup] $reg_flops [list $reg_lockup]] {
  puts $record [$inst getName]
}
puts $record "scan_out"
close $record
puts "scan_stitch: [llength $clk_flops] clk flops, [llength $reg_flops] reg_clk flops, 2 lockup latches"

write_db [stage_db 3_2_scan_stitch]
