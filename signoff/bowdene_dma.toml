include = "signoff/bowdene_dma.limits.toml"
design = "design.json"

[files]
synth = "build/bowdene_dma/1_synth.v"
def = "build/bowdene_dma/6_final.def"
gds = "build/bowdene_dma/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bowdene_dma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bowdene_dma_shift.sdc"]

# PORTS
# The locked budgets name the interface ports in functional mode. Clocks, resets and
# test ports take the same driver and load as every port.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The scan ports carry no traffic in functional mode, but the first and last flop of
# each chain time against them, so they take the core ports' 300 ps. The two chains on
# clk_reg are given 1.8 ns in the SDC, which is no easier.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# CONSTANT PORTS
# Every burst is of whole 64-byte lines, so the AXI size, burst type, the low address bits and
# the upper length bits are fixed, and write IDs are queue slots under 64.
[[allow]]
what = "constant_output"
names = [
  "axr_araddr[0]", "axr_araddr[1]", "axr_araddr[2]", "axr_araddr[3]", "axr_araddr[4]", "axr_araddr[5]",
  "axr_arsize", "axr_arburst", "axr_arlen[2]", "axr_arlen[3]", "axr_arlen[4]", "axr_arlen[5]",
  "axr_arlen[6]", "axr_arlen[7]", "axw_awaddr[0]", "axw_awaddr[1]", "axw_awaddr[2]", "axw_awaddr[3]",
  "axw_awaddr[4]", "axw_awaddr[5]", "axw_awsize", "axw_awburst", "axw_awlen[2]", "axw_awlen[3]",
  "axw_awlen[4]", "axw_awlen[5]", "axw_awlen[6]", "axw_awlen[7]", "axw_awid[6]", "axw_awid[7]",
]
reason = "bursts of whole 64-byte lines (size 6, INCR, at most four beats) and write IDs under 64"

[[allow]]
what = "unread_input"
names = ["axw_bid[6]", "axw_bid[7]"]
reason = "write IDs are queue slots under 64, so a B response carries zero in these bits"

# MEMORIES
# The kit's fakeram model ORs a write into the old word, and the other three ship as
# empty stubs, so every macro is simulated with our own model.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after placement"

# CROSSINGS
# The AXI port layers, the register port and the destination side of the register
# crossing read a reset synchronizer's output through two flops of the same clock
# (core_reset_meta and dst_clear_meta, then core_reset_seen and dst_clear_seen). The
# search ends paths at the synchronizer's last stage, a register of that clock, so these
# pairs are not crossings to it, and an entry naming them fails as matching nothing.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by reset_sync in both clock domains"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer output inactive while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.u_cross.src_req", "u_reg_port.u_cross.dst_ack"]
reason = "request and acknowledge levels of the four-phase handshake between the register port and the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_engine.cpl_waiting"]
reason = "level that a completion record is waiting, read by the register port as a status bit and the interrupt"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.u_cross.src_hold", "u_reg_port.u_cross.dst_answer_hold"]
reason = "request and answer words, loaded before their level toggles and held until the other side has captured them"

# POWER SOURCES
# The chip's bumps stand on a 40 um array over the block, VDD and VSS alternating in a
# checkerboard. Each rail is fed at points on its M9 straps under its own 16 um bump pads,
# four along each strap. The flow writes these points with the grid (power_sources.toml in
# the results folder); they follow the outline and are written again when it changes.
[power]
sources.VDD = [
  ["M9", 22.760, 14.000], ["M9", 22.760, 18.000], ["M9", 22.760, 22.000], ["M9", 22.760, 26.000],
  ["M9", 17.160, 14.000], ["M9", 17.160, 18.000], ["M9", 17.160, 22.000], ["M9", 17.160, 26.000],
  ["M9", 22.760, 94.000], ["M9", 22.760, 98.000], ["M9", 22.760, 102.000], ["M9", 22.760, 106.000],
  ["M9", 17.160, 94.000], ["M9", 17.160, 98.000], ["M9", 17.160, 102.000], ["M9", 17.160, 106.000],
  ["M9", 22.760, 174.000], ["M9", 22.760, 178.000], ["M9", 22.760, 182.000], ["M9", 22.760, 186.000],
  ["M9", 17.160, 174.000], ["M9", 17.160, 178.000], ["M9", 17.160, 182.000], ["M9", 17.160, 186.000],
  ["M9", 67.560, 54.000], ["M9", 67.560, 58.000], ["M9", 67.560, 62.000], ["M9", 67.560, 66.000],
  ["M9", 61.960, 54.000], ["M9", 61.960, 58.000], ["M9", 61.960, 62.000], ["M9", 61.960, 66.000],
  ["M9", 56.360, 54.000], ["M9", 56.360, 58.000], ["M9", 56.360, 62.000], ["M9", 56.360, 66.000],
  ["M9", 67.560, 134.000], ["M9", 67.560, 138.000], ["M9", 67.560, 142.000], ["M9", 67.560, 146.000],
  ["M9", 61.960, 134.000], ["M9", 61.960, 138.000], ["M9", 61.960, 142.000], ["M9", 61.960, 146.000],
  ["M9", 56.360, 134.000], ["M9", 56.360, 138.000], ["M9", 56.360, 142.000], ["M9", 56.360, 146.000],
  ["M9", 67.560, 214.000], ["M9", 67.560, 218.000], ["M9", 61.960, 214.000], ["M9", 61.960, 218.000],
  ["M9", 56.360, 214.000], ["M9", 56.360, 218.000], ["M9", 106.760, 14.000], ["M9", 106.760, 18.000],
  ["M9", 106.760, 22.000], ["M9", 106.760, 26.000], ["M9", 101.160, 14.000], ["M9", 101.160, 18.000],
  ["M9", 101.160, 22.000], ["M9", 101.160, 26.000], ["M9", 95.560, 14.000], ["M9", 95.560, 18.000],
  ["M9", 95.560, 22.000], ["M9", 95.560, 26.000], ["M9", 106.760, 94.000], ["M9", 106.760, 98.000],
  ["M9", 106.760, 102.000], ["M9", 106.760, 106.000], ["M9", 101.160, 94.000], ["M9", 101.160, 98.000],
  ["M9", 101.160, 102.000], ["M9", 101.160, 106.000], ["M9", 95.560, 94.000], ["M9", 95.560, 98.000],
  ["M9", 95.560, 102.000], ["M9", 95.560, 106.000], ["M9", 106.760, 174.000], ["M9", 106.760, 178.000],
  ["M9", 106.760, 182.000], ["M9", 106.760, 186.000], ["M9", 101.160, 174.000], ["M9", 101.160, 178.000],
  ["M9", 101.160, 182.000], ["M9", 101.160, 186.000], ["M9", 95.560, 174.000], ["M9", 95.560, 178.000],
  ["M9", 95.560, 182.000], ["M9", 95.560, 186.000], ["M9", 145.960, 54.000], ["M9", 145.960, 58.000],
  ["M9", 145.960, 62.000], ["M9", 145.960, 66.000], ["M9", 140.360, 54.000], ["M9", 140.360, 58.000],
  ["M9", 140.360, 62.000], ["M9", 140.360, 66.000], ["M9", 134.760, 54.000], ["M9", 134.760, 58.000],
  ["M9", 134.760, 62.000], ["M9", 134.760, 66.000], ["M9", 145.960, 134.000], ["M9", 145.960, 138.000],
  ["M9", 145.960, 142.000], ["M9", 145.960, 146.000], ["M9", 140.360, 134.000], ["M9", 140.360, 138.000],
  ["M9", 140.360, 142.000], ["M9", 140.360, 146.000], ["M9", 134.760, 134.000], ["M9", 134.760, 138.000],
  ["M9", 134.760, 142.000], ["M9", 134.760, 146.000], ["M9", 145.960, 214.000], ["M9", 145.960, 218.000],
  ["M9", 140.360, 214.000], ["M9", 140.360, 218.000], ["M9", 134.760, 214.000], ["M9", 134.760, 218.000],
  ["M9", 185.160, 14.000], ["M9", 185.160, 18.000], ["M9", 185.160, 22.000], ["M9", 185.160, 26.000],
  ["M9", 179.560, 14.000], ["M9", 179.560, 18.000], ["M9", 179.560, 22.000], ["M9", 179.560, 26.000],
  ["M9", 173.960, 14.000], ["M9", 173.960, 18.000], ["M9", 173.960, 22.000], ["M9", 173.960, 26.000],
  ["M9", 185.160, 94.000], ["M9", 185.160, 98.000], ["M9", 185.160, 102.000], ["M9", 185.160, 106.000],
  ["M9", 179.560, 94.000], ["M9", 179.560, 98.000], ["M9", 179.560, 102.000], ["M9", 179.560, 106.000],
  ["M9", 173.960, 94.000], ["M9", 173.960, 98.000], ["M9", 173.960, 102.000], ["M9", 173.960, 106.000],
  ["M9", 185.160, 174.000], ["M9", 185.160, 178.000], ["M9", 185.160, 182.000], ["M9", 185.160, 186.000],
  ["M9", 179.560, 174.000], ["M9", 179.560, 178.000], ["M9", 179.560, 182.000], ["M9", 179.560, 186.000],
  ["M9", 173.960, 174.000], ["M9", 173.960, 178.000], ["M9", 173.960, 182.000], ["M9", 173.960, 186.000],
  ["M9", 224.360, 54.000], ["M9", 224.360, 58.000], ["M9", 224.360, 62.000], ["M9", 224.360, 66.000],
  ["M9", 218.760, 54.000], ["M9", 218.760, 58.000], ["M9", 218.760, 62.000], ["M9", 218.760, 66.000],
  ["M9", 213.160, 54.000], ["M9", 213.160, 58.000], ["M9", 213.160, 62.000], ["M9", 213.160, 66.000],
  ["M9", 224.360, 134.000], ["M9", 224.360, 138.000], ["M9", 224.360, 142.000], ["M9", 224.360, 146.000],
  ["M9", 218.760, 134.000], ["M9", 218.760, 138.000], ["M9", 218.760, 142.000], ["M9", 218.760, 146.000],
  ["M9", 213.160, 134.000], ["M9", 213.160, 138.000], ["M9", 213.160, 142.000], ["M9", 213.160, 146.000],
  ["M9", 224.360, 214.000], ["M9", 224.360, 218.000], ["M9", 218.760, 214.000], ["M9", 218.760, 218.000],
  ["M9", 213.160, 214.000], ["M9", 213.160, 218.000], ["M9", 263.560, 14.000], ["M9", 263.560, 18.000],
  ["M9", 263.560, 22.000], ["M9", 263.560, 26.000], ["M9", 257.960, 14.000], ["M9", 257.960, 18.000],
  ["M9", 257.960, 22.000], ["M9", 257.960, 26.000], ["M9", 252.360, 14.000], ["M9", 252.360, 18.000],
  ["M9", 252.360, 22.000], ["M9", 252.360, 26.000], ["M9", 263.560, 94.000], ["M9", 263.560, 98.000],
  ["M9", 263.560, 102.000], ["M9", 263.560, 106.000], ["M9", 257.960, 94.000], ["M9", 257.960, 98.000],
  ["M9", 257.960, 102.000], ["M9", 257.960, 106.000], ["M9", 252.360, 94.000], ["M9", 252.360, 98.000],
  ["M9", 252.360, 102.000], ["M9", 252.360, 106.000], ["M9", 263.560, 174.000], ["M9", 263.560, 178.000],
  ["M9", 263.560, 182.000], ["M9", 263.560, 186.000], ["M9", 257.960, 174.000], ["M9", 257.960, 178.000],
  ["M9", 257.960, 182.000], ["M9", 257.960, 186.000], ["M9", 252.360, 174.000], ["M9", 252.360, 178.000],
  ["M9", 252.360, 182.000], ["M9", 252.360, 186.000], ["M9", 302.760, 54.000], ["M9", 302.760, 58.000],
  ["M9", 302.760, 62.000], ["M9", 302.760, 66.000], ["M9", 297.160, 54.000], ["M9", 297.160, 58.000],
  ["M9", 297.160, 62.000], ["M9", 297.160, 66.000], ["M9", 302.760, 134.000], ["M9", 302.760, 138.000],
  ["M9", 302.760, 142.000], ["M9", 302.760, 146.000], ["M9", 297.160, 134.000], ["M9", 297.160, 138.000],
  ["M9", 297.160, 142.000], ["M9", 297.160, 146.000], ["M9", 302.760, 214.000], ["M9", 302.760, 218.000],
  ["M9", 297.160, 214.000], ["M9", 297.160, 218.000], ["M9", 347.560, 14.000], ["M9", 347.560, 18.000],
  ["M9", 347.560, 22.000], ["M9", 347.560, 26.000], ["M9", 341.960, 14.000], ["M9", 341.960, 18.000],
  ["M9", 341.960, 22.000], ["M9", 341.960, 26.000], ["M9", 336.360, 14.000], ["M9", 336.360, 18.000],
  ["M9", 336.360, 22.000], ["M9", 336.360, 26.000], ["M9", 347.560, 94.000], ["M9", 347.560, 98.000],
  ["M9", 347.560, 102.000], ["M9", 347.560, 106.000], ["M9", 341.960, 94.000], ["M9", 341.960, 98.000],
  ["M9", 341.960, 102.000], ["M9", 341.960, 106.000], ["M9", 336.360, 94.000], ["M9", 336.360, 98.000],
  ["M9", 336.360, 102.000], ["M9", 336.360, 106.000], ["M9", 347.560, 174.000], ["M9", 347.560, 178.000],
  ["M9", 347.560, 182.000], ["M9", 347.560, 186.000], ["M9", 341.960, 174.000], ["M9", 341.960, 178.000],
  ["M9", 341.960, 182.000], ["M9", 341.960, 186.000], ["M9", 336.360, 174.000], ["M9", 336.360, 178.000],
  ["M9", 336.360, 182.000], ["M9", 336.360, 186.000],
]
sources.VSS = [
  ["M9", 25.560, 54.000], ["M9", 25.560, 58.000], ["M9", 25.560, 62.000], ["M9", 25.560, 66.000],
  ["M9", 19.960, 54.000], ["M9", 19.960, 58.000], ["M9", 19.960, 62.000], ["M9", 19.960, 66.000],
  ["M9", 14.360, 54.000], ["M9", 14.360, 58.000], ["M9", 14.360, 62.000], ["M9", 14.360, 66.000],
  ["M9", 25.560, 134.000], ["M9", 25.560, 138.000], ["M9", 25.560, 142.000], ["M9", 25.560, 146.000],
  ["M9", 19.960, 134.000], ["M9", 19.960, 138.000], ["M9", 19.960, 142.000], ["M9", 19.960, 146.000],
  ["M9", 14.360, 134.000], ["M9", 14.360, 138.000], ["M9", 14.360, 142.000], ["M9", 14.360, 146.000],
  ["M9", 25.560, 214.000], ["M9", 25.560, 218.000], ["M9", 19.960, 214.000], ["M9", 19.960, 218.000],
  ["M9", 14.360, 214.000], ["M9", 14.360, 218.000], ["M9", 64.760, 14.000], ["M9", 64.760, 18.000],
  ["M9", 64.760, 22.000], ["M9", 64.760, 26.000], ["M9", 59.160, 14.000], ["M9", 59.160, 18.000],
  ["M9", 59.160, 22.000], ["M9", 59.160, 26.000], ["M9", 53.560, 14.000], ["M9", 53.560, 18.000],
  ["M9", 53.560, 22.000], ["M9", 53.560, 26.000], ["M9", 64.760, 94.000], ["M9", 64.760, 98.000],
  ["M9", 64.760, 102.000], ["M9", 64.760, 106.000], ["M9", 59.160, 94.000], ["M9", 59.160, 98.000],
  ["M9", 59.160, 102.000], ["M9", 59.160, 106.000], ["M9", 53.560, 94.000], ["M9", 53.560, 98.000],
  ["M9", 53.560, 102.000], ["M9", 53.560, 106.000], ["M9", 64.760, 174.000], ["M9", 64.760, 178.000],
  ["M9", 64.760, 182.000], ["M9", 64.760, 186.000], ["M9", 59.160, 174.000], ["M9", 59.160, 178.000],
  ["M9", 59.160, 182.000], ["M9", 59.160, 186.000], ["M9", 53.560, 174.000], ["M9", 53.560, 178.000],
  ["M9", 53.560, 182.000], ["M9", 53.560, 186.000], ["M9", 103.960, 54.000], ["M9", 103.960, 58.000],
  ["M9", 103.960, 62.000], ["M9", 103.960, 66.000], ["M9", 98.360, 54.000], ["M9", 98.360, 58.000],
  ["M9", 98.360, 62.000], ["M9", 98.360, 66.000], ["M9", 92.760, 54.000], ["M9", 92.760, 58.000],
  ["M9", 92.760, 62.000], ["M9", 92.760, 66.000], ["M9", 103.960, 134.000], ["M9", 103.960, 138.000],
  ["M9", 103.960, 142.000], ["M9", 103.960, 146.000], ["M9", 98.360, 134.000], ["M9", 98.360, 138.000],
  ["M9", 98.360, 142.000], ["M9", 98.360, 146.000], ["M9", 92.760, 134.000], ["M9", 92.760, 138.000],
  ["M9", 92.760, 142.000], ["M9", 92.760, 146.000], ["M9", 103.960, 214.000], ["M9", 103.960, 218.000],
  ["M9", 98.360, 214.000], ["M9", 98.360, 218.000], ["M9", 92.760, 214.000], ["M9", 92.760, 218.000],
  ["M9", 143.160, 14.000], ["M9", 143.160, 18.000], ["M9", 143.160, 22.000], ["M9", 143.160, 26.000],
  ["M9", 137.560, 14.000], ["M9", 137.560, 18.000], ["M9", 137.560, 22.000], ["M9", 137.560, 26.000],
  ["M9", 143.160, 94.000], ["M9", 143.160, 98.000], ["M9", 143.160, 102.000], ["M9", 143.160, 106.000],
  ["M9", 137.560, 94.000], ["M9", 137.560, 98.000], ["M9", 137.560, 102.000], ["M9", 137.560, 106.000],
  ["M9", 143.160, 174.000], ["M9", 143.160, 178.000], ["M9", 143.160, 182.000], ["M9", 143.160, 186.000],
  ["M9", 137.560, 174.000], ["M9", 137.560, 178.000], ["M9", 137.560, 182.000], ["M9", 137.560, 186.000],
  ["M9", 187.960, 54.000], ["M9", 187.960, 58.000], ["M9", 187.960, 62.000], ["M9", 187.960, 66.000],
  ["M9", 182.360, 54.000], ["M9", 182.360, 58.000], ["M9", 182.360, 62.000], ["M9", 182.360, 66.000],
  ["M9", 176.760, 54.000], ["M9", 176.760, 58.000], ["M9", 176.760, 62.000], ["M9", 176.760, 66.000],
  ["M9", 187.960, 134.000], ["M9", 187.960, 138.000], ["M9", 187.960, 142.000], ["M9", 187.960, 146.000],
  ["M9", 182.360, 134.000], ["M9", 182.360, 138.000], ["M9", 182.360, 142.000], ["M9", 182.360, 146.000],
  ["M9", 176.760, 134.000], ["M9", 176.760, 138.000], ["M9", 176.760, 142.000], ["M9", 176.760, 146.000],
  ["M9", 187.960, 214.000], ["M9", 187.960, 218.000], ["M9", 182.360, 214.000], ["M9", 182.360, 218.000],
  ["M9", 176.760, 214.000], ["M9", 176.760, 218.000], ["M9", 227.160, 14.000], ["M9", 227.160, 18.000],
  ["M9", 227.160, 22.000], ["M9", 227.160, 26.000], ["M9", 221.560, 14.000], ["M9", 221.560, 18.000],
  ["M9", 221.560, 22.000], ["M9", 221.560, 26.000], ["M9", 215.960, 14.000], ["M9", 215.960, 18.000],
  ["M9", 215.960, 22.000], ["M9", 215.960, 26.000], ["M9", 227.160, 94.000], ["M9", 227.160, 98.000],
  ["M9", 227.160, 102.000], ["M9", 227.160, 106.000], ["M9", 221.560, 94.000], ["M9", 221.560, 98.000],
  ["M9", 221.560, 102.000], ["M9", 221.560, 106.000], ["M9", 215.960, 94.000], ["M9", 215.960, 98.000],
  ["M9", 215.960, 102.000], ["M9", 215.960, 106.000], ["M9", 227.160, 174.000], ["M9", 227.160, 178.000],
  ["M9", 227.160, 182.000], ["M9", 227.160, 186.000], ["M9", 221.560, 174.000], ["M9", 221.560, 178.000],
  ["M9", 221.560, 182.000], ["M9", 221.560, 186.000], ["M9", 215.960, 174.000], ["M9", 215.960, 178.000],
  ["M9", 215.960, 182.000], ["M9", 215.960, 186.000], ["M9", 266.360, 54.000], ["M9", 266.360, 58.000],
  ["M9", 266.360, 62.000], ["M9", 266.360, 66.000], ["M9", 260.760, 54.000], ["M9", 260.760, 58.000],
  ["M9", 260.760, 62.000], ["M9", 260.760, 66.000], ["M9", 255.160, 54.000], ["M9", 255.160, 58.000],
  ["M9", 255.160, 62.000], ["M9", 255.160, 66.000], ["M9", 266.360, 134.000], ["M9", 266.360, 138.000],
  ["M9", 266.360, 142.000], ["M9", 266.360, 146.000], ["M9", 260.760, 134.000], ["M9", 260.760, 138.000],
  ["M9", 260.760, 142.000], ["M9", 260.760, 146.000], ["M9", 255.160, 134.000], ["M9", 255.160, 138.000],
  ["M9", 255.160, 142.000], ["M9", 255.160, 146.000], ["M9", 266.360, 214.000], ["M9", 266.360, 218.000],
  ["M9", 260.760, 214.000], ["M9", 260.760, 218.000], ["M9", 255.160, 214.000], ["M9", 255.160, 218.000],
  ["M9", 305.560, 14.000], ["M9", 305.560, 18.000], ["M9", 305.560, 22.000], ["M9", 305.560, 26.000],
  ["M9", 299.960, 14.000], ["M9", 299.960, 18.000], ["M9", 299.960, 22.000], ["M9", 299.960, 26.000],
  ["M9", 294.360, 14.000], ["M9", 294.360, 18.000], ["M9", 294.360, 22.000], ["M9", 294.360, 26.000],
  ["M9", 305.560, 94.000], ["M9", 305.560, 98.000], ["M9", 305.560, 102.000], ["M9", 305.560, 106.000],
  ["M9", 299.960, 94.000], ["M9", 299.960, 98.000], ["M9", 299.960, 102.000], ["M9", 299.960, 106.000],
  ["M9", 294.360, 94.000], ["M9", 294.360, 98.000], ["M9", 294.360, 102.000], ["M9", 294.360, 106.000],
  ["M9", 305.560, 174.000], ["M9", 305.560, 178.000], ["M9", 305.560, 182.000], ["M9", 305.560, 186.000],
  ["M9", 299.960, 174.000], ["M9", 299.960, 178.000], ["M9", 299.960, 182.000], ["M9", 299.960, 186.000],
  ["M9", 294.360, 174.000], ["M9", 294.360, 178.000], ["M9", 294.360, 182.000], ["M9", 294.360, 186.000],
  ["M9", 344.760, 54.000], ["M9", 344.760, 58.000], ["M9", 344.760, 62.000], ["M9", 344.760, 66.000],
  ["M9", 339.160, 54.000], ["M9", 339.160, 58.000], ["M9", 339.160, 62.000], ["M9", 339.160, 66.000],
  ["M9", 333.560, 54.000], ["M9", 333.560, 58.000], ["M9", 333.560, 62.000], ["M9", 333.560, 66.000],
  ["M9", 344.760, 134.000], ["M9", 344.760, 138.000], ["M9", 344.760, 142.000], ["M9", 344.760, 146.000],
  ["M9", 339.160, 134.000], ["M9", 339.160, 138.000], ["M9", 339.160, 142.000], ["M9", 339.160, 146.000],
  ["M9", 333.560, 134.000], ["M9", 333.560, 138.000], ["M9", 333.560, 142.000], ["M9", 333.560, 146.000],
  ["M9", 344.760, 214.000], ["M9", 344.760, 218.000], ["M9", 339.160, 214.000], ["M9", 339.160, 218.000],
  ["M9", 333.560, 214.000], ["M9", 333.560, 218.000],
]
