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
# the pad's centre line and 6 um above and below it (flow/top/bumps.tcl).
[power]
sources.VDD = [
  ["M9", 43.825, 23.740], ["M9", 43.825, 29.740], ["M9", 43.825, 35.740], ["M9", 43.825, 73.740],
  ["M9", 43.825, 79.740], ["M9", 43.825, 85.740], ["M9", 43.825, 123.740], ["M9", 43.825, 129.740],
  ["M9", 43.825, 135.740], ["M9", 43.825, 173.740], ["M9", 43.825, 179.740], ["M9", 43.825, 185.740],
  ["M9", 43.825, 223.740], ["M9", 43.825, 229.740], ["M9", 43.825, 235.740], ["M9", 43.825, 273.740],
  ["M9", 43.825, 279.740], ["M9", 43.825, 285.740], ["M9", 43.825, 323.740], ["M9", 43.825, 329.740],
  ["M9", 43.825, 335.740], ["M9", 93.825, 23.740], ["M9", 93.825, 29.740], ["M9", 93.825, 35.740],
  ["M9", 93.825, 73.740], ["M9", 93.825, 79.740], ["M9", 93.825, 85.740], ["M9", 93.825, 123.740],
  ["M9", 93.825, 129.740], ["M9", 93.825, 135.740], ["M9", 93.825, 173.740], ["M9", 93.825, 179.740],
  ["M9", 93.825, 185.740], ["M9", 93.825, 223.740], ["M9", 93.825, 229.740], ["M9", 93.825, 235.740],
  ["M9", 93.825, 273.740], ["M9", 93.825, 279.740], ["M9", 93.825, 285.740], ["M9", 93.825, 323.740],
  ["M9", 93.825, 329.740], ["M9", 93.825, 335.740], ["M9", 143.825, 23.740], ["M9", 143.825, 29.740],
  ["M9", 143.825, 35.740], ["M9", 143.825, 73.740], ["M9", 143.825, 79.740], ["M9", 143.825, 85.740],
  ["M9", 143.825, 123.740], ["M9", 143.825, 129.740], ["M9", 143.825, 135.740], ["M9", 143.825, 173.740],
  ["M9", 143.825, 179.740], ["M9", 143.825, 185.740], ["M9", 143.825, 223.740], ["M9", 143.825, 229.740],
  ["M9", 143.825, 235.740], ["M9", 143.825, 273.740], ["M9", 143.825, 279.740], ["M9", 143.825, 285.740],
  ["M9", 143.825, 323.740], ["M9", 143.825, 329.740], ["M9", 143.825, 335.740], ["M9", 193.825, 23.740],
  ["M9", 193.825, 29.740], ["M9", 193.825, 35.740], ["M9", 193.825, 73.740], ["M9", 193.825, 79.740],
  ["M9", 193.825, 85.740], ["M9", 193.825, 123.740], ["M9", 193.825, 129.740], ["M9", 193.825, 135.740],
  ["M9", 193.825, 173.740], ["M9", 193.825, 179.740], ["M9", 193.825, 185.740], ["M9", 193.825, 223.740],
  ["M9", 193.825, 229.740], ["M9", 193.825, 235.740], ["M9", 193.825, 273.740], ["M9", 193.825, 279.740],
  ["M9", 193.825, 285.740], ["M9", 193.825, 323.740], ["M9", 193.825, 329.740], ["M9", 193.825, 335.740],
]
sources.VSS = [
  ["M9", 65.625, 48.740], ["M9", 65.625, 54.740], ["M9", 65.625, 60.740], ["M9", 65.625, 98.740],
  ["M9", 65.625, 104.740], ["M9", 65.625, 110.740], ["M9", 65.625, 148.740], ["M9", 65.625, 154.740],
  ["M9", 65.625, 160.740], ["M9", 65.625, 198.740], ["M9", 65.625, 204.740], ["M9", 65.625, 210.740],
  ["M9", 65.625, 248.740], ["M9", 65.625, 254.740], ["M9", 65.625, 260.740], ["M9", 65.625, 298.740],
  ["M9", 65.625, 304.740], ["M9", 65.625, 310.740], ["M9", 65.625, 348.740], ["M9", 65.625, 354.740],
  ["M9", 65.625, 360.740], ["M9", 115.625, 48.740], ["M9", 115.625, 54.740], ["M9", 115.625, 60.740],
  ["M9", 115.625, 98.740], ["M9", 115.625, 104.740], ["M9", 115.625, 110.740], ["M9", 115.625, 148.740],
  ["M9", 115.625, 154.740], ["M9", 115.625, 160.740], ["M9", 115.625, 198.740], ["M9", 115.625, 204.740],
  ["M9", 115.625, 210.740], ["M9", 115.625, 248.740], ["M9", 115.625, 254.740], ["M9", 115.625, 260.740],
  ["M9", 115.625, 298.740], ["M9", 115.625, 304.740], ["M9", 115.625, 310.740], ["M9", 115.625, 348.740],
  ["M9", 115.625, 354.740], ["M9", 115.625, 360.740], ["M9", 165.625, 48.740], ["M9", 165.625, 54.740],
  ["M9", 165.625, 60.740], ["M9", 165.625, 98.740], ["M9", 165.625, 104.740], ["M9", 165.625, 110.740],
  ["M9", 165.625, 148.740], ["M9", 165.625, 154.740], ["M9", 165.625, 160.740], ["M9", 165.625, 198.740],
  ["M9", 165.625, 204.740], ["M9", 165.625, 210.740], ["M9", 165.625, 248.740], ["M9", 165.625, 254.740],
  ["M9", 165.625, 260.740], ["M9", 165.625, 298.740], ["M9", 165.625, 304.740], ["M9", 165.625, 310.740],
  ["M9", 165.625, 348.740], ["M9", 165.625, 354.740], ["M9", 165.625, 360.740], ["M9", 215.625, 48.740],
  ["M9", 215.625, 54.740], ["M9", 215.625, 60.740], ["M9", 215.625, 98.740], ["M9", 215.625, 104.740],
  ["M9", 215.625, 110.740], ["M9", 215.625, 148.740], ["M9", 215.625, 154.740], ["M9", 215.625, 160.740],
  ["M9", 215.625, 198.740], ["M9", 215.625, 204.740], ["M9", 215.625, 210.740], ["M9", 215.625, 248.740],
  ["M9", 215.625, 254.740], ["M9", 215.625, 260.740], ["M9", 215.625, 298.740], ["M9", 215.625, 304.740],
  ["M9", 215.625, 310.740], ["M9", 215.625, 348.740], ["M9", 215.625, 354.740], ["M9", 215.625, 360.740],
]

# Coverage
[[coverage.exclude]]
module = "tdi_slice_config"
text = ["end else if (is_slice_drops) begin"]
reason = "the top forwards to a slice only CARRIER_CFG, CARRIER_STATUS and SLICE_DROPS, so no APB access reaches a slice with an unmapped word; the slice's own bench covers that branch"
