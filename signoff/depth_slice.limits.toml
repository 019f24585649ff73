# Depth slice partition: limits from the specification
kind = "block"
kit = "asap7"

# Bar of the size check: twice the planned 26,000 cells, because synthesis settings alone move the count by half
cells = 52000

[limits]
# Static drop share of this level; the block level holds the other 2.0 of 3.0
ir_drop_pct = 1.0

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

[routing]
top_layer = "M6"

# Static power assumed for each depth SRAM bank
[power.macro_mw]
fakeregfile_128x64 = 4.0

# Outline at RTL freeze: 204.12 x 107.46 um, the core at 54% utilization with a 1.08 um pin margin
[[goal]]
figure = "die_area_um2"
max = 21935
