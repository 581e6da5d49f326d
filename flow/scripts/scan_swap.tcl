# ============================================================================
# scan_swap.tcl: replace flops with SDFH scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_4_power_grid
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_enable_in] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_enable_in]
  [$block findBTerm scan_enable_in] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# DFFHQNx1 to x3 become SDFHx1 to x3 of the same Vt. Both give only QN, so
# the logic is unchanged and the chain inverts at each flop. odb cannot swap
# masters whose pins differ, so each flop is rebuilt under its own name.
# Synchronizer stages stay plain flops and stay off the chain.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match -nocase *sync* $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# ----------------------------------------------------------------------------
# No other flop may remain
# ----------------------------------------------------------------------------
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![regexp {^SDFH|^DFFHQN} $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer stages kept"
if {[llength $others]} {
  error "flops of no scan type: [join $others {, }]"
}

write_db [stage_db 2_5_scan_swap]
