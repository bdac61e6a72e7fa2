# Euporie-SWA limits, 1.5 GHz speed grade

kind = "block"
kit = "asap7"

# Ceiling, twice the planned 82,000 placed cells
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Core clock, 1.5 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.022]

# Control port clock, 200 MHz
[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Input stream
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Output stream
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Control port
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Test ports, and every port in scan shift, 30% of the period each way
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Static drop at the slow corner, with the macro power of the specification scaled from 1.35 to 1.5 GHz and rounded up
[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 4.45
fakeram_256x128 = 3.34
fakeram7_64x256 = 3.34
fakeram7_256x32 = 1.12

# Throughput at two lanes
[[goal]]
figure = "bench_region_cycles"
max = 76000

[[goal]]
figure = "group_cycles_at_two_lanes"
value = "bench_group_cycles * bench_lanes / 2"
max = 16384

# Outline of the 1.35 GHz block, kept so that the faster grade takes its place: die 356.352 x 239.490 um
[[goal]]
figure = "die_area_um2"
min = 85342
max = 85343.5
