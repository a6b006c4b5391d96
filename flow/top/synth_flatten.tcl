# Flattens the modules that synthesis kept whole, once they are mapped
#
# tdi_top_mode_station carries keep_hierarchy, so that synthesis does not
# merge the four equal copies of the MBIST mode register (opt_merge merges
# equal registers of one module). Once the netlist is mapped to the kit's
# cells, nothing merges the copies any longer, and the netlist is flattened
# here so that every later stage and sign-off see one flat module, with
# register names like the rest (u_mbist.g_mode[0].u_station.mode_q...).
# Run by Yosys on the flow's synthesized netlist, in place:
#   yosys -c synth_flatten.tcl, with TOP_SYNTH_NETLIST set. top.mk then
# checks that one module is left.

yosys read_verilog $::env(TOP_SYNTH_NETLIST)
yosys hierarchy -top tdi_top
yosys setattr -mod -unset keep_hierarchy
yosys flatten
yosys opt_clean
yosys write_verilog -nohex -nodec $::env(TOP_SYNTH_NETLIST)
