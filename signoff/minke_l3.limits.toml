# Minke-TRE three-lane derivative minke_l3: the specification's limits
kind = "block"
kit = "asap7"

# twice the planned 50,000 cells, the one estimate for either lane count
cells = 100000

[limits]
ir_drop_pct = 2.0

# functional clock, 1.0625 GHz at SS with OCV
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# ring and result chain, abutted neighbours
[[timing.port]]
name = ["ring_in*", "ring_out*", "res_in*", "res_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# reset and scan
[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"

# static IR counts 1.0 mW per SRAM
[power]
macro_mw.fakeram7_256x34 = 1.0

# one jet every 5 x ceil(32/lanes) cycles at three lanes
[[goal]]
figure = "bench_jet_interval_cycles"
max = 55

# jet header in to result out, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 200

# ring pass-through
[[goal]]
figure = "bench_ring_latency_cycles"
max = 3
