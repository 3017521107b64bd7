include = ["signoff/tlt_top_eco1.limits.toml", "signoff/tlt_top_common.toml"]

# The top of release 1.1: the routed top of release 1.0 with delay cells on the short render and
# compute port paths. Its logic is that of the same synthesis.
design = "designs/tlt_top.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tlt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlt_top.shift.sdc"]

# HARDENED BANK
[[macro]]
name = "tlt_bank"
lef = "build/tlt_bank/views/tlt_bank.lef"
gds = "build/tlt_bank/final.gds"
lib = { slow = "build/tlt_bank/views/tlt_bank_SS.lib", typical = "build/tlt_bank/views/tlt_bank_TT.lib", fast = "build/tlt_bank/views/tlt_bank_FF.lib" }

[files]
synth = "build/tlt_top/synth.v"
def = "build/tlt_top_eco1/final.def"
gds = "build/tlt_top_eco1/final.gds"

[frozen]
start = "build/tlt_top/final.def"
# The delay cells are buffers, which logic allows, and no start cell moves, so nothing is excepted.
keep = ["ports", "pins", "outline", "logic", "clock_tree", "placement"]
