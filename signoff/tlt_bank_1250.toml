include = "signoff/tlt_bank_1250.limits.toml"
design = "designs/tlt_bank_1250.json"

# The bank of the 1.25 GHz speed grade: the RTL of tlt_bank, synthesized and laid out again at 800 ps
# in the outline of tlt_bank.

[files]
synth = "build/tlt_bank_1250/synth.v"
def = "build/tlt_bank_1250/final.def"
gds = "build/tlt_bank_1250/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tlt_bank_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlt_bank_1250.shift.sdc"]

# PORTS
# Every bank input goes to a flop and every output leaves one. The spine outside the bank takes 60% of
# the period, which leaves 40% for the port buffer and wire to the edge registers inside.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL only declares the scan ports, with scan_out tied low"

# POWER
# The top counts each bank at this figure, so it is taken from the run at full activity: a compute pass
# on every edge that the issue stage gives, render writes in its free edges and one slot transposed,
# which keeps each macro busy in about 93% of the cycles.
[power]
workload = "test=workload,period_ns=0.8"
