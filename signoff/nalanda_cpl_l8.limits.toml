kind = "block"
kit = "ihp-sg13g2"

# the specification's first estimate, made for eight lanes, was 32,000 cells; this is a ceiling of twice that
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock: 115 MHz in functional mode, 25 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# configuration ring: 25 MHz, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# west height input
[[timing.port]]
name = ["west_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

# east pass-through
[[timing.port]]
name = ["east_*"]
modes = ["func"]
output_ns = [0.0, 3.9]

# east report stream
[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# configuration ring
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# pass-through latency: constant, at most 7 cycles
[[goal]]
figure = "bench_max_passthrough_latency"
max = 7

[[goal]]
figure = "passthrough_latency_spread"
value = "bench_max_passthrough_latency - bench_min_passthrough_latency"
max = 0

# pixel throughput: two pixels per cycle, no frame lost in the sustained workload
[[goal]]
figure = "bench_pixel_rate"
min = 2.0

[[goal]]
figure = "bench_frames_dropped"
max = 0

# search: 512 tips over 16 passes at eight lanes within 2,500 cycles of extraction
[[goal]]
figure = "bench_lanes"
min = 8
max = 8

[[goal]]
figure = "bench_search_tips"
min = 512

[[goal]]
figure = "bench_search_passes"
min = 16

[[goal]]
figure = "bench_search_cycles"
max = 2500

# outline frozen at RTL freeze: die 2,368.32 x 1,489.32 um around a core of
# 2,348.16 x 1,466.64 um, 47% utilization at 1.6:1, long axis west to east
[[goal]]
figure = "die_area_um2"
min = 3527181
max = 3527191
