include = ["signoff/tlt_top_1250.limits.toml", "signoff/tlt_top_common.toml"]

# The top of the 1.25 GHz speed grade: the RTL of tlt_top, synthesized and laid out again at 800 ps
# around eight banks of tlt_bank_1250, whose views and sign-off run it takes.
design = "designs/tlt_top_1250.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tlt_top_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlt_top_1250.shift.sdc"]

# HARDENED BANK
[[macro]]
name = "tlt_bank"
lef = "build/tlt_bank_1250/views/tlt_bank.lef"
gds = "build/tlt_bank_1250/final.gds"
lib = { slow = "build/tlt_bank_1250/views/tlt_bank_SS.lib", typical = "build/tlt_bank_1250/views/tlt_bank_TT.lib", fast = "build/tlt_bank_1250/views/tlt_bank_FF.lib" }
report = "build/signoff/tlt_bank_1250/report.json"

[files]
synth = "build/tlt_top_1250/synth.v"
def = "build/tlt_top_1250/final.def"
gds = "build/tlt_top_1250/final.gds"
