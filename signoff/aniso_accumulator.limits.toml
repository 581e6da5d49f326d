# aniso_accumulator: limits of the specification
# ASAP7 at SS 0.63 V 100 C for setup, FF for hold; 5% OCV is the signoff default.

kind = "block"
kit = "asap7"
cells = 104000                     # twice the planned 52,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[timing]
max_delay_ns = 1.25                # crossings and asynchronous inputs, one compute period

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports, functional mode
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "probe*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "texel_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "credit_*"
modes = ["func"]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Register chain and scan, both modes
[[timing.port]]
name = "chain_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Every other port, clocks and resets included, in both modes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power on M8 and M9

[power]
corner = "SS"                      # the targets' corner
macro_mw = { fakeregfile_32x46 = 1.2 }

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_probes_per_kcycle"
min = 1400

[[goal]]
figure = "bench_single_texels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_last_probe_latency_cycles"
max = 16

# Outline fixed at RTL freeze: die 148.284 x 98.820 um (1.5:1, 53% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 14654
