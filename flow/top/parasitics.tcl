# Layer parasitics of the kit, with clock wires estimated as M5
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's clock estimate (51 ohm/um) is far above M5's 19 ohm/um, where the
# spine trunk and the leaves are routed (MIN_CLK_ROUTING_LAYER is M4), and
# would inflate the register tree that has to match the slices' insertion.
set_wire_rc -clock -layer M5

# M8 and M9 carry only the supply mesh and have no resistance in the kit's
# layer data, which stops the drop analysis of the final report (PSM-0021).
# These are the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
