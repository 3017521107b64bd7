# tlt_top_1250: the top of the 1.25 GHz speed grade, with eight tlt_bank_1250 partitions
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
period_ns = 0.800                  # 1.25 GHz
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
# The 1.1 GHz budgets are 40% of the period on the render port and 50% on the compute port; the
# grade keeps those shares (320 and 400 ps). Each side then carries a 30 ps window in which the
# neighbouring registers may be clocked early or late against the port reference: an input arrives
# 30 ps early (min -30 ps) or late (max +30 ps), and an output is captured 30 ps early (max +30 ps)
# or held 30 ps longer (min -30 ps).
[[timing.port]]
name = ["rnd_*"]                   # render port: the pixel back end is adjacent
modes = ["func"]
input_ns = [-0.030, 0.350]
output_ns = [-0.030, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["cmp_*"]                   # compute port: the shader lanes are across the core
modes = ["func"]
input_ns = [-0.030, 0.430]
output_ns = [-0.030, 0.430]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["cfg_*"]                   # register port, on cfg_clk, which is unchanged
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

# OUTLINE
[[goal]]
figure = "die_area_um2"            # the outline of tlt_top: the grade fits the same slot
max = 182500
