// Testbench of tdi_top, after the RTL files
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x34.sv
tb/tdi_tb.sv
