# ============================================================================
# slvt_share.tcl: SLVT share of the standard cells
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

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {$db_file eq "" || ![file exists $db_file]} {
  result database 0 "no database in CHECK_DB ($db_file)"
  finish
}
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  result database 0 "$db_file holds no block"
  finish
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
# Fill, tap and decap cells and the macros are not counted. Tie cells and
# every other logic cell are.
set max_share 32.0
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_names {FILLER* TAPCELL* DECAP*}

set slvt_cells 0
set total_cells 0
set excluded_cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set physical [expr {[$master isFiller] || [$master getType] in $physical_types}]
  foreach pattern $physical_names {
    if {[string match $pattern $name]} {
      set physical 1
    }
  }
  if {$physical} {
    incr excluded_cells
    continue
  }
  incr total_cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
puts "database: $db_file"
puts "slvt_cells: $slvt_cells"
puts "total_cells: $total_cells"
puts "excluded_cells: $excluded_cells"
puts "macros: $macros"
result cells [expr {$total_cells > 0}] "no standard cells"
if {$total_cells > 0} {
  set share [expr {100.0 * $slvt_cells / $total_cells}]
  puts [format "slvt_share_pct: %.2f" $share]
  result slvt_share [expr {$share <= $max_share}] [format "%.2f%% is above %.0f%%" $share $max_share]
}
finish
