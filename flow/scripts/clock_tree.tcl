# ============================================================================
# clock_tree.tcl: clk and reg_clk trees, SRAM clocks, hold repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 3_3_placed
read_constraints
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------
# Insertion and skew over every sink at SS, SRAM clock pins included
# (limits 350 ps and 80 ps). Clock gates are no sinks. A sink without a clock
# arrival is counted apart, and the final measurement fails on it.
proc measure_clock {clock {final 0}} {
  set sinks [dict create]
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    dict set sinks [get_full_name $pin] $pin
  }
  if {$clock eq "clk"} {
    foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_32x46"] -filter "name == rclk || name == wclk"] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set arrivals {}
  set unclocked 0
  dict for {name pin} $sinks {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals [list $arrival $name]
    } else {
      incr unclocked
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  puts [format "cts: %s %d sinks, insertion %.1f to %.1f ps, skew %.1f ps, %d without clock" \
    $clock [llength $arrivals] $earliest $latest [expr {$latest - $earliest}] $unclocked]
  puts "    earliest $first, latest $last"
  if {$final && $unclocked > 0} {
    error "$clock: $unclocked sinks have no clock arrival"
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a branch of their own and clocks them well
# before the flops. The SRAM clock pins are taken off clk here and get
# buffers of their own on the flop tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# clk enters at the middle of the west edge and reg_clk beside it. Both trees
# use LVT buffers and are routed on M5 to M7, which the wire estimate of the
# setup assumes.
set_routing_layers -signal M2-M7 -clock M5-M7
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
measure_clock clk

# ----------------------------------------------------------------------------
# Root buffer at the clk port
# ----------------------------------------------------------------------------
# The tree's root buffer stands near the middle of the core and the port
# drives the 70 um of wire to it directly. A BUFx16f beside the port drives
# that wire instead and takes about 30 ps off every clk arrival.
set clk_net    [$block findNet clk]
set clk_pin    [lindex [[lindex [$clk_net getBTerms] 0] getBPins] 0]
set root       [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clock_root_buffer]
set root_net   [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $clk_net
[$root findITerm Y] connect $root_net
set core [$block getCoreArea]
$root setLocation [expr {[$core xMin] + 500}] [[$clk_pin getBBox] yMin]
$root setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree walk
# ----------------------------------------------------------------------------
proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] && [$inst findITerm Y] ne "NULL"}]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  set pin [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]
  return [[$inst findITerm $pin] getNet]
}

# Sink pins below a net, through buffers and clock gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] || ([is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend sinks {*}[sinks_below $below]
      }
    } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
      lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  return [lsort -real $values]
}

# Leaf nets of a clock: nets that drive flop or latch clock pins directly,
# through clock gates too unless gates is 0
proc leaf_nets {clock_net {gates 1}} {
  set leaves {}
  set below {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isClocked] && ![is_clock_gate $inst]} {
      set leaves [list $clock_net]
    } elseif {[$iterm isInputSignal] && ([is_clock_buffer $inst] || ($gates && [is_clock_gate $inst]))} {
      set net [output_net $inst]
      if {$net ne "NULL"} {
        lappend below $net
      }
    }
  }
  foreach net $below {
    lappend leaves {*}[leaf_nets $net $gates]
  }
  return [lsort -unique $leaves]
}

# ----------------------------------------------------------------------------
# Latency balancing on the gate branches
# ----------------------------------------------------------------------------
# The tree builder balances the clock gates on their own macro tree and
# estimates the subtrees below them coarsely. It gave the wide bank gates
# (flops spread over 110 um of the row) delay buffers of their own, so their
# flops came 80 to 100 ps after the rest. A delay buffer whose branch ends
# later than the free leaves is therefore bypassed.
set clk_net [$block findNet clk]
set free_latest [lindex [arrivals [sinks_below [$block findNet clk_regs]]] end]
measure_clock clk
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set output [output_net $inst]
  set latest [lindex [arrivals [sinks_below $output]] end]
  if {$latest eq "" || $latest <= $free_latest} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr bypassed
}
puts "cts: $bypassed delay buffers bypassed on late gate branches"
measure_clock clk

# ----------------------------------------------------------------------------
# SRAM clock pins on buffers of their own
# ----------------------------------------------------------------------------
# The SRAMs stay on the free clock, so only leaves that no clock gate feeds
# are used. Each clock pin of the SRAM loads 25 fF. Hung directly on a leaf, the two
# pins slowed that leaf and its flops by about 30 ps. Each SRAM therefore
# gets a buffer in front of its pin edge, fed from the input of the nearest
# flop leaf buffer, so that it sits at the same level as that leaf. Where its
# 50 fF still make it later than the flops of that leaf, the buffer is fed
# from one level further up.
set leaf_buffers {}
foreach net [leaf_nets $clk_net 0] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaf_buffers [list [$driver getInst] $x $y]
  }
}
set buffer_master [$db findMaster BUFx8_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set sram_index 0
set sram_buffers {}
foreach {rclk rclk_net wclk wclk_net} $sram_pins {
  set sram [$rclk getInst]
  if {$rclk_net ne $clk_net || $wclk_net ne $clk_net} {
    error "[$sram getName] is not clocked by clk alone"
  }
  set box  [$sram getBBox]
  lassign [$rclk getAvgXY] found x y
  set best {}
  set best_distance -1
  foreach leaf $leaf_buffers {
    lassign $leaf buffer bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set name   sram_clock_buffer_[incr sram_index]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $rclk connect $output
  $wclk connect $output
  if {[$sram getOrient] in {R0 MX}} {
    set bx [expr {[$box xMin] - round(3.0 * $dbu)}]
  } else {
    set bx [expr {[$box xMax] + round(3.0 * $dbu)}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer $best $rclk
}
detailed_placement
estimate_parasitics -placement
measure_clock clk

set raised 0
foreach {buffer leaf rclk} $sram_buffers {
  set sram_arrival [get_property [get_pins "[[$rclk getInst] getName]/rclk"] arrival_max_rise]
  set leaf_latest  [lindex [arrivals [sinks_below [[$leaf findITerm Y] getNet]]] end]
  set upper [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$sram_arrival > $leaf_latest + 5 && $upper ne "NULL" && [is_clock_buffer [$upper getInst]]} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[[$upper getInst] findITerm A] getNet]
    incr raised
  }
}
estimate_parasitics -placement
puts "cts: $raised SRAM clock buffers fed one level up"
measure_clock clk

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# A leaf whose first sink comes more than 70 ps before the latest sink of its
# clock gets a buffer ahead of its driver, one per round, unless its own last
# sink would then become the latest. Gated and free leaves are treated alike.
proc delay_early_leaves {clock_net window} {
  set leaves [leaf_nets $clock_net]
  set all {}
  foreach net $leaves {
    lappend all {*}[sinks_below $net]
  }
  set latest [lindex [arrivals $all] end]
  set delayed 0
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    set leaf_arrivals [arrivals [sinks_below $net]]
    if {[lindex $leaf_arrivals 0] >= $latest - $window
        || [lindex $leaf_arrivals end] + 25 > $latest} {
      continue
    }
    set buffer [$driver getInst]
    set input  [$buffer findITerm A]
    set name   clkdelay_[incr ::clock_delays]
    set added  [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set net    [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$added findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$added findITerm Y] connect $net
    lassign [$buffer getLocation] x y
    $added setLocation $x $y
    $added setPlacementStatus PLACED
    incr delayed
  }
  return $delayed
}

set clock_delays 0
foreach round {1 2 3} {
  set delayed [delay_early_leaves $clk_net 70]
  puts "cts: round $round, $delayed early clk leaves delayed"
  if {$delayed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  measure_clock clk
}

# ----------------------------------------------------------------------------
# reg_clk delayed to the clk tree
# ----------------------------------------------------------------------------
# In shift mode the tester drives both clocks in phase, so the functional
# paths from reg_clk into clk flops are timed with hold, and clk's 200 ps more
# insertion made them miss by up to 143 ps. In functional mode these paths
# are asynchronous crossings, so the added latency costs nothing there.
# Buffers go in front of the reg_clk root until its mean arrival is the
# nearest it can be to clk's.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

set reg_clk_net [$block findNet reg_clk]
set reg_clk_pin [lindex [[lindex [$reg_clk_net getBTerms] 0] getBPins] 0]
set reg_clk_y   [[$reg_clk_pin getBBox] yMin]
set delay_index 0
set target      [mean_arrival clk]
set before      [mean_arrival reg_clk]
while {[mean_arrival reg_clk] < $target && $delay_index < 16} {
  set before [mean_arrival reg_clk]
  set name   reg_clk_delay_[incr delay_index]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$reg_clk_net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $reg_clk_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {[[$block getCoreArea] xMin] + 500 + 1000 * $delay_index}] $reg_clk_y
  $buffer setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
}

# The last buffer stays only if it brings reg_clk nearer to clk
if {$delay_index > 0 && [mean_arrival reg_clk] - $target > $target - $before} {
  set buffer [$block findInst reg_clk_delay_$delay_index]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $reg_clk_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr delay_index -1
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers on reg_clk, mean arrival %.1f ps against clk %.1f ps" \
  $delay_index [mean_arrival reg_clk] [mean_arrival clk]]

# ----------------------------------------------------------------------------
# Propagated clocks and hold repair
# ----------------------------------------------------------------------------
# The SDC was read again once the tree existed, so port delays count from
# the mean clock arrival. Setup keeps a margin for the global route's
# parasitics, as in placement.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing cts
sta::redirect_file_begin [stage_report cts.clock.rpt]
report_clock_latency -clocks {clk reg_clk} -include_internal_latency
report_clock_skew
sta::redirect_file_end

measure_clock clk 1
measure_clock reg_clk 1

# Supply pins of the cells added in this stage
global_connect

write_db [stage_db 4_cts]
