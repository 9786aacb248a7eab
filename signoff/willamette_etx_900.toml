# 900 MHz grade: release 1.2's function laid out again on new base layers
# for clk at 1.111 ns, in release 1.2's outline, pins and grid, judged
# against the grade's limits with the grade's patched copy of the RTL and
# bench
include = "signoff/willamette_etx_900.limits.toml"
design = "build/g900/src/design.json"

# -D layout=FOLDER judges a saved copy of the grade's layout
[vars]
layout = "build/g900/pnr"
synth = "build/g900/synth/willamette_etx.v"

[files]
synth = "$synth"
def = "$layout/10_final.def"
gds = "$layout/10_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# A drop-in for the block: the same ports, pin shapes, pin order and
# outline as the block's final layout, on base layers of its own
[frozen]
start = "build/pnr/10_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz grade takes the block's slot in the SoC's floorplan, so its outline, notch, pins and pin order must equal the block's"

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
# writes them to build/g900/pnr/power_sources.toml for this outline,
# release 1.2's.
sources.VDD = [
  ["M9", 24.955, 16.335],
  ["M9", 24.955, 20.335],
  ["M9", 24.955, 24.335],
  ["M9", 24.955, 28.335],
  ["M9", 18.705, 16.335],
  ["M9", 18.705, 20.335],
  ["M9", 18.705, 24.335],
  ["M9", 18.705, 28.335],
  ["M9", 124.955, 16.335],
  ["M9", 124.955, 20.335],
  ["M9", 124.955, 24.335],
  ["M9", 124.955, 28.335],
  ["M9", 118.705, 16.335],
  ["M9", 118.705, 20.335],
  ["M9", 118.705, 24.335],
  ["M9", 118.705, 28.335],
  ["M9", 224.955, 16.335],
  ["M9", 224.955, 20.335],
  ["M9", 224.955, 24.335],
  ["M9", 224.955, 28.335],
  ["M9", 218.705, 16.335],
  ["M9", 218.705, 20.335],
  ["M9", 218.705, 24.335],
  ["M9", 218.705, 28.335],
  ["M9", 74.955, 66.335],
  ["M9", 74.955, 70.335],
  ["M9", 74.955, 74.335],
  ["M9", 74.955, 78.335],
  ["M9", 68.705, 66.335],
  ["M9", 68.705, 70.335],
  ["M9", 68.705, 74.335],
  ["M9", 68.705, 78.335],
  ["M9", 174.955, 66.335],
  ["M9", 174.955, 70.335],
  ["M9", 174.955, 74.335],
  ["M9", 174.955, 78.335],
  ["M9", 168.705, 66.335],
  ["M9", 168.705, 70.335],
  ["M9", 168.705, 74.335],
  ["M9", 168.705, 78.335],
  ["M9", 274.955, 66.335],
  ["M9", 274.955, 70.335],
  ["M9", 274.955, 74.335],
  ["M9", 274.955, 78.335],
  ["M9", 268.705, 66.335],
  ["M9", 268.705, 70.335],
  ["M9", 268.705, 74.335],
  ["M9", 268.705, 78.335],
  ["M9", 24.955, 116.335],
  ["M9", 24.955, 120.335],
  ["M9", 24.955, 124.335],
  ["M9", 24.955, 128.335],
  ["M9", 18.705, 116.335],
  ["M9", 18.705, 120.335],
  ["M9", 18.705, 124.335],
  ["M9", 18.705, 128.335],
  ["M9", 124.955, 116.335],
  ["M9", 124.955, 120.335],
  ["M9", 124.955, 124.335],
  ["M9", 124.955, 128.335],
  ["M9", 118.705, 116.335],
  ["M9", 118.705, 120.335],
  ["M9", 118.705, 124.335],
  ["M9", 118.705, 128.335],
  ["M9", 74.955, 166.335],
  ["M9", 74.955, 170.335],
  ["M9", 74.955, 174.335],
  ["M9", 74.955, 178.335],
  ["M9", 68.705, 166.335],
  ["M9", 68.705, 170.335],
  ["M9", 68.705, 174.335],
  ["M9", 68.705, 178.335],
]
sources.VSS = [
  ["M9", 71.830, 16.335],
  ["M9", 71.830, 20.335],
  ["M9", 71.830, 24.335],
  ["M9", 71.830, 28.335],
  ["M9", 65.580, 16.335],
  ["M9", 65.580, 20.335],
  ["M9", 65.580, 24.335],
  ["M9", 65.580, 28.335],
  ["M9", 171.830, 16.335],
  ["M9", 171.830, 20.335],
  ["M9", 171.830, 24.335],
  ["M9", 171.830, 28.335],
  ["M9", 165.580, 16.335],
  ["M9", 165.580, 20.335],
  ["M9", 165.580, 24.335],
  ["M9", 165.580, 28.335],
  ["M9", 271.830, 16.335],
  ["M9", 271.830, 20.335],
  ["M9", 271.830, 24.335],
  ["M9", 271.830, 28.335],
  ["M9", 265.580, 16.335],
  ["M9", 265.580, 20.335],
  ["M9", 265.580, 24.335],
  ["M9", 265.580, 28.335],
  ["M9", 21.830, 66.335],
  ["M9", 21.830, 70.335],
  ["M9", 21.830, 74.335],
  ["M9", 21.830, 78.335],
  ["M9", 15.580, 66.335],
  ["M9", 15.580, 70.335],
  ["M9", 15.580, 74.335],
  ["M9", 15.580, 78.335],
  ["M9", 121.830, 66.335],
  ["M9", 121.830, 70.335],
  ["M9", 121.830, 74.335],
  ["M9", 121.830, 78.335],
  ["M9", 115.580, 66.335],
  ["M9", 115.580, 70.335],
  ["M9", 115.580, 74.335],
  ["M9", 115.580, 78.335],
  ["M9", 221.830, 66.335],
  ["M9", 221.830, 70.335],
  ["M9", 221.830, 74.335],
  ["M9", 221.830, 78.335],
  ["M9", 215.580, 66.335],
  ["M9", 215.580, 70.335],
  ["M9", 215.580, 74.335],
  ["M9", 215.580, 78.335],
  ["M9", 71.830, 116.335],
  ["M9", 71.830, 120.335],
  ["M9", 71.830, 124.335],
  ["M9", 71.830, 128.335],
  ["M9", 65.580, 116.335],
  ["M9", 65.580, 120.335],
  ["M9", 65.580, 124.335],
  ["M9", 65.580, 128.335],
  ["M9", 21.830, 166.335],
  ["M9", 21.830, 170.335],
  ["M9", 21.830, 174.335],
  ["M9", 21.830, 178.335],
  ["M9", 15.580, 166.335],
  ["M9", 15.580, 170.335],
  ["M9", 15.580, 174.335],
  ["M9", 15.580, 178.335],
  ["M9", 121.830, 166.335],
  ["M9", 121.830, 170.335],
  ["M9", 121.830, 174.335],
  ["M9", 121.830, 178.335],
  ["M9", 115.580, 166.335],
  ["M9", 115.580, 170.335],
  ["M9", 115.580, 174.335],
  ["M9", 115.580, 178.335],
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
