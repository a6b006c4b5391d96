# Bad constraints for flat-timing-selftest: the top's own SDC with 700 ps of setup
# uncertainty on clk, which leaves 300 ps of the 1 ns cycle for every path
source [file join [file dirname [info script]] ../../../constraints/tdi_top.sdc]

set_clock_uncertainty -setup 700 [get_clocks clk]
