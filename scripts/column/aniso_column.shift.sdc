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

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Clocks are ideal, and OpenSTA then takes each view's clock tree path out of
# its arcs. The registers of all four instances see the edge at time zero, as
# a cluster tree balanced on that insertion would give them. The check
# propagates the clocks for the joints between instances.

# ============================================================================
# Loads
# ============================================================================

set_load 10 [all_outputs]

# ============================================================================
# reg_clk: register chain
# ============================================================================

set_input_delay  -clock reg_clk -max 6500 [get_ports chain_in_*]
set_input_delay  -clock reg_clk -min 0    [get_ports chain_in_*]
set_output_delay -clock reg_clk -max 6500 [get_ports chain_out_*]
set_output_delay -clock reg_clk -min 0    [get_ports chain_out_*]

# ============================================================================
# Scan ports
# ============================================================================

set_input_delay  -clock clk     -max 6500 [get_ports scan_in]
set_input_delay  -clock clk     -min 0    [get_ports scan_in]
set_output_delay -clock reg_clk -max 3500 [get_ports scan_out]
set_output_delay -clock reg_clk -min 0    [get_ports scan_out]

# The enable is left free, unlike in the block's shift constraints, so that
# its path through the feedthroughs of all four instances is timed.
set_input_delay  -clock clk     -max 3500 [get_ports scan_enable_in]
set_input_delay  -clock clk     -min 0    [get_ports scan_enable_in]
set_output_delay -clock clk     -max 3500 [get_ports scan_enable_out]
set_output_delay -clock clk     -min 0    [get_ports scan_enable_out]
