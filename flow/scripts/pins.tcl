# ============================================================================
# pins.tcl: port placement by interface and edge
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_2_macros
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Ports of a group in bus order, by name pattern
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Track grid of each pin layer (offset and pitch in um, from the floorplan)
foreach {layer direction} {M4 Y M5 X M6 Y M7 X} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPattern$direction 0] origin count step
  set track($layer) [list [expr {$origin / 1000.0}] [expr {$step / 1000.0}]]
}
array set pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_depth 0.240

proc on_track {layer value} {
  lassign $::track($layer) offset pitch
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# Spread names evenly between two fractions of an edge, alternating layers
proc place_edge {names edge layers from to} {
  set count [llength $names]
  set length [expr {$edge in {west east} ? $::die_height : $::die_width}]
  set step [expr {($to - $from) * $length / max($count - 1, 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [on_track $layer [expr {$from * $length + $index * $step}]]
    place_edge_pin $name $edge $layer $position
    incr index
  }
}

proc place_edge_pin {name edge layer position} {
  set width $::pin_width($layer)
  switch $edge {
    west  { set location [list 0 $position];                  set size [list $::pin_depth $width] }
    east  { set location [list $::die_width $position];       set size [list $::pin_depth $width] }
    south { set location [list $position 0];                  set size [list $width $::pin_depth] }
    north { set location [list $position $::die_height];      set size [list $width $::pin_depth] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# West: probe ports, descriptors, clocks, resets, strap
# ----------------------------------------------------------------------------
# Probe port 0 below, port 1 above, descriptors and the quiet pins between.
# clk sits at the middle of the edge, where the tree root is.
set west [concat \
  [ports_of {probe0_valid probe0_ready probe0_slot* probe0_weight* probe0_color*}] \
  [ports_of {desc_valid desc_ready desc_slot* desc_count*}] \
  [ports_of {rst_n strap_id*}] \
  [ports_of {reg_rst_n reg_clk}] \
  [ports_of {desc_tag*}] \
  [ports_of {probe1_valid probe1_ready probe1_slot* probe1_weight* probe1_color*}]]
place_edge $west west {M4 M6} 0.05 0.95
place_edge_pin clk west M6 [on_track M6 [expr {$die_height / 2}]]

# ----------------------------------------------------------------------------
# East: texels and credits, in the rows of the texel output
# ----------------------------------------------------------------------------
set east [ports_of {texel_valid texel_ready texel_tag* texel_color* credit_valid credit_slot*}]
place_edge $east east {M4 M6} 0.30 0.70

# ----------------------------------------------------------------------------
# South and north: register chain and scan, one x for each pair
# ----------------------------------------------------------------------------
# Each north pin takes its south partner's layer and x, so four instances
# connect by abutment. The pins sit over the register column.
set south [ports_of {chain_in_req chain_in_write chain_in_addr* chain_in_wdata* \
  chain_in_ack chain_in_rdata* scan_in scan_enable_in}]
set count [llength $south]
set from  [expr {0.72 * $die_width}]
set step  [expr {(0.98 - 0.72) * $die_width / ($count - 1)}]
set index 0
foreach name $south {
  set partner [string map {chain_in_ chain_out_ scan_in scan_out scan_enable_in scan_enable_out} $name]
  if {[llength [get_ports -quiet $partner]] != 1} {
    error "south pin $name has no north partner $partner"
  }
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  set x [on_track $layer [expr {$from + $index * $step}]]
  place_edge_pin $name    south $layer $x
  place_edge_pin $partner north $layer $x
  incr index
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set unplaced 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || !([[lindex $bpins 0] getPlacementStatus] in {PLACED FIRM LOCKED COVER})} {
    puts "pins: [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced ports are not placed"
}

write_db [stage_db 2_3_pins]
