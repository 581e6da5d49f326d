# ============================================================================
# aniso_column.shift.sdc: scan shift mode of a four-instance column
# ============================================================================
# Times in ps and capacitances in fF, as in the block's views.

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clocks at 100 MHz in phase.
create_clock -name clk     -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name reg_clk -period 10000 -waveform {0 5000} [get_ports reg_clk]

# The column check propagates clk and reg_clk, so that each instance's arcs
# carry its own tree. The far side of the column's ends is clocked by a
# virtual copy of each clock, whose latency the check sets to the view's
# reference arrival: late for setup, early for hold, as the block's budgets
# count from it.
create_clock -name clk_ref     -period 10000 -waveform {0 5000}
create_clock -name reg_clk_ref -period 10000 -waveform {0 5000}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Loads
# ============================================================================

set_load 10 [all_outputs]

# ============================================================================
# reg_clk: register chain
# ============================================================================

set_input_delay  -clock reg_clk_ref -max 6500 [get_ports chain_in_*]
set_input_delay  -clock reg_clk_ref -min 0    [get_ports chain_in_*]
set_output_delay -clock reg_clk_ref -max 6500 [get_ports chain_out_*]
set_output_delay -clock reg_clk_ref -min 0    [get_ports chain_out_*]

# ============================================================================
# Scan ports
# ============================================================================

set_input_delay  -clock clk_ref     -max 6500 [get_ports scan_in]
set_input_delay  -clock clk_ref     -min 0    [get_ports scan_in]
set_output_delay -clock reg_clk_ref -max 3500 [get_ports scan_out]
set_output_delay -clock reg_clk_ref -min 0    [get_ports scan_out]

# The enable is left free, unlike in the block's shift constraints, so that
# its path through the feedthroughs of all four instances is timed.
set_input_delay  -clock clk_ref     -max 3500 [get_ports scan_enable_in]
set_input_delay  -clock clk_ref     -min 0    [get_ports scan_enable_in]
set_output_delay -clock clk_ref     -max 3500 [get_ports scan_enable_out]
set_output_delay -clock clk_ref     -min 0    [get_ports scan_enable_out]
