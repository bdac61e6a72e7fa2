# Euporie-SWA one-lane derivative limits: the requirements at LANES = 1

kind = "block"
kit = "asap7"

# Ceiling, twice the planned 54,700 placed cells (82,000 less the third that one lane removes)
cells = 109400

[limits]
ir_drop_pct = 3

# Synthesised cells at most the ceiling itself
size_ratio = 1.0

[routing]
top_layer = "M7"

# Core clock, 1.35 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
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

# Static drop at the slow corner, with the macro power of the specification
[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 4.0
fakeram_256x128 = 3.0
fakeram7_64x256 = 3.0
fakeram7_256x32 = 1.0

# Lane count of the derivative
[[goal]]
figure = "bench_lanes"
min = 1
max = 1

# Throughput at one lane: a group in 32,768 cycles, and a 256-voxel region in the 76,000 cycles
# allowed at two lanes plus 16,384 more for each of its four groups
[[goal]]
figure = "bench_group_cycles"
max = 32768

[[goal]]
figure = "bench_region_cycles"
max = 141536

# Outline by the 62% rule for one lane's cells at 50% to 80% of the two-lane block's; replaced by the fixed outline
[[goal]]
figure = "die_area_um2"
min = 76500
max = 84800
