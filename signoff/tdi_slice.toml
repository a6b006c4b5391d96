# tdi_slice: one hardened carrier-group slice
include = "signoff/tdi_slice.limits.toml"
design = "designs/tdi_slice.json"

[files]
synth = "build/tdi_slice/synth.v"
odb = "build/tdi_slice/final.odb"
gds = "build/tdi_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tdi_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/tdi_slice.sdc"]
vars = { SDC_MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/tdi_slice.sdc"]
vars = { SDC_MODE = "shift" }

# Port budgets against the top's spine stations (derived in the SDC)
# In shift the scan ports run to the chip's test controller through the top.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.035, 5.3]
output_ns = [0.035, 5.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 17

# The clock pin is driven by a leaf buffer of the top's tree.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.005, 0.16]
output_ns = [-0.015, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 17

# Banks
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The descriptor memories stand in the top's RTL, which the slice's bench runs around it.
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop at the floorplan and stitches eight chains after global placement; scan_en and scan_mode are low in functional operation"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["in_tag[15]"]
reason = "ingress tag bit 15 is reserved and ignored"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[9]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "CARRIER_CFG has no field in bits 9 and 31 to 27, so writes ignore them"

[[allow]]
what = "unread_input"
names = ["desc_rsp_data[30]", "desc_rsp_data[31]", "desc_rsp_data[32]", "desc_rsp_data[33]"]
reason = "a pop reply's carrier field repeats the carrier of the slice's own pop request, which the slice already holds"

[[allow]]
what = "constant_output"
names = ["out_tag[15]"]
reason = "egress tag bit 15 is reserved and always 0"

# The slice at its own ports, with the top's stations, rings and strobes in the bench
[[extra_bench]]
top = "tdi_slice_tb"
files = ["tb/tdi_slice_tb.sv"]
plusargs = [
  "+test=slice_mix",
  "+test=slice_restart",
  "+test=slice_full",
  "+test=slice_bist +stuck_macro=g_bank[5] +stuck_bit=17 +stuck_value=1",
]
timescale = "1ns/1ps"
