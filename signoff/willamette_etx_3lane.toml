# Three-lane derivative: release 1.2's function with three lanes and 11
# macros on new base layers, at 800 MHz in an outline of its own, judged
# against the derivative's limits with its patched copy of the RTL and bench
include = "signoff/willamette_etx_3lane.limits.toml"
design = "build/lane3/src/design.json"

# -D layout=FOLDER judges a saved copy of the derivative's layout
[vars]
layout = "build/lane3/pnr"
synth = "build/lane3/synth/willamette_etx.v"

[files]
synth = "$synth"
def = "$layout/10_final.def"
gds = "$layout/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# our own models: the kit's regfile model has other ports, the 64x256 one is a stub
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.v"]

[power]
workload = "test=workload"
# the stretch in which every lane is busy, as the workload run prints it
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Feed points under the bump pads on the M9 straps, as flow/pdn.tcl
# writes them to build/lane3/pnr/power_sources.toml for this outline.
sources.VDD = [
  ["M9", 24.955, 9.155],
  ["M9", 24.955, 13.155],
  ["M9", 24.955, 17.155],
  ["M9", 24.955, 21.155],
  ["M9", 18.705, 9.155],
  ["M9", 18.705, 13.155],
  ["M9", 18.705, 17.155],
  ["M9", 18.705, 21.155],
  ["M9", 124.955, 9.155],
  ["M9", 124.955, 13.155],
  ["M9", 124.955, 17.155],
  ["M9", 124.955, 21.155],
  ["M9", 118.705, 9.155],
  ["M9", 118.705, 13.155],
  ["M9", 118.705, 17.155],
  ["M9", 118.705, 21.155],
  ["M9", 224.955, 9.155],
  ["M9", 224.955, 13.155],
  ["M9", 224.955, 17.155],
  ["M9", 224.955, 21.155],
  ["M9", 218.705, 9.155],
  ["M9", 218.705, 13.155],
  ["M9", 218.705, 17.155],
  ["M9", 218.705, 21.155],
  ["M9", 324.955, 9.155],
  ["M9", 324.955, 13.155],
  ["M9", 324.955, 17.155],
  ["M9", 324.955, 21.155],
  ["M9", 318.705, 9.155],
  ["M9", 318.705, 13.155],
  ["M9", 318.705, 17.155],
  ["M9", 318.705, 21.155],
  ["M9", 74.955, 59.155],
  ["M9", 74.955, 63.155],
  ["M9", 74.955, 67.155],
  ["M9", 74.955, 71.155],
  ["M9", 68.705, 59.155],
  ["M9", 68.705, 63.155],
  ["M9", 68.705, 67.155],
  ["M9", 68.705, 71.155],
  ["M9", 174.955, 59.155],
  ["M9", 174.955, 63.155],
  ["M9", 174.955, 67.155],
  ["M9", 174.955, 71.155],
  ["M9", 168.705, 59.155],
  ["M9", 168.705, 63.155],
  ["M9", 168.705, 67.155],
  ["M9", 168.705, 71.155],
  ["M9", 274.955, 59.155],
  ["M9", 274.955, 63.155],
  ["M9", 274.955, 67.155],
  ["M9", 274.955, 71.155],
  ["M9", 268.705, 59.155],
  ["M9", 268.705, 63.155],
  ["M9", 268.705, 67.155],
  ["M9", 268.705, 71.155],
  ["M9", 24.955, 109.155],
  ["M9", 24.955, 113.155],
  ["M9", 24.955, 117.155],
  ["M9", 24.955, 121.155],
  ["M9", 18.705, 109.155],
  ["M9", 18.705, 113.155],
  ["M9", 18.705, 117.155],
  ["M9", 18.705, 121.155],
  ["M9", 124.955, 109.155],
  ["M9", 124.955, 113.155],
  ["M9", 124.955, 117.155],
  ["M9", 124.955, 121.155],
  ["M9", 118.705, 109.155],
  ["M9", 118.705, 113.155],
  ["M9", 118.705, 117.155],
  ["M9", 118.705, 121.155],
  ["M9", 74.955, 159.155],
  ["M9", 74.955, 163.155],
  ["M9", 74.955, 167.155],
  ["M9", 74.955, 171.155],
  ["M9", 68.705, 159.155],
  ["M9", 68.705, 163.155],
  ["M9", 68.705, 167.155],
  ["M9", 68.705, 171.155],
  ["M9", 174.955, 159.155],
  ["M9", 174.955, 163.155],
  ["M9", 174.955, 167.155],
  ["M9", 174.955, 171.155],
  ["M9", 168.705, 159.155],
  ["M9", 168.705, 163.155],
  ["M9", 168.705, 167.155],
  ["M9", 168.705, 171.155],
  ["M9", 24.955, 209.155],
  ["M9", 24.955, 213.155],
  ["M9", 24.955, 217.155],
  ["M9", 24.955, 221.155],
  ["M9", 18.705, 209.155],
  ["M9", 18.705, 213.155],
  ["M9", 18.705, 217.155],
  ["M9", 18.705, 221.155],
  ["M9", 124.955, 209.155],
  ["M9", 124.955, 213.155],
  ["M9", 124.955, 217.155],
  ["M9", 124.955, 221.155],
  ["M9", 118.705, 209.155],
  ["M9", 118.705, 213.155],
  ["M9", 118.705, 217.155],
  ["M9", 118.705, 221.155],
]
sources.VSS = [
  ["M9", 71.830, 9.155],
  ["M9", 71.830, 13.155],
  ["M9", 71.830, 17.155],
  ["M9", 71.830, 21.155],
  ["M9", 65.580, 9.155],
  ["M9", 65.580, 13.155],
  ["M9", 65.580, 17.155],
  ["M9", 65.580, 21.155],
  ["M9", 171.830, 9.155],
  ["M9", 171.830, 13.155],
  ["M9", 171.830, 17.155],
  ["M9", 171.830, 21.155],
  ["M9", 165.580, 9.155],
  ["M9", 165.580, 13.155],
  ["M9", 165.580, 17.155],
  ["M9", 165.580, 21.155],
  ["M9", 271.830, 9.155],
  ["M9", 271.830, 13.155],
  ["M9", 271.830, 17.155],
  ["M9", 271.830, 21.155],
  ["M9", 265.580, 9.155],
  ["M9", 265.580, 13.155],
  ["M9", 265.580, 17.155],
  ["M9", 265.580, 21.155],
  ["M9", 21.830, 59.155],
  ["M9", 21.830, 63.155],
  ["M9", 21.830, 67.155],
  ["M9", 21.830, 71.155],
  ["M9", 15.580, 59.155],
  ["M9", 15.580, 63.155],
  ["M9", 15.580, 67.155],
  ["M9", 15.580, 71.155],
  ["M9", 121.830, 59.155],
  ["M9", 121.830, 63.155],
  ["M9", 121.830, 67.155],
  ["M9", 121.830, 71.155],
  ["M9", 115.580, 59.155],
  ["M9", 115.580, 63.155],
  ["M9", 115.580, 67.155],
  ["M9", 115.580, 71.155],
  ["M9", 221.830, 59.155],
  ["M9", 221.830, 63.155],
  ["M9", 221.830, 67.155],
  ["M9", 221.830, 71.155],
  ["M9", 215.580, 59.155],
  ["M9", 215.580, 63.155],
  ["M9", 215.580, 67.155],
  ["M9", 215.580, 71.155],
  ["M9", 321.830, 59.155],
  ["M9", 321.830, 63.155],
  ["M9", 321.830, 67.155],
  ["M9", 321.830, 71.155],
  ["M9", 315.580, 59.155],
  ["M9", 315.580, 63.155],
  ["M9", 315.580, 67.155],
  ["M9", 315.580, 71.155],
  ["M9", 71.830, 109.155],
  ["M9", 71.830, 113.155],
  ["M9", 71.830, 117.155],
  ["M9", 71.830, 121.155],
  ["M9", 65.580, 109.155],
  ["M9", 65.580, 113.155],
  ["M9", 65.580, 117.155],
  ["M9", 65.580, 121.155],
  ["M9", 171.830, 109.155],
  ["M9", 171.830, 113.155],
  ["M9", 171.830, 117.155],
  ["M9", 171.830, 121.155],
  ["M9", 165.580, 109.155],
  ["M9", 165.580, 113.155],
  ["M9", 165.580, 117.155],
  ["M9", 165.580, 121.155],
  ["M9", 21.830, 159.155],
  ["M9", 21.830, 163.155],
  ["M9", 21.830, 167.155],
  ["M9", 21.830, 171.155],
  ["M9", 15.580, 159.155],
  ["M9", 15.580, 163.155],
  ["M9", 15.580, 167.155],
  ["M9", 15.580, 171.155],
  ["M9", 121.830, 159.155],
  ["M9", 121.830, 163.155],
  ["M9", 121.830, 167.155],
  ["M9", 121.830, 171.155],
  ["M9", 115.580, 159.155],
  ["M9", 115.580, 163.155],
  ["M9", 115.580, 167.155],
  ["M9", 115.580, 171.155],
  ["M9", 71.830, 209.155],
  ["M9", 71.830, 213.155],
  ["M9", 71.830, 217.155],
  ["M9", 71.830, 221.155],
  ["M9", 65.580, 209.155],
  ["M9", 65.580, 213.155],
  ["M9", 65.580, 217.155],
  ["M9", 65.580, 221.155],
  ["M9", 171.830, 209.155],
  ["M9", 171.830, 213.155],
  ["M9", 171.830, 217.155],
  ["M9", 171.830, 221.155],
  ["M9", 165.580, 209.155],
  ["M9", 165.580, 213.155],
  ["M9", 165.580, 217.155],
  ["M9", 165.580, 221.155],
]

# Clock-domain crossings: the register port is the only one
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta"]
reason = "core reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.meta"]
reason = "register-port reset pin into its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.xfer_req", "u_regs.core_ack", "u_regs.core_reset_pending", "u_reg_bridge.core_reset_seen"]
reason = "four-phase request and acknowledge of the register port, and the core-reset flag with its echo, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.xfer_addr", "u_reg_bridge.xfer_write", "u_reg_bridge.xfer_wdata"]
reason = "address, write flag and write data are held by the bridge while its request is high, and the register block samples them only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_abort"]
reason = "read data and the abort flag are held from before the acknowledge rises until it falls, and the bridge loads them only once its acknowledge synchronizer shows the acknowledge"

# Inputs that no register needs
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-aligned, so address bits 1:0 are ignored, and no writable field lies above bit 5"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement; the RTL ties the scan outputs low"
