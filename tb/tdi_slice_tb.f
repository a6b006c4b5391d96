// Testbench of tdi_slice, after the RTL files
tb/models/fakeram_256x64.sv
tb/tdi_slice_tb.sv
