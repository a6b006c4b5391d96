# Setup repair of the placed top; hold repair waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose

detailed_placement
utl::info FLW 920 "Placement violations after repair: [check_placement -verbose]."
estimate_parasitics -placement
