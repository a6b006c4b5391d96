# Layer parasitics of the kit, with clock wires estimated as M5
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's clock estimate (51 ohm/um) is far above the 19 ohm/um of M5, where the tree is
# routed, and inflates the insertion delay that the top has to match.
set_wire_rc -clock -layer M5
