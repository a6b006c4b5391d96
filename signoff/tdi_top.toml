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
reason = "held until the acknowledge toggle is through, and the pclk side takes them on completion, which follows the synchronized acknowledge"

# Supply bumps
# Each rail has a bump every 50 um in both directions, the VDD and VSS arrays
# half a pitch apart. Every M9 strap that a bump's 16 um pad covers is fed at
# the pad's centre line and 6 um above and below it. The points below were
# printed by flow/top/bumps.tcl from the floorplan of top-floorplan-4 and must
# be printed again whenever the die or the grid changes.
[power]
# VDD: 48 bumps, 384 feed points
sources.VDD = [
  ["M9", 17.000, 6.435], ["M9", 17.000, 12.435], ["M9", 17.000, 18.435], ["M9", 11.000, 6.435],
  ["M9", 11.000, 12.435], ["M9", 11.000, 18.435], ["M9", 5.000, 6.435], ["M9", 5.000, 12.435],
  ["M9", 5.000, 18.435], ["M9", 17.000, 56.435], ["M9", 17.000, 62.435], ["M9", 17.000, 68.435],
  ["M9", 11.000, 56.435], ["M9", 11.000, 62.435], ["M9", 11.000, 68.435], ["M9", 5.000, 56.435],
  ["M9", 5.000, 62.435], ["M9", 5.000, 68.435], ["M9", 17.000, 106.435], ["M9", 17.000, 112.435],
  ["M9", 17.000, 118.435], ["M9", 11.000, 106.435], ["M9", 11.000, 112.435], ["M9", 11.000, 118.435],
  ["M9", 5.000, 106.435], ["M9", 5.000, 112.435], ["M9", 5.000, 118.435], ["M9", 17.000, 156.435],
  ["M9", 17.000, 162.435], ["M9", 17.000, 168.435], ["M9", 11.000, 156.435], ["M9", 11.000, 162.435],
  ["M9", 11.000, 168.435], ["M9", 5.000, 156.435], ["M9", 5.000, 162.435], ["M9", 5.000, 168.435],
  ["M9", 17.000, 206.435], ["M9", 17.000, 212.435], ["M9", 17.000, 218.435], ["M9", 11.000, 206.435],
  ["M9", 11.000, 212.435], ["M9", 11.000, 218.435], ["M9", 5.000, 206.435], ["M9", 5.000, 212.435],
  ["M9", 5.000, 218.435], ["M9", 17.000, 256.435], ["M9", 17.000, 262.435], ["M9", 17.000, 268.435],
  ["M9", 11.000, 256.435], ["M9", 11.000, 262.435], ["M9", 11.000, 268.435], ["M9", 5.000, 256.435],
  ["M9", 5.000, 262.435], ["M9", 5.000, 268.435], ["M9", 17.000, 306.435], ["M9", 17.000, 312.435],
  ["M9", 17.000, 318.435], ["M9", 11.000, 306.435], ["M9", 11.000, 312.435], ["M9", 11.000, 318.435],
  ["M9", 5.000, 306.435], ["M9", 5.000, 312.435], ["M9", 5.000, 318.435], ["M9", 17.000, 356.435],
  ["M9", 17.000, 362.435], ["M9", 17.000, 368.435], ["M9", 11.000, 356.435], ["M9", 11.000, 362.435],
  ["M9", 11.000, 368.435], ["M9", 5.000, 356.435], ["M9", 5.000, 362.435], ["M9", 5.000, 368.435],
  ["M9", 65.000, 6.435], ["M9", 65.000, 12.435], ["M9", 65.000, 18.435], ["M9", 59.000, 6.435],
  ["M9", 59.000, 12.435], ["M9", 59.000, 18.435], ["M9", 65.000, 56.435], ["M9", 65.000, 62.435],
  ["M9", 65.000, 68.435], ["M9", 59.000, 56.435], ["M9", 59.000, 62.435], ["M9", 59.000, 68.435],
  ["M9", 65.000, 106.435], ["M9", 65.000, 112.435], ["M9", 65.000, 118.435], ["M9", 59.000, 106.435],
  ["M9", 59.000, 112.435], ["M9", 59.000, 118.435], ["M9", 65.000, 156.435], ["M9", 65.000, 162.435],
  ["M9", 65.000, 168.435], ["M9", 59.000, 156.435], ["M9", 59.000, 162.435], ["M9", 59.000, 168.435],
  ["M9", 65.000, 206.435], ["M9", 65.000, 212.435], ["M9", 65.000, 218.435], ["M9", 59.000, 206.435],
  ["M9", 59.000, 212.435], ["M9", 59.000, 218.435], ["M9", 65.000, 256.435], ["M9", 65.000, 262.435],
  ["M9", 65.000, 268.435], ["M9", 59.000, 256.435], ["M9", 59.000, 262.435], ["M9", 59.000, 268.435],
  ["M9", 65.000, 306.435], ["M9", 65.000, 312.435], ["M9", 65.000, 318.435], ["M9", 59.000, 306.435],
  ["M9", 59.000, 312.435], ["M9", 59.000, 318.435], ["M9", 65.000, 356.435], ["M9", 65.000, 362.435],
  ["M9", 65.000, 368.435], ["M9", 59.000, 356.435], ["M9", 59.000, 362.435], ["M9", 59.000, 368.435],
  ["M9", 119.000, 6.435], ["M9", 119.000, 12.435], ["M9", 119.000, 18.435], ["M9", 113.000, 6.435],
  ["M9", 113.000, 12.435], ["M9", 113.000, 18.435], ["M9", 107.000, 6.435], ["M9", 107.000, 12.435],
  ["M9", 107.000, 18.435], ["M9", 119.000, 56.435], ["M9", 119.000, 62.435], ["M9", 119.000, 68.435],
  ["M9", 113.000, 56.435], ["M9", 113.000, 62.435], ["M9", 113.000, 68.435], ["M9", 107.000, 56.435],
  ["M9", 107.000, 62.435], ["M9", 107.000, 68.435], ["M9", 119.000, 106.435], ["M9", 119.000, 112.435],
  ["M9", 119.000, 118.435], ["M9", 113.000, 106.435], ["M9", 113.000, 112.435], ["M9", 113.000, 118.435],
  ["M9", 107.000, 106.435], ["M9", 107.000, 112.435], ["M9", 107.000, 118.435], ["M9", 119.000, 156.435],
  ["M9", 119.000, 162.435], ["M9", 119.000, 168.435], ["M9", 113.000, 156.435], ["M9", 113.000, 162.435],
  ["M9", 113.000, 168.435], ["M9", 107.000, 156.435], ["M9", 107.000, 162.435], ["M9", 107.000, 168.435],
  ["M9", 119.000, 206.435], ["M9", 119.000, 212.435], ["M9", 119.000, 218.435], ["M9", 113.000, 206.435],
  ["M9", 113.000, 212.435], ["M9", 113.000, 218.435], ["M9", 107.000, 206.435], ["M9", 107.000, 212.435],
  ["M9", 107.000, 218.435], ["M9", 119.000, 256.435], ["M9", 119.000, 262.435], ["M9", 119.000, 268.435],
  ["M9", 113.000, 256.435], ["M9", 113.000, 262.435], ["M9", 113.000, 268.435], ["M9", 107.000, 256.435],
  ["M9", 107.000, 262.435], ["M9", 107.000, 268.435], ["M9", 119.000, 306.435], ["M9", 119.000, 312.435],
  ["M9", 119.000, 318.435], ["M9", 113.000, 306.435], ["M9", 113.000, 312.435], ["M9", 113.000, 318.435],
  ["M9", 107.000, 306.435], ["M9", 107.000, 312.435], ["M9", 107.000, 318.435], ["M9", 119.000, 356.435],
  ["M9", 119.000, 362.435], ["M9", 119.000, 368.435], ["M9", 113.000, 356.435], ["M9", 113.000, 362.435],
  ["M9", 113.000, 368.435], ["M9", 107.000, 356.435], ["M9", 107.000, 362.435], ["M9", 107.000, 368.435],
  ["M9", 167.000, 6.435], ["M9", 167.000, 12.435], ["M9", 167.000, 18.435], ["M9", 161.000, 6.435],
  ["M9", 161.000, 12.435], ["M9", 161.000, 18.435], ["M9", 155.000, 6.435], ["M9", 155.000, 12.435],
  ["M9", 155.000, 18.435], ["M9", 167.000, 56.435], ["M9", 167.000, 62.435], ["M9", 167.000, 68.435],
  ["M9", 161.000, 56.435], ["M9", 161.000, 62.435], ["M9", 161.000, 68.435], ["M9", 155.000, 56.435],
  ["M9", 155.000, 62.435], ["M9", 155.000, 68.435], ["M9", 167.000, 106.435], ["M9", 167.000, 112.435],
  ["M9", 167.000, 118.435], ["M9", 161.000, 106.435], ["M9", 161.000, 112.435], ["M9", 161.000, 118.435],
  ["M9", 155.000, 106.435], ["M9", 155.000, 112.435], ["M9", 155.000, 118.435], ["M9", 167.000, 156.435],
  ["M9", 167.000, 162.435], ["M9", 167.000, 168.435], ["M9", 161.000, 156.435], ["M9", 161.000, 162.435],
  ["M9", 161.000, 168.435], ["M9", 155.000, 156.435], ["M9", 155.000, 162.435], ["M9", 155.000, 168.435],
  ["M9", 167.000, 206.435], ["M9", 167.000, 212.435], ["M9", 167.000, 218.435], ["M9", 161.000, 206.435],
  ["M9", 161.000, 212.435], ["M9", 161.000, 218.435], ["M9", 155.000, 206.435], ["M9", 155.000, 212.435],
  ["M9", 155.000, 218.435], ["M9", 167.000, 256.435], ["M9", 167.000, 262.435], ["M9", 167.000, 268.435],
  ["M9", 161.000, 256.435], ["M9", 161.000, 262.435], ["M9", 161.000, 268.435], ["M9", 155.000, 256.435],
  ["M9", 155.000, 262.435], ["M9", 155.000, 268.435], ["M9", 167.000, 306.435], ["M9", 167.000, 312.435],
  ["M9", 167.000, 318.435], ["M9", 161.000, 306.435], ["M9", 161.000, 312.435], ["M9", 161.000, 318.435],
  ["M9", 155.000, 306.435], ["M9", 155.000, 312.435], ["M9", 155.000, 318.435], ["M9", 167.000, 356.435],
  ["M9", 167.000, 362.435], ["M9", 167.000, 368.435], ["M9", 161.000, 356.435], ["M9", 161.000, 362.435],
  ["M9", 161.000, 368.435], ["M9", 155.000, 356.435], ["M9", 155.000, 362.435], ["M9", 155.000, 368.435],
  ["M9", 215.000, 6.435], ["M9", 215.000, 12.435], ["M9", 215.000, 18.435], ["M9", 209.000, 6.435],
  ["M9", 209.000, 12.435], ["M9", 209.000, 18.435], ["M9", 215.000, 56.435], ["M9", 215.000, 62.435],
  ["M9", 215.000, 68.435], ["M9", 209.000, 56.435], ["M9", 209.000, 62.435], ["M9", 209.000, 68.435],
  ["M9", 215.000, 106.435], ["M9", 215.000, 112.435], ["M9", 215.000, 118.435], ["M9", 209.000, 106.435],
  ["M9", 209.000, 112.435], ["M9", 209.000, 118.435], ["M9", 215.000, 156.435], ["M9", 215.000, 162.435],
  ["M9", 215.000, 168.435], ["M9", 209.000, 156.435], ["M9", 209.000, 162.435], ["M9", 209.000, 168.435],
  ["M9", 215.000, 206.435], ["M9", 215.000, 212.435], ["M9", 215.000, 218.435], ["M9", 209.000, 206.435],
  ["M9", 209.000, 212.435], ["M9", 209.000, 218.435], ["M9", 215.000, 256.435], ["M9", 215.000, 262.435],
  ["M9", 215.000, 268.435], ["M9", 209.000, 256.435], ["M9", 209.000, 262.435], ["M9", 209.000, 268.435],
  ["M9", 215.000, 306.435], ["M9", 215.000, 312.435], ["M9", 215.000, 318.435], ["M9", 209.000, 306.435],
  ["M9", 209.000, 312.435], ["M9", 209.000, 318.435], ["M9", 215.000, 356.435], ["M9", 215.000, 362.435],
  ["M9", 215.000, 368.435], ["M9", 209.000, 356.435], ["M9", 209.000, 362.435], ["M9", 209.000, 368.435],
  ["M9", 269.000, 6.435], ["M9", 269.000, 12.435], ["M9", 269.000, 18.435], ["M9", 263.000, 6.435],
  ["M9", 263.000, 12.435], ["M9", 263.000, 18.435], ["M9", 257.000, 6.435], ["M9", 257.000, 12.435],
  ["M9", 257.000, 18.435], ["M9", 269.000, 56.435], ["M9", 269.000, 62.435], ["M9", 269.000, 68.435],
  ["M9", 263.000, 56.435], ["M9", 263.000, 62.435], ["M9", 263.000, 68.435], ["M9", 257.000, 56.435],
  ["M9", 257.000, 62.435], ["M9", 257.000, 68.435], ["M9", 269.000, 106.435], ["M9", 269.000, 112.435],
  ["M9", 269.000, 118.435], ["M9", 263.000, 106.435], ["M9", 263.000, 112.435], ["M9", 263.000, 118.435],
  ["M9", 257.000, 106.435], ["M9", 257.000, 112.435], ["M9", 257.000, 118.435], ["M9", 269.000, 156.435],
  ["M9", 269.000, 162.435], ["M9", 269.000, 168.435], ["M9", 263.000, 156.435], ["M9", 263.000, 162.435],
  ["M9", 263.000, 168.435], ["M9", 257.000, 156.435], ["M9", 257.000, 162.435], ["M9", 257.000, 168.435],
  ["M9", 269.000, 206.435], ["M9", 269.000, 212.435], ["M9", 269.000, 218.435], ["M9", 263.000, 206.435],
  ["M9", 263.000, 212.435], ["M9", 263.000, 218.435], ["M9", 257.000, 206.435], ["M9", 257.000, 212.435],
  ["M9", 257.000, 218.435], ["M9", 269.000, 256.435], ["M9", 269.000, 262.435], ["M9", 269.000, 268.435],
  ["M9", 263.000, 256.435], ["M9", 263.000, 262.435], ["M9", 263.000, 268.435], ["M9", 257.000, 256.435],
  ["M9", 257.000, 262.435], ["M9", 257.000, 268.435], ["M9", 269.000, 306.435], ["M9", 269.000, 312.435],
  ["M9", 269.000, 318.435], ["M9", 263.000, 306.435], ["M9", 263.000, 312.435], ["M9", 263.000, 318.435],
  ["M9", 257.000, 306.435], ["M9", 257.000, 312.435], ["M9", 257.000, 318.435], ["M9", 269.000, 356.435],
  ["M9", 269.000, 362.435], ["M9", 269.000, 368.435], ["M9", 263.000, 356.435], ["M9", 263.000, 362.435],
  ["M9", 263.000, 368.435], ["M9", 257.000, 356.435], ["M9", 257.000, 362.435], ["M9", 257.000, 368.435],
]
# VSS: 40 bumps, 336 feed points
sources.VSS = [
  ["M9", 44.000, 31.435], ["M9", 44.000, 37.435], ["M9", 44.000, 43.435], ["M9", 38.000, 31.435],
  ["M9", 38.000, 37.435], ["M9", 38.000, 43.435], ["M9", 32.000, 31.435], ["M9", 32.000, 37.435],
  ["M9", 32.000, 43.435], ["M9", 44.000, 81.435], ["M9", 44.000, 87.435], ["M9", 44.000, 93.435],
  ["M9", 38.000, 81.435], ["M9", 38.000, 87.435], ["M9", 38.000, 93.435], ["M9", 32.000, 81.435],
  ["M9", 32.000, 87.435], ["M9", 32.000, 93.435], ["M9", 44.000, 131.435], ["M9", 44.000, 137.435],
  ["M9", 44.000, 143.435], ["M9", 38.000, 131.435], ["M9", 38.000, 137.435], ["M9", 38.000, 143.435],
  ["M9", 32.000, 131.435], ["M9", 32.000, 137.435], ["M9", 32.000, 143.435], ["M9", 44.000, 181.435],
  ["M9", 44.000, 187.435], ["M9", 44.000, 193.435], ["M9", 38.000, 181.435], ["M9", 38.000, 187.435],
  ["M9", 38.000, 193.435], ["M9", 32.000, 181.435], ["M9", 32.000, 187.435], ["M9", 32.000, 193.435],
  ["M9", 44.000, 231.435], ["M9", 44.000, 237.435], ["M9", 44.000, 243.435], ["M9", 38.000, 231.435],
  ["M9", 38.000, 237.435], ["M9", 38.000, 243.435], ["M9", 32.000, 231.435], ["M9", 32.000, 237.435],
  ["M9", 32.000, 243.435], ["M9", 44.000, 281.435], ["M9", 44.000, 287.435], ["M9", 44.000, 293.435],
  ["M9", 38.000, 281.435], ["M9", 38.000, 287.435], ["M9", 38.000, 293.435], ["M9", 32.000, 281.435],
  ["M9", 32.000, 287.435], ["M9", 32.000, 293.435], ["M9", 44.000, 331.435], ["M9", 44.000, 337.435],
  ["M9", 44.000, 343.435], ["M9", 38.000, 331.435], ["M9", 38.000, 337.435], ["M9", 38.000, 343.435],
  ["M9", 32.000, 331.435], ["M9", 32.000, 337.435], ["M9", 32.000, 343.435], ["M9", 44.000, 381.435],
  ["M9", 44.000, 387.435], ["M9", 44.000, 393.435], ["M9", 38.000, 381.435], ["M9", 38.000, 387.435],
  ["M9", 38.000, 393.435], ["M9", 32.000, 381.435], ["M9", 32.000, 387.435], ["M9", 32.000, 393.435],
  ["M9", 92.000, 31.435], ["M9", 92.000, 37.435], ["M9", 92.000, 43.435], ["M9", 86.000, 31.435],
  ["M9", 86.000, 37.435], ["M9", 86.000, 43.435], ["M9", 80.000, 31.435], ["M9", 80.000, 37.435],
  ["M9", 80.000, 43.435], ["M9", 92.000, 81.435], ["M9", 92.000, 87.435], ["M9", 92.000, 93.435],
  ["M9", 86.000, 81.435], ["M9", 86.000, 87.435], ["M9", 86.000, 93.435], ["M9", 80.000, 81.435],
  ["M9", 80.000, 87.435], ["M9", 80.000, 93.435], ["M9", 92.000, 131.435], ["M9", 92.000, 137.435],
  ["M9", 92.000, 143.435], ["M9", 86.000, 131.435], ["M9", 86.000, 137.435], ["M9", 86.000, 143.435],
  ["M9", 80.000, 131.435], ["M9", 80.000, 137.435], ["M9", 80.000, 143.435], ["M9", 92.000, 181.435],
  ["M9", 92.000, 187.435], ["M9", 92.000, 193.435], ["M9", 86.000, 181.435], ["M9", 86.000, 187.435],
  ["M9", 86.000, 193.435], ["M9", 80.000, 181.435], ["M9", 80.000, 187.435], ["M9", 80.000, 193.435],
  ["M9", 92.000, 231.435], ["M9", 92.000, 237.435], ["M9", 92.000, 243.435], ["M9", 86.000, 231.435],
  ["M9", 86.000, 237.435], ["M9", 86.000, 243.435], ["M9", 80.000, 231.435], ["M9", 80.000, 237.435],
  ["M9", 80.000, 243.435], ["M9", 92.000, 281.435], ["M9", 92.000, 287.435], ["M9", 92.000, 293.435],
  ["M9", 86.000, 281.435], ["M9", 86.000, 287.435], ["M9", 86.000, 293.435], ["M9", 80.000, 281.435],
  ["M9", 80.000, 287.435], ["M9", 80.000, 293.435], ["M9", 92.000, 331.435], ["M9", 92.000, 337.435],
  ["M9", 92.000, 343.435], ["M9", 86.000, 331.435], ["M9", 86.000, 337.435], ["M9", 86.000, 343.435],
  ["M9", 80.000, 331.435], ["M9", 80.000, 337.435], ["M9", 80.000, 343.435], ["M9", 92.000, 381.435],
  ["M9", 92.000, 387.435], ["M9", 92.000, 393.435], ["M9", 86.000, 381.435], ["M9", 86.000, 387.435],
  ["M9", 86.000, 393.435], ["M9", 80.000, 381.435], ["M9", 80.000, 387.435], ["M9", 80.000, 393.435],
  ["M9", 140.000, 31.435], ["M9", 140.000, 37.435], ["M9", 140.000, 43.435], ["M9", 134.000, 31.435],
  ["M9", 134.000, 37.435], ["M9", 134.000, 43.435], ["M9", 140.000, 81.435], ["M9", 140.000, 87.435],
  ["M9", 140.000, 93.435], ["M9", 134.000, 81.435], ["M9", 134.000, 87.435], ["M9", 134.000, 93.435],
  ["M9", 140.000, 131.435], ["M9", 140.000, 137.435], ["M9", 140.000, 143.435], ["M9", 134.000, 131.435],
  ["M9", 134.000, 137.435], ["M9", 134.000, 143.435], ["M9", 140.000, 181.435], ["M9", 140.000, 187.435],
  ["M9", 140.000, 193.435], ["M9", 134.000, 181.435], ["M9", 134.000, 187.435], ["M9", 134.000, 193.435],
  ["M9", 140.000, 231.435], ["M9", 140.000, 237.435], ["M9", 140.000, 243.435], ["M9", 134.000, 231.435],
  ["M9", 134.000, 237.435], ["M9", 134.000, 243.435], ["M9", 140.000, 281.435], ["M9", 140.000, 287.435],
  ["M9", 140.000, 293.435], ["M9", 134.000, 281.435], ["M9", 134.000, 287.435], ["M9", 134.000, 293.435],
  ["M9", 140.000, 331.435], ["M9", 140.000, 337.435], ["M9", 140.000, 343.435], ["M9", 134.000, 331.435],
  ["M9", 134.000, 337.435], ["M9", 134.000, 343.435], ["M9", 140.000, 381.435], ["M9", 140.000, 387.435],
  ["M9", 140.000, 393.435], ["M9", 134.000, 381.435], ["M9", 134.000, 387.435], ["M9", 134.000, 393.435],
  ["M9", 194.000, 31.435], ["M9", 194.000, 37.435], ["M9", 194.000, 43.435], ["M9", 188.000, 31.435],
  ["M9", 188.000, 37.435], ["M9", 188.000, 43.435], ["M9", 182.000, 31.435], ["M9", 182.000, 37.435],
  ["M9", 182.000, 43.435], ["M9", 194.000, 81.435], ["M9", 194.000, 87.435], ["M9", 194.000, 93.435],
  ["M9", 188.000, 81.435], ["M9", 188.000, 87.435], ["M9", 188.000, 93.435], ["M9", 182.000, 81.435],
  ["M9", 182.000, 87.435], ["M9", 182.000, 93.435], ["M9", 194.000, 131.435], ["M9", 194.000, 137.435],
  ["M9", 194.000, 143.435], ["M9", 188.000, 131.435], ["M9", 188.000, 137.435], ["M9", 188.000, 143.435],
  ["M9", 182.000, 131.435], ["M9", 182.000, 137.435], ["M9", 182.000, 143.435], ["M9", 194.000, 181.435],
  ["M9", 194.000, 187.435], ["M9", 194.000, 193.435], ["M9", 188.000, 181.435], ["M9", 188.000, 187.435],
  ["M9", 188.000, 193.435], ["M9", 182.000, 181.435], ["M9", 182.000, 187.435], ["M9", 182.000, 193.435],
  ["M9", 194.000, 231.435], ["M9", 194.000, 237.435], ["M9", 194.000, 243.435], ["M9", 188.000, 231.435],
  ["M9", 188.000, 237.435], ["M9", 188.000, 243.435], ["M9", 182.000, 231.435], ["M9", 182.000, 237.435],
  ["M9", 182.000, 243.435], ["M9", 194.000, 281.435], ["M9", 194.000, 287.435], ["M9", 194.000, 293.435],
  ["M9", 188.000, 281.435], ["M9", 188.000, 287.435], ["M9", 188.000, 293.435], ["M9", 182.000, 281.435],
  ["M9", 182.000, 287.435], ["M9", 182.000, 293.435], ["M9", 194.000, 331.435], ["M9", 194.000, 337.435],
  ["M9", 194.000, 343.435], ["M9", 188.000, 331.435], ["M9", 188.000, 337.435], ["M9", 188.000, 343.435],
  ["M9", 182.000, 331.435], ["M9", 182.000, 337.435], ["M9", 182.000, 343.435], ["M9", 194.000, 381.435],
  ["M9", 194.000, 387.435], ["M9", 194.000, 393.435], ["M9", 188.000, 381.435], ["M9", 188.000, 387.435],
  ["M9", 188.000, 393.435], ["M9", 182.000, 381.435], ["M9", 182.000, 387.435], ["M9", 182.000, 393.435],
  ["M9", 242.000, 31.435], ["M9", 242.000, 37.435], ["M9", 242.000, 43.435], ["M9", 236.000, 31.435],
  ["M9", 236.000, 37.435], ["M9", 236.000, 43.435], ["M9", 230.000, 31.435], ["M9", 230.000, 37.435],
  ["M9", 230.000, 43.435], ["M9", 242.000, 81.435], ["M9", 242.000, 87.435], ["M9", 242.000, 93.435],
  ["M9", 236.000, 81.435], ["M9", 236.000, 87.435], ["M9", 236.000, 93.435], ["M9", 230.000, 81.435],
  ["M9", 230.000, 87.435], ["M9", 230.000, 93.435], ["M9", 242.000, 131.435], ["M9", 242.000, 137.435],
  ["M9", 242.000, 143.435], ["M9", 236.000, 131.435], ["M9", 236.000, 137.435], ["M9", 236.000, 143.435],
  ["M9", 230.000, 131.435], ["M9", 230.000, 137.435], ["M9", 230.000, 143.435], ["M9", 242.000, 181.435],
  ["M9", 242.000, 187.435], ["M9", 242.000, 193.435], ["M9", 236.000, 181.435], ["M9", 236.000, 187.435],
  ["M9", 236.000, 193.435], ["M9", 230.000, 181.435], ["M9", 230.000, 187.435], ["M9", 230.000, 193.435],
  ["M9", 242.000, 231.435], ["M9", 242.000, 237.435], ["M9", 242.000, 243.435], ["M9", 236.000, 231.435],
  ["M9", 236.000, 237.435], ["M9", 236.000, 243.435], ["M9", 230.000, 231.435], ["M9", 230.000, 237.435],
  ["M9", 230.000, 243.435], ["M9", 242.000, 281.435], ["M9", 242.000, 287.435], ["M9", 242.000, 293.435],
  ["M9", 236.000, 281.435], ["M9", 236.000, 287.435], ["M9", 236.000, 293.435], ["M9", 230.000, 281.435],
  ["M9", 230.000, 287.435], ["M9", 230.000, 293.435], ["M9", 242.000, 331.435], ["M9", 242.000, 337.435],
  ["M9", 242.000, 343.435], ["M9", 236.000, 331.435], ["M9", 236.000, 337.435], ["M9", 236.000, 343.435],
  ["M9", 230.000, 331.435], ["M9", 230.000, 337.435], ["M9", 230.000, 343.435], ["M9", 242.000, 381.435],
  ["M9", 242.000, 387.435], ["M9", 242.000, 393.435], ["M9", 236.000, 381.435], ["M9", 236.000, 387.435],
  ["M9", 236.000, 393.435], ["M9", 230.000, 381.435], ["M9", 230.000, 387.435], ["M9", 230.000, 393.435],
]

# Coverage
[[coverage.exclude]]
module = "tdi_slice_config"
text = ["end else if (is_slice_drops) begin"]
reason = "the top forwards to a slice only CARRIER_CFG, CARRIER_STATUS and SLICE_DROPS, so no APB access reaches a slice with an unmapped word; the slice's own bench covers that branch"
