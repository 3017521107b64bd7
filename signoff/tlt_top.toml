include = "signoff/tlt_top.limits.toml"
design = "designs/tlt_top.json"

[files]
synth = "build/tlt_top/synth.v"
def = "build/tlt_top/final.def"
gds = "build/tlt_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tlt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlt_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "tlt_bank"
lef = "build/tlt_top/tlt_bank_abstract.lef"
gds = "build/tlt_bank/final.gds"
lib = { slow = "build/tlt_bank/views/tlt_bank_SS.lib", typical = "build/tlt_bank/views/tlt_bank_TT.lib", fast = "build/tlt_bank/views/tlt_bank_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL only declares the scan ports, with the top's own scan_out bits tied low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["gpu_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin asserts asynchronously at its own reset synchronizer, which releases it in its domain"

[[crossing]]
scheme = "reset"
from = ["gpu_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are left out of the scan chains, so shift keeps the functional reset path"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level*", "u_registers.acknowledge_level*"]
reason = "the register-port request and acknowledge cross as levels, each into a two-flop tlt_sync in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_write*", "u_cfg_port.request_address*", "u_cfg_port.request_data*", "u_registers.read_data*"]
reason = "the request words are held while the request level is up and the read data while the acknowledge is up, and each is loaded only behind the synchronized level"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank_*.scan_in"]
modes = ["func"]
reason = "scan_in feeds the banks' chain heads, which capture it only with scan_en high; in func scan_en is held at 0, so the port carries no data there"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a field above bit 3 (GEOMETRY uses bits 3:0, SWITCH bits 1:0, STATUS bit 0), so writes to the upper bits are ignored, as the interface states"
