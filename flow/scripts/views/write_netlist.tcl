# ============================================================================
# write_netlist.tcl: Verilog netlists with and without supplies
# ============================================================================

set database $::env(VIEWS_DB)
if {![file exists $database]} {
  error "no database at $database"
}
read_db $database

# Taps and fillers carry no logic and are left out of both
set physical_only {TAPCELL* FILLER*}
write_verilog -remove_cells $physical_only $::env(VIEWS_OUT)/aniso_accumulator.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(VIEWS_OUT)/aniso_accumulator.pg.v
puts "views: aniso_accumulator.v and aniso_accumulator.pg.v from [file tail $database]"
