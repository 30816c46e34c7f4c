# Hapuku-TRSV tile: limits from the specification

kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.0                   # per rail, at SS: the tile's share of the 3% (the chip's feed takes the rest)

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode
[[timing.port]]
name = "nz_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "sol_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "miss_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Port budgets, scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput and latency from the testbench
[[goal]]
figure = "bench_throughput_pct"     # FIGURE throughput_pct, sustained workload run
min = 85.0

[[goal]]
figure = "bench_latency_cycles"     # FIGURE latency_cycles, uncontended latency run
max = 24

# Outline fixed at RTL freeze: 222.48 x 151.20 um die, from 52% starting
# utilization at 3:2 for the frozen RTL
[[goal]]
figure = "die_area_um2"
max = 33639.0
