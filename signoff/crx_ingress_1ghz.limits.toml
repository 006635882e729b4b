# quamash-crx ingress, 1.0 GHz speed grade: the specification's limits
# The grade takes 64.0 GB/s of 512-bit beats, above the 63.0 GB/s of an
# x16 link at 32 GT/s after 128b/130b encoding. Outline, pins, macros, function,
# fabric clock, scan shift and port budgets are those of the 900 MHz block;
# the external delays of the neighbours are absolute, so they stay as they
# are while the period shrinks.
kind = "block"
kit = "asap7"
# cells: a ceiling at twice the estimate of about 50,000 standard cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the specification's macro powers at 900 MHz, scaled by 1000/900 and rounded up
macro_mw.fakeregfile_128x64 = 3.4
macro_mw.fakeregfile_64x64 = 2.3

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.025]

# clocks, scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# port budgets, functional mode
[[timing.port]]
name = "tlp_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ce_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 0.610]
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# port budgets, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# latencies and throughput from the testbench's sustained workload
[[goal]]
figure = "bench_ingress_latency_cycles"
max = 10

[[goal]]
figure = "bench_ring_latency_cycles"
min = 2
max = 2

[[goal]]
figure = "bench_beat_rate"
min = 0.99

[[goal]]
figure = "bench_header_rate"
min = 1.95

# bandwidth of the beats taken on the sustained workload, in GB/s: every
# beat counts 64 bytes, full or not, against the 63.0 GB/s of an x16 link
# at 32 GT/s after 128b/130b encoding
[[goal]]
figure = "beat_bandwidth_gbytes_per_s"
value = "bench_beat_rate * 64.0 / period_ns"
min = 63.0

# the block's share of the 3% static drop, the rest being the chip grid's
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# the outline of the 900 MHz block, so that the grade drops into its place
[[goal]]
figure = "die_area_um2"
min = 27615.0
max = 27615.5

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.495
max = 1.505
