include = ["signoff/tlt_top.limits.toml", "signoff/tlt_top_common.toml"]

[files]
synth = "build/tlt_top/synth.v"
def = "build/tlt_top/final.def"
gds = "build/tlt_top/final.gds"
