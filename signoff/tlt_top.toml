include = ["signoff/tlt_top.limits.toml", "signoff/tlt_top_common.toml"]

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
def = "build/tlt_top/final.def"
gds = "build/tlt_top/final.gds"
