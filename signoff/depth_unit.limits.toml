# Depth unit block level: limits from the specification
kind = "block"
kit = "asap7"

# Bar of the size check: twice the planned 15,000 cells, because synthesis settings alone move the count by half
cells = 30000

[limits]
# Static drop share of this level; each slice holds the other 1.0 of 3.0
ir_drop_pct = 2.0

[timing]
# Bound on a crossing between the ring and core clocks, or an asynchronous input
max_delay_ns = 0.909

# Core clock, functional mode: 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Core clock, scan shift mode: 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Register ring clock: 100 MHz in both modes
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Raster input, west edge
[[timing.port]]
name = "rast_*"
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Pass masks to the color ROP, inner edges of the notch
[[timing.port]]
name = "rop_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# L2 fill and evict port
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Register ring, south edge
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan chains, south edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained rate on hits: eight slices of sixteen samples a cycle
[[goal]]
figure = "bench_hit_samples_per_cycle"
min = 128

# The same rate at the signed-off clock, in Gsamples/s
[[goal]]
figure = "hit_gsamples_per_second"
value = "bench_hit_samples_per_cycle / period_ns"
min = 140.8

# Quad in to pass mask out on a hit, without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# Outline at RTL freeze: the L in a 448.2 x 677.43 um bounding box, northeast fifth cut out
[[goal]]
figure = "die_area_um2"
max = 303625
