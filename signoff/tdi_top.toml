# tdi_top: spine logic, descriptor memories and the four slices
include = "signoff/tdi_top.limits.toml"
design = "designs/tdi_top.json"

# The flat top holds four slices of about 42,000 cells each.
patience = 4

# the slice's views as its own flow writes them
[vars]
slice_views = "build/tdi_slice"

[files]
synth = "build/tdi_top/synth.v"
odb = "build/tdi_top/final.odb"
gds = "build/tdi_top/final.gds"

# Modes
# The SDC takes its mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/tdi_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tdi_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdi_top.sdc"]

# Ports
# Drivers and loads as the SDC sets them. In shift the ingress and LDPC ports
# keep their functional budgets against the 10 ns clock.
[[timing.port]]
name = "in*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ldpc*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
load_ff = 8

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Macros
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "tdi_slice"
lef = "$slice_views/tdi_slice.lef"
gds = "$slice_views/final.gds"
lib = { slow = "$slice_views/tdi_slice_slow.lib", typical = "$slice_views/tdi_slice_typical.lib", fast = "$slice_views/tdi_slice_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops at the floorplan and stitches its four chains after global placement, and scan_en and scan_mode are low in functional operation"

[[allow]]
what = "latch"
names = ["scan_lockup_pclk"]
reason = "lockup latch between the pclk flops and the clk flops of the last top chain"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["ldpc0_tag[15]", "ldpc1_tag[15]"]
reason = "egress tag bit 15 is reserved and always 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pstrb", "apb_pprot", "in0_tag[15]", "in1_tag[15]", "in2_tag[15]", "in3_tag[15]"]
reason = "APB takes word accesses with full-word writes and no protection levels, and ingress tag bit 15 is reserved and ignored"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "both resets are asserted asynchronously at the pins and reach the logic only through the reset synchronizers of clk and pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers with the pins, which the test controller holds inactive through shift"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "mbist"]
reason = "scan_in moves only in shift, and func and mbist hold scan_en low, so the slices' scan inputs see a static pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_toggle_q*", "u_apb.apb_clear_req_q*", "u_apb.apb_clear_ack_q*"]
reason = "APB request toggle and link-clear handshake from pclk into clk, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_toggle_q*", "u_apb.core_clear_req_q*", "u_apb.core_clear_ack_q*"]
reason = "APB acknowledge toggle and link-clear handshake from clk into pclk, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write_q*", "u_apb.hold_addr_q*", "u_apb.hold_wdata_q*"]
reason = "held while the request is in flight, and the clk side takes them through a clock gate enabled by the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata*", "u_regs.access_error*"]
reason = "written only when the core answers an access, before it toggles the acknowledge, and kept through a core reset; the pclk side takes them on completion, which follows the synchronized acknowledge, and the core answers no new access until the pclk side has ended this one"

# Supply bumps
# Each rail has a bump every 50 um in both directions, the VDD and VSS arrays
# half a pitch apart. Every M9 strap that a bump's 16 um pad covers is fed at
# the pad's centre line and 6 um above and below it. The points below are
# generated: `make top-bumps` prints them with flow/top/bumps.tcl from the
# top's floorplan and writes them here, and must run again whenever the die
# or the grid changes.
[power]
# VDD: 48 bumps, 368 feed points
sources.VDD = [
  ["M9", 17.000, 9.195], ["M9", 17.000, 15.195], ["M9", 11.000, 9.195], ["M9", 11.000, 15.195],
  ["M9", 5.000, 9.195], ["M9", 5.000, 15.195], ["M9", 17.000, 53.195], ["M9", 17.000, 59.195],
  ["M9", 17.000, 65.195], ["M9", 11.000, 53.195], ["M9", 11.000, 59.195], ["M9", 11.000, 65.195],
  ["M9", 5.000, 53.195], ["M9", 5.000, 59.195], ["M9", 5.000, 65.195], ["M9", 17.000, 103.195],
  ["M9", 17.000, 109.195], ["M9", 17.000, 115.195], ["M9", 11.000, 103.195], ["M9", 11.000, 109.195],
  ["M9", 11.000, 115.195], ["M9", 5.000, 103.195], ["M9", 5.000, 109.195], ["M9", 5.000, 115.195],
  ["M9", 17.000, 153.195], ["M9", 17.000, 159.195], ["M9", 17.000, 165.195], ["M9", 11.000, 153.195],
  ["M9", 11.000, 159.195], ["M9", 11.000, 165.195], ["M9", 5.000, 153.195], ["M9", 5.000, 159.195],
  ["M9", 5.000, 165.195], ["M9", 17.000, 203.195], ["M9", 17.000, 209.195], ["M9", 17.000, 215.195],
  ["M9", 11.000, 203.195], ["M9", 11.000, 209.195], ["M9", 11.000, 215.195], ["M9", 5.000, 203.195],
  ["M9", 5.000, 209.195], ["M9", 5.000, 215.195], ["M9", 17.000, 253.195], ["M9", 17.000, 259.195],
  ["M9", 17.000, 265.195], ["M9", 11.000, 253.195], ["M9", 11.000, 259.195], ["M9", 11.000, 265.195],
  ["M9", 5.000, 253.195], ["M9", 5.000, 259.195], ["M9", 5.000, 265.195], ["M9", 17.000, 303.195],
  ["M9", 17.000, 309.195], ["M9", 17.000, 315.195], ["M9", 11.000, 303.195], ["M9", 11.000, 309.195],
  ["M9", 11.000, 315.195], ["M9", 5.000, 303.195], ["M9", 5.000, 309.195], ["M9", 5.000, 315.195],
  ["M9", 17.000, 353.195], ["M9", 17.000, 359.195], ["M9", 17.000, 365.195], ["M9", 11.000, 353.195],
  ["M9", 11.000, 359.195], ["M9", 11.000, 365.195], ["M9", 5.000, 353.195], ["M9", 5.000, 359.195],
  ["M9", 5.000, 365.195], ["M9", 65.000, 9.195], ["M9", 65.000, 15.195], ["M9", 59.000, 9.195],
  ["M9", 59.000, 15.195], ["M9", 53.000, 9.195], ["M9", 53.000, 15.195], ["M9", 65.000, 53.195],
  ["M9", 65.000, 59.195], ["M9", 65.000, 65.195], ["M9", 59.000, 53.195], ["M9", 59.000, 59.195],
  ["M9", 59.000, 65.195], ["M9", 53.000, 53.195], ["M9", 53.000, 59.195], ["M9", 53.000, 65.195],
  ["M9", 65.000, 103.195], ["M9", 65.000, 109.195], ["M9", 65.000, 115.195], ["M9", 59.000, 103.195],
  ["M9", 59.000, 109.195], ["M9", 59.000, 115.195], ["M9", 53.000, 103.195], ["M9", 53.000, 109.195],
  ["M9", 53.000, 115.195], ["M9", 65.000, 153.195], ["M9", 65.000, 159.195], ["M9", 65.000, 165.195],
  ["M9", 59.000, 153.195], ["M9", 59.000, 159.195], ["M9", 59.000, 165.195], ["M9", 53.000, 153.195],
  ["M9", 53.000, 159.195], ["M9", 53.000, 165.195], ["M9", 65.000, 203.195], ["M9", 65.000, 209.195],
  ["M9", 65.000, 215.195], ["M9", 59.000, 203.195], ["M9", 59.000, 209.195], ["M9", 59.000, 215.195],
  ["M9", 53.000, 203.195], ["M9", 53.000, 209.195], ["M9", 53.000, 215.195], ["M9", 65.000, 253.195],
  ["M9", 65.000, 259.195], ["M9", 65.000, 265.195], ["M9", 59.000, 253.195], ["M9", 59.000, 259.195],
  ["M9", 59.000, 265.195], ["M9", 53.000, 253.195], ["M9", 53.000, 259.195], ["M9", 53.000, 265.195],
  ["M9", 65.000, 303.195], ["M9", 65.000, 309.195], ["M9", 65.000, 315.195], ["M9", 59.000, 303.195],
  ["M9", 59.000, 309.195], ["M9", 59.000, 315.195], ["M9", 53.000, 303.195], ["M9", 53.000, 309.195],
  ["M9", 53.000, 315.195], ["M9", 65.000, 353.195], ["M9", 65.000, 359.195], ["M9", 65.000, 365.195],
  ["M9", 59.000, 353.195], ["M9", 59.000, 359.195], ["M9", 59.000, 365.195], ["M9", 53.000, 353.195],
  ["M9", 53.000, 359.195], ["M9", 53.000, 365.195], ["M9", 113.000, 9.195], ["M9", 113.000, 15.195],
  ["M9", 107.000, 9.195], ["M9", 107.000, 15.195], ["M9", 113.000, 53.195], ["M9", 113.000, 59.195],
  ["M9", 113.000, 65.195], ["M9", 107.000, 53.195], ["M9", 107.000, 59.195], ["M9", 107.000, 65.195],
  ["M9", 113.000, 103.195], ["M9", 113.000, 109.195], ["M9", 113.000, 115.195], ["M9", 107.000, 103.195],
  ["M9", 107.000, 109.195], ["M9", 107.000, 115.195], ["M9", 113.000, 153.195], ["M9", 113.000, 159.195],
  ["M9", 113.000, 165.195], ["M9", 107.000, 153.195], ["M9", 107.000, 159.195], ["M9", 107.000, 165.195],
  ["M9", 113.000, 203.195], ["M9", 113.000, 209.195], ["M9", 113.000, 215.195], ["M9", 107.000, 203.195],
  ["M9", 107.000, 209.195], ["M9", 107.000, 215.195], ["M9", 113.000, 253.195], ["M9", 113.000, 259.195],
  ["M9", 113.000, 265.195], ["M9", 107.000, 253.195], ["M9", 107.000, 259.195], ["M9", 107.000, 265.195],
  ["M9", 113.000, 303.195], ["M9", 113.000, 309.195], ["M9", 113.000, 315.195], ["M9", 107.000, 303.195],
  ["M9", 107.000, 309.195], ["M9", 107.000, 315.195], ["M9", 113.000, 353.195], ["M9", 113.000, 359.195],
  ["M9", 113.000, 365.195], ["M9", 107.000, 353.195], ["M9", 107.000, 359.195], ["M9", 107.000, 365.195],
  ["M9", 167.000, 9.195], ["M9", 167.000, 15.195], ["M9", 161.000, 9.195], ["M9", 161.000, 15.195],
  ["M9", 155.000, 9.195], ["M9", 155.000, 15.195], ["M9", 167.000, 53.195], ["M9", 167.000, 59.195],
  ["M9", 167.000, 65.195], ["M9", 161.000, 53.195], ["M9", 161.000, 59.195], ["M9", 161.000, 65.195],
  ["M9", 155.000, 53.195], ["M9", 155.000, 59.195], ["M9", 155.000, 65.195], ["M9", 167.000, 103.195],
  ["M9", 167.000, 109.195], ["M9", 167.000, 115.195], ["M9", 161.000, 103.195], ["M9", 161.000, 109.195],
  ["M9", 161.000, 115.195], ["M9", 155.000, 103.195], ["M9", 155.000, 109.195], ["M9", 155.000, 115.195],
  ["M9", 167.000, 153.195], ["M9", 167.000, 159.195], ["M9", 167.000, 165.195], ["M9", 161.000, 153.195],
  ["M9", 161.000, 159.195], ["M9", 161.000, 165.195], ["M9", 155.000, 153.195], ["M9", 155.000, 159.195],
  ["M9", 155.000, 165.195], ["M9", 167.000, 203.195], ["M9", 167.000, 209.195], ["M9", 167.000, 215.195],
  ["M9", 161.000, 203.195], ["M9", 161.000, 209.195], ["M9", 161.000, 215.195], ["M9", 155.000, 203.195],
  ["M9", 155.000, 209.195], ["M9", 155.000, 215.195], ["M9", 167.000, 253.195], ["M9", 167.000, 259.195],
  ["M9", 167.000, 265.195], ["M9", 161.000, 253.195], ["M9", 161.000, 259.195], ["M9", 161.000, 265.195],
  ["M9", 155.000, 253.195], ["M9", 155.000, 259.195], ["M9", 155.000, 265.195], ["M9", 167.000, 303.195],
  ["M9", 167.000, 309.195], ["M9", 167.000, 315.195], ["M9", 161.000, 303.195], ["M9", 161.000, 309.195],
  ["M9", 161.000, 315.195], ["M9", 155.000, 303.195], ["M9", 155.000, 309.195], ["M9", 155.000, 315.195],
  ["M9", 167.000, 353.195], ["M9", 167.000, 359.195], ["M9", 167.000, 365.195], ["M9", 161.000, 353.195],
  ["M9", 161.000, 359.195], ["M9", 161.000, 365.195], ["M9", 155.000, 353.195], ["M9", 155.000, 359.195],
  ["M9", 155.000, 365.195], ["M9", 215.000, 9.195], ["M9", 215.000, 15.195], ["M9", 209.000, 9.195],
  ["M9", 209.000, 15.195], ["M9", 203.000, 9.195], ["M9", 203.000, 15.195], ["M9", 215.000, 53.195],
  ["M9", 215.000, 59.195], ["M9", 215.000, 65.195], ["M9", 209.000, 53.195], ["M9", 209.000, 59.195],
  ["M9", 209.000, 65.195], ["M9", 203.000, 53.195], ["M9", 203.000, 59.195], ["M9", 203.000, 65.195],
  ["M9", 215.000, 103.195], ["M9", 215.000, 109.195], ["M9", 215.000, 115.195], ["M9", 209.000, 103.195],
  ["M9", 209.000, 109.195], ["M9", 209.000, 115.195], ["M9", 203.000, 103.195], ["M9", 203.000, 109.195],
  ["M9", 203.000, 115.195], ["M9", 215.000, 153.195], ["M9", 215.000, 159.195], ["M9", 215.000, 165.195],
  ["M9", 209.000, 153.195], ["M9", 209.000, 159.195], ["M9", 209.000, 165.195], ["M9", 203.000, 153.195],
  ["M9", 203.000, 159.195], ["M9", 203.000, 165.195], ["M9", 215.000, 203.195], ["M9", 215.000, 209.195],
  ["M9", 215.000, 215.195], ["M9", 209.000, 203.195], ["M9", 209.000, 209.195], ["M9", 209.000, 215.195],
  ["M9", 203.000, 203.195], ["M9", 203.000, 209.195], ["M9", 203.000, 215.195], ["M9", 215.000, 253.195],
  ["M9", 215.000, 259.195], ["M9", 215.000, 265.195], ["M9", 209.000, 253.195], ["M9", 209.000, 259.195],
  ["M9", 209.000, 265.195], ["M9", 203.000, 253.195], ["M9", 203.000, 259.195], ["M9", 203.000, 265.195],
  ["M9", 215.000, 303.195], ["M9", 215.000, 309.195], ["M9", 215.000, 315.195], ["M9", 209.000, 303.195],
  ["M9", 209.000, 309.195], ["M9", 209.000, 315.195], ["M9", 203.000, 303.195], ["M9", 203.000, 309.195],
  ["M9", 203.000, 315.195], ["M9", 215.000, 353.195], ["M9", 215.000, 359.195], ["M9", 215.000, 365.195],
  ["M9", 209.000, 353.195], ["M9", 209.000, 359.195], ["M9", 209.000, 365.195], ["M9", 203.000, 353.195],
  ["M9", 203.000, 359.195], ["M9", 203.000, 365.195], ["M9", 263.000, 9.195], ["M9", 263.000, 15.195],
  ["M9", 257.000, 9.195], ["M9", 257.000, 15.195], ["M9", 263.000, 53.195], ["M9", 263.000, 59.195],
  ["M9", 263.000, 65.195], ["M9", 257.000, 53.195], ["M9", 257.000, 59.195], ["M9", 257.000, 65.195],
  ["M9", 263.000, 103.195], ["M9", 263.000, 109.195], ["M9", 263.000, 115.195], ["M9", 257.000, 103.195],
  ["M9", 257.000, 109.195], ["M9", 257.000, 115.195], ["M9", 263.000, 153.195], ["M9", 263.000, 159.195],
  ["M9", 263.000, 165.195], ["M9", 257.000, 153.195], ["M9", 257.000, 159.195], ["M9", 257.000, 165.195],
  ["M9", 263.000, 203.195], ["M9", 263.000, 209.195], ["M9", 263.000, 215.195], ["M9", 257.000, 203.195],
  ["M9", 257.000, 209.195], ["M9", 257.000, 215.195], ["M9", 263.000, 253.195], ["M9", 263.000, 259.195],
  ["M9", 263.000, 265.195], ["M9", 257.000, 253.195], ["M9", 257.000, 259.195], ["M9", 257.000, 265.195],
  ["M9", 263.000, 303.195], ["M9", 263.000, 309.195], ["M9", 263.000, 315.195], ["M9", 257.000, 303.195],
  ["M9", 257.000, 309.195], ["M9", 257.000, 315.195], ["M9", 263.000, 353.195], ["M9", 263.000, 359.195],
  ["M9", 263.000, 365.195], ["M9", 257.000, 353.195], ["M9", 257.000, 359.195], ["M9", 257.000, 365.195],
]
# VSS: 40 bumps, 312 feed points
sources.VSS = [
  ["M9", 38.000, 28.195], ["M9", 38.000, 34.195], ["M9", 38.000, 40.195], ["M9", 32.000, 28.195],
  ["M9", 32.000, 34.195], ["M9", 32.000, 40.195], ["M9", 38.000, 78.195], ["M9", 38.000, 84.195],
  ["M9", 38.000, 90.195], ["M9", 32.000, 78.195], ["M9", 32.000, 84.195], ["M9", 32.000, 90.195],
  ["M9", 38.000, 128.195], ["M9", 38.000, 134.195], ["M9", 38.000, 140.195], ["M9", 32.000, 128.195],
  ["M9", 32.000, 134.195], ["M9", 32.000, 140.195], ["M9", 38.000, 178.195], ["M9", 38.000, 184.195],
  ["M9", 38.000, 190.195], ["M9", 32.000, 178.195], ["M9", 32.000, 184.195], ["M9", 32.000, 190.195],
  ["M9", 38.000, 228.195], ["M9", 38.000, 234.195], ["M9", 38.000, 240.195], ["M9", 32.000, 228.195],
  ["M9", 32.000, 234.195], ["M9", 32.000, 240.195], ["M9", 38.000, 278.195], ["M9", 38.000, 284.195],
  ["M9", 38.000, 290.195], ["M9", 32.000, 278.195], ["M9", 32.000, 284.195], ["M9", 32.000, 290.195],
  ["M9", 38.000, 328.195], ["M9", 38.000, 334.195], ["M9", 38.000, 340.195], ["M9", 32.000, 328.195],
  ["M9", 32.000, 334.195], ["M9", 32.000, 340.195], ["M9", 38.000, 378.195], ["M9", 38.000, 384.195],
  ["M9", 38.000, 390.195], ["M9", 32.000, 378.195], ["M9", 32.000, 384.195], ["M9", 32.000, 390.195],
  ["M9", 92.000, 28.195], ["M9", 92.000, 34.195], ["M9", 92.000, 40.195], ["M9", 86.000, 28.195],
  ["M9", 86.000, 34.195], ["M9", 86.000, 40.195], ["M9", 80.000, 28.195], ["M9", 80.000, 34.195],
  ["M9", 80.000, 40.195], ["M9", 92.000, 78.195], ["M9", 92.000, 84.195], ["M9", 92.000, 90.195],
  ["M9", 86.000, 78.195], ["M9", 86.000, 84.195], ["M9", 86.000, 90.195], ["M9", 80.000, 78.195],
  ["M9", 80.000, 84.195], ["M9", 80.000, 90.195], ["M9", 92.000, 128.195], ["M9", 92.000, 134.195],
  ["M9", 92.000, 140.195], ["M9", 86.000, 128.195], ["M9", 86.000, 134.195], ["M9", 86.000, 140.195],
  ["M9", 80.000, 128.195], ["M9", 80.000, 134.195], ["M9", 80.000, 140.195], ["M9", 92.000, 178.195],
  ["M9", 92.000, 184.195], ["M9", 92.000, 190.195], ["M9", 86.000, 178.195], ["M9", 86.000, 184.195],
  ["M9", 86.000, 190.195], ["M9", 80.000, 178.195], ["M9", 80.000, 184.195], ["M9", 80.000, 190.195],
  ["M9", 92.000, 228.195], ["M9", 92.000, 234.195], ["M9", 92.000, 240.195], ["M9", 86.000, 228.195],
  ["M9", 86.000, 234.195], ["M9", 86.000, 240.195], ["M9", 80.000, 228.195], ["M9", 80.000, 234.195],
  ["M9", 80.000, 240.195], ["M9", 92.000, 278.195], ["M9", 92.000, 284.195], ["M9", 92.000, 290.195],
  ["M9", 86.000, 278.195], ["M9", 86.000, 284.195], ["M9", 86.000, 290.195], ["M9", 80.000, 278.195],
  ["M9", 80.000, 284.195], ["M9", 80.000, 290.195], ["M9", 92.000, 328.195], ["M9", 92.000, 334.195],
  ["M9", 92.000, 340.195], ["M9", 86.000, 328.195], ["M9", 86.000, 334.195], ["M9", 86.000, 340.195],
  ["M9", 80.000, 328.195], ["M9", 80.000, 334.195], ["M9", 80.000, 340.195], ["M9", 92.000, 378.195],
  ["M9", 92.000, 384.195], ["M9", 92.000, 390.195], ["M9", 86.000, 378.195], ["M9", 86.000, 384.195],
  ["M9", 86.000, 390.195], ["M9", 80.000, 378.195], ["M9", 80.000, 384.195], ["M9", 80.000, 390.195],
  ["M9", 140.000, 28.195], ["M9", 140.000, 34.195], ["M9", 140.000, 40.195], ["M9", 134.000, 28.195],
  ["M9", 134.000, 34.195], ["M9", 134.000, 40.195], ["M9", 128.000, 28.195], ["M9", 128.000, 34.195],
  ["M9", 128.000, 40.195], ["M9", 140.000, 78.195], ["M9", 140.000, 84.195], ["M9", 140.000, 90.195],
  ["M9", 134.000, 78.195], ["M9", 134.000, 84.195], ["M9", 134.000, 90.195], ["M9", 128.000, 78.195],
  ["M9", 128.000, 84.195], ["M9", 128.000, 90.195], ["M9", 140.000, 128.195], ["M9", 140.000, 134.195],
  ["M9", 140.000, 140.195], ["M9", 134.000, 128.195], ["M9", 134.000, 134.195], ["M9", 134.000, 140.195],
  ["M9", 128.000, 128.195], ["M9", 128.000, 134.195], ["M9", 128.000, 140.195], ["M9", 140.000, 178.195],
  ["M9", 140.000, 184.195], ["M9", 140.000, 190.195], ["M9", 134.000, 178.195], ["M9", 134.000, 184.195],
  ["M9", 134.000, 190.195], ["M9", 128.000, 178.195], ["M9", 128.000, 184.195], ["M9", 128.000, 190.195],
  ["M9", 140.000, 228.195], ["M9", 140.000, 234.195], ["M9", 140.000, 240.195], ["M9", 134.000, 228.195],
  ["M9", 134.000, 234.195], ["M9", 134.000, 240.195], ["M9", 128.000, 228.195], ["M9", 128.000, 234.195],
  ["M9", 128.000, 240.195], ["M9", 140.000, 278.195], ["M9", 140.000, 284.195], ["M9", 140.000, 290.195],
  ["M9", 134.000, 278.195], ["M9", 134.000, 284.195], ["M9", 134.000, 290.195], ["M9", 128.000, 278.195],
  ["M9", 128.000, 284.195], ["M9", 128.000, 290.195], ["M9", 140.000, 328.195], ["M9", 140.000, 334.195],
  ["M9", 140.000, 340.195], ["M9", 134.000, 328.195], ["M9", 134.000, 334.195], ["M9", 134.000, 340.195],
  ["M9", 128.000, 328.195], ["M9", 128.000, 334.195], ["M9", 128.000, 340.195], ["M9", 140.000, 378.195],
  ["M9", 140.000, 384.195], ["M9", 140.000, 390.195], ["M9", 134.000, 378.195], ["M9", 134.000, 384.195],
  ["M9", 134.000, 390.195], ["M9", 128.000, 378.195], ["M9", 128.000, 384.195], ["M9", 128.000, 390.195],
  ["M9", 188.000, 28.195], ["M9", 188.000, 34.195], ["M9", 188.000, 40.195], ["M9", 182.000, 28.195],
  ["M9", 182.000, 34.195], ["M9", 182.000, 40.195], ["M9", 188.000, 78.195], ["M9", 188.000, 84.195],
  ["M9", 188.000, 90.195], ["M9", 182.000, 78.195], ["M9", 182.000, 84.195], ["M9", 182.000, 90.195],
  ["M9", 188.000, 128.195], ["M9", 188.000, 134.195], ["M9", 188.000, 140.195], ["M9", 182.000, 128.195],
  ["M9", 182.000, 134.195], ["M9", 182.000, 140.195], ["M9", 188.000, 178.195], ["M9", 188.000, 184.195],
  ["M9", 188.000, 190.195], ["M9", 182.000, 178.195], ["M9", 182.000, 184.195], ["M9", 182.000, 190.195],
  ["M9", 188.000, 228.195], ["M9", 188.000, 234.195], ["M9", 188.000, 240.195], ["M9", 182.000, 228.195],
  ["M9", 182.000, 234.195], ["M9", 182.000, 240.195], ["M9", 188.000, 278.195], ["M9", 188.000, 284.195],
  ["M9", 188.000, 290.195], ["M9", 182.000, 278.195], ["M9", 182.000, 284.195], ["M9", 182.000, 290.195],
  ["M9", 188.000, 328.195], ["M9", 188.000, 334.195], ["M9", 188.000, 340.195], ["M9", 182.000, 328.195],
  ["M9", 182.000, 334.195], ["M9", 182.000, 340.195], ["M9", 188.000, 378.195], ["M9", 188.000, 384.195],
  ["M9", 188.000, 390.195], ["M9", 182.000, 378.195], ["M9", 182.000, 384.195], ["M9", 182.000, 390.195],
  ["M9", 242.000, 28.195], ["M9", 242.000, 34.195], ["M9", 242.000, 40.195], ["M9", 236.000, 28.195],
  ["M9", 236.000, 34.195], ["M9", 236.000, 40.195], ["M9", 230.000, 28.195], ["M9", 230.000, 34.195],
  ["M9", 230.000, 40.195], ["M9", 242.000, 78.195], ["M9", 242.000, 84.195], ["M9", 242.000, 90.195],
  ["M9", 236.000, 78.195], ["M9", 236.000, 84.195], ["M9", 236.000, 90.195], ["M9", 230.000, 78.195],
  ["M9", 230.000, 84.195], ["M9", 230.000, 90.195], ["M9", 242.000, 128.195], ["M9", 242.000, 134.195],
  ["M9", 242.000, 140.195], ["M9", 236.000, 128.195], ["M9", 236.000, 134.195], ["M9", 236.000, 140.195],
  ["M9", 230.000, 128.195], ["M9", 230.000, 134.195], ["M9", 230.000, 140.195], ["M9", 242.000, 178.195],
  ["M9", 242.000, 184.195], ["M9", 242.000, 190.195], ["M9", 236.000, 178.195], ["M9", 236.000, 184.195],
  ["M9", 236.000, 190.195], ["M9", 230.000, 178.195], ["M9", 230.000, 184.195], ["M9", 230.000, 190.195],
  ["M9", 242.000, 228.195], ["M9", 242.000, 234.195], ["M9", 242.000, 240.195], ["M9", 236.000, 228.195],
  ["M9", 236.000, 234.195], ["M9", 236.000, 240.195], ["M9", 230.000, 228.195], ["M9", 230.000, 234.195],
  ["M9", 230.000, 240.195], ["M9", 242.000, 278.195], ["M9", 242.000, 284.195], ["M9", 242.000, 290.195],
  ["M9", 236.000, 278.195], ["M9", 236.000, 284.195], ["M9", 236.000, 290.195], ["M9", 230.000, 278.195],
  ["M9", 230.000, 284.195], ["M9", 230.000, 290.195], ["M9", 242.000, 328.195], ["M9", 242.000, 334.195],
  ["M9", 242.000, 340.195], ["M9", 236.000, 328.195], ["M9", 236.000, 334.195], ["M9", 236.000, 340.195],
  ["M9", 230.000, 328.195], ["M9", 230.000, 334.195], ["M9", 230.000, 340.195], ["M9", 242.000, 378.195],
  ["M9", 242.000, 384.195], ["M9", 242.000, 390.195], ["M9", 236.000, 378.195], ["M9", 236.000, 384.195],
  ["M9", 236.000, 390.195], ["M9", 230.000, 378.195], ["M9", 230.000, 384.195], ["M9", 230.000, 390.195],
]

# Coverage
[[coverage.exclude]]
module = "tdi_slice_config"
text = ["end else if (is_slice_drops) begin"]
reason = "the top forwards to a slice only CARRIER_CFG, CARRIER_STATUS and SLICE_DROPS, so no APB access reaches a slice with an unmapped word; the slice's own bench covers that branch"
