# tlt_bank: one 8 KB bank partition, eight instances under tlt_top
kind = "block"
kit = "asap7"
cells = 42000                      # ceiling: twice the estimate of 21,000 a bank

[limits]
ir_drop_pct = 1.0                  # the bank's share of the 3% static drop; the top takes 2%

[routing]
top_layer = "M6"                   # banks route on M1 to M6; M7 over them is the top's
top_supply_layer = "M6"

# POWER
# No macro_mw: sign-off adds it to the macro's own Liberty power, which already gives each 256x64
# macro about 3.0 mW at full activity (1.345 pJ a clock edge at 1.1 GHz, plus leakage), the memory
# release's figure. Adding 3.0 mW on top counted every macro twice.

# CLOCKS
[[timing.clock]]
name = ["gpu_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# OUTLINE (from RTL freeze)
[[goal]]
figure = "die_area_um2"            # 7,635 um2 of routed cells and macros at 54% utilization, within one point
max = 14480
