# ============================================================================
# aniso_accumulator.shift.sdc: scan shift mode constraints
# ============================================================================
# Times in ps and capacitances in fF, as in the ASAP7 Liberty. Each mode file
# stands alone, because ORFS reads a copy of it from its results folder.

# ============================================================================
# Clocks
# ============================================================================

# The tester drives both clocks at 100 MHz in phase, so paths between them
# are timed as synchronous and the lockup latches make the chain's joints.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is on, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_enable_in]

# ============================================================================
# Derates, drivers and loads
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so it takes twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Clock references for the port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set compute_clock  [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# ============================================================================
# clk: descriptor, probe, texel and credit ports
# ============================================================================

set descriptor_inputs [get_ports {desc_valid desc_slot* desc_count* desc_tag*}]
set probe_inputs      [get_ports {probe?_valid probe?_slot* probe?_weight* probe?_color*}]
set texel_outputs     [get_ports {texel_valid texel_tag* texel_color*}]
set credit_outputs    [get_ports {credit_valid credit_slot*}]

set_input_delay  {*}$compute_clock -max 625 $descriptor_inputs
set_input_delay  {*}$compute_clock -min 0   $descriptor_inputs
set_output_delay {*}$compute_clock -max 625 [get_ports desc_ready]
set_output_delay {*}$compute_clock -min 0   [get_ports desc_ready]

set_input_delay  {*}$compute_clock -max 500 $probe_inputs
set_input_delay  {*}$compute_clock -min 0   $probe_inputs
set_output_delay {*}$compute_clock -max 500 [get_ports probe?_ready]
set_output_delay {*}$compute_clock -min 0   [get_ports probe?_ready]

set_input_delay  {*}$compute_clock -max 625 [get_ports texel_ready]
set_input_delay  {*}$compute_clock -min 0   [get_ports texel_ready]
set_output_delay {*}$compute_clock -max 625 $texel_outputs
set_output_delay {*}$compute_clock -min 0   $texel_outputs

set_output_delay {*}$compute_clock -max 680 $credit_outputs
set_output_delay {*}$compute_clock -min 0   $credit_outputs

# ============================================================================
# reg_clk: register chain
# ============================================================================

# Two abutted instances share one reg_clk period between their chain
# registers, so each side gets 6500 ps outside and keeps 3500 ps inside.
set_input_delay  {*}$register_clock -max 6500 [get_ports chain_in_*]
set_input_delay  {*}$register_clock -min 0    [get_ports chain_in_*]
set_output_delay {*}$register_clock -max 6500 [get_ports chain_out_*]
set_output_delay {*}$register_clock -min 0    [get_ports chain_out_*]

# ============================================================================
# Scan ports
# ============================================================================

# scan_in follows the chain ports, since it joins the previous instance's
# chain end across the same abutment.
set_input_delay  {*}$compute_clock  -max 6500 [get_ports scan_in]
set_input_delay  {*}$compute_clock  -min 0    [get_ports scan_in]

# scan_out and the enables keep the specification's 3500 ps. scan_out leaves
# a reg_clk lockup latch that is transparent while the clock is low, so it
# changes only after mid-period, and scan_enable_in reaches scan_enable_out
# through buffers alone. Neither path could meet 6500 ps in and out.
set_output_delay {*}$register_clock -max 3500 [get_ports scan_out]
set_output_delay {*}$register_clock -min 0    [get_ports scan_out]
set_input_delay  {*}$compute_clock  -max 3500 [get_ports scan_enable_in]
set_input_delay  {*}$compute_clock  -min 0    [get_ports scan_enable_in]
set_output_delay {*}$compute_clock  -max 3500 [get_ports scan_enable_out]
set_output_delay {*}$compute_clock  -min 0    [get_ports scan_enable_out]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# Timing starts a path only at an input with a delay, so each asynchronous
# input gets a zero delay on the clock of its first register. The bounds
# below then replace the check against that clock.
set_input_delay 0 -clock clk     [get_ports {rst_n strap_id*}]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]

# Each reset pin feeds only the first stage of its own synchronizers. The
# bound keeps the wire within one clk period of them.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No hold check, because the resets have no phase relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# strap_id is tied at the cluster and never changes while a domain is out of
# reset. It is bounded as an asynchronous input, which holds wherever the
# strap is decoded, instead of being timed against one clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports strap_id*]
# No hold check on a static input.
set_false_path -hold -from [get_ports strap_id*]
