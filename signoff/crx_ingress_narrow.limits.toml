# quamash-crx ingress, derivative for a narrow link column: the specification's limits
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
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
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

# outline of the derivative: die 117.504 x 234.900 um, twice as tall as wide, the 900 MHz block's cells and macros at 46% starting utilization
[[goal]]
figure = "die_width_um"
min = 117.503
max = 117.505

[[goal]]
figure = "die_height_um"
min = 234.899
max = 234.901

[[goal]]
figure = "die_area_um2"
min = 27601.5
max = 27602.0

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.995
max = 2.005
