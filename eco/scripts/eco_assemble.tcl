# ============================================================================
# eco_assemble.tcl: routed ECO database from the spliced DEF
# ============================================================================

set build_dir $::env(FLOW_BUILD)
set lef_dir   $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_32x46.lef} {
  read_lef $lef_dir/$lef
}
read_def $build_dir/eco_routed.def

# A DEF carries no global connection rules, so the supply pins are tied again
# by the power grid stage's rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build_dir/5_2_detail_route.odb
