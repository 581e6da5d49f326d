# ============================================================================
# fill.tcl: filler cells in the free sites
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 6_1_eco_shift

# Fillers only: decaps added after routing can break spacing to the wires
# Each threshold flavour needs its own fillers, the RVT ones for the cells of
# the routed hold repair
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db [stage_db 6_2_fill]
