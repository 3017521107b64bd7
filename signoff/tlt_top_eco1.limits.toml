# tlt_top_eco1: the top after its first ECO on the routed 1.0 database; the top's limits, unchanged
kind = "block"
kit = "asap7"
cells = 36000                      # ceiling: twice the top's own estimate of 18,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop; each bank takes 1%

[routing]
top_layer = "M7"                   # the top routes on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

# CLOCKS
[[timing.clock]]
name = ["gpu_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = ["rnd_*"]                   # render port: the pixel back end is adjacent
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["cmp_*"]                   # compute port: the shader lanes are across the core
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["cfg_*"]                   # register port, on cfg_clk
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]                       # every other port, and every port in scan shift
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_max_load_latency_cycles"     # compute load, conflict free, input register to load-data register
max = 7

[[goal]]
figure = "bench_max_switch_cycles"           # 32 KB tile layout switch, two transpose buffers a bank
max = 300

[[goal]]
figure = "bench_min_compute_bits_per_cycle"  # sustained conflict-free compute loads
min = 512

# OUTLINE (from RTL freeze)
[[goal]]
figure = "die_area_um2"            # 2:1 die around eight bank outlines, 12 um channels and the spine
max = 182500
