# tlt_bank_1250: the bank of the 1.25 GHz speed grade; the same RTL, outline and macros as tlt_bank
kind = "block"
kit = "asap7"
cells = 42000                      # ceiling: twice the estimate of 21,000 a bank

[limits]
ir_drop_pct = 1.0                  # the bank's share of the 3% static drop; the top takes 2%

[routing]
top_layer = "M6"                   # banks route on M1 to M6; M7 over them is the top's
top_supply_layer = "M6"

# POWER
# No macro_mw: sign-off adds it to the macro's own Liberty power, which gives each 256x64 macro
# 1.345 pJ a clock edge, about 3.4 mW at full activity at 1.25 GHz. That is above the memory
# release's 3.0 mW, which is stated for 1.1 GHz.

# CLOCKS
[[timing.clock]]
name = ["gpu_clk"]
modes = ["func"]
period_ns = 0.800                  # 1.25 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# OUTLINE
[[goal]]
figure = "die_area_um2"            # the outline of tlt_bank: the grade fits the same slot
max = 14480
