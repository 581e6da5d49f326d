# ============================================================================
# aniso_column.func.sdc: functional mode of a four-instance column
# ============================================================================
# Times in ps and capacitances in fF, as in the block's views.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period 1250  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# The column check propagates clk and reg_clk, so that each instance's arcs
# carry its own tree. The far side of the column's ends is clocked by a
# virtual copy of each clock, whose latency the check sets to the view's
# reference arrival: late for setup, early for hold, as the block's budgets
# count from it.
create_clock -name clk_ref     -period 1250
create_clock -name reg_clk_ref -period 10000

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# The views carry no logic function, so the held enable is set at every
# instance and not only at the bottom.
set_case_analysis 0 [get_ports scan_enable_in]
set_case_analysis 0 [get_pins u*/scan_enable_in]

# ============================================================================
# Loads
# ============================================================================

set_load 10 [all_outputs]

# ============================================================================
# reg_clk: register chain
# ============================================================================

# The master at the bottom and the reader at the top keep the block's own
# 6500 ps, so the column's ends measure each side of an instance.
set_input_delay  -clock reg_clk_ref -max 6500 [get_ports chain_in_*]
set_input_delay  -clock reg_clk_ref -min 0    [get_ports chain_in_*]
set_output_delay -clock reg_clk_ref -max 6500 [get_ports chain_out_*]
set_output_delay -clock reg_clk_ref -min 0    [get_ports chain_out_*]

# ============================================================================
# Scan joints
# ============================================================================

# Nothing shifts in this mode, and each scan_in is a crossing from the
# reg_clk latch below into clk. It keeps the block's bound of one clk period.
set_input_delay 0 -clock clk_ref [get_ports scan_in]
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_in]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks {reg_clk reg_clk_ref}] -to [get_clocks {clk clk_ref}]
# No hold check across the asynchronous joints.
set_false_path -hold -from [get_ports scan_in]
set_false_path -hold -from [get_clocks {reg_clk reg_clk_ref}] -to [get_clocks {clk clk_ref}]

set_output_delay -clock reg_clk_ref -max 3500 [get_ports scan_out]
set_output_delay -clock reg_clk_ref -min 0    [get_ports scan_out]
