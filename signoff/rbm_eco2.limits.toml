# Parrotlet-RBM sign-off limits, second functional ECO on the released layout

kind = "block"
kit = "asap7"

# ceiling at twice the planned 84,000 cells
cells = 168000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR drop
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_64x28 = 1.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6896
uncertainty_ns = [0.008, 0.020]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# ingress and status, connection engine side
[[timing.port]]
name = ["seg_*", "sts_*"]
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.275]

# host DMA, across the die
[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port against the test clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# sustained throughput, one beat in and one beat out per cycle
[[goal]]
figure = "bench_ingress_pct"
min = 99.0

[[goal]]
figure = "bench_egress_pct"
min = 99.0

# cut-through latency
[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# outline fixed at RTL freeze, 1.6:1 at 66% utilization
[[goal]]
figure = "die_area_um2"
max = 75740
