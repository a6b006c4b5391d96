# Every pin on the east edge, which faces the spine
#
# Each interface stays together so that the top's stations can sit beside it. The clock
# enters at the middle of the edge, where the tree's root gate sits. The scan ports are
# left free, so that each lands beside the ends of its chain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

set_io_pin_constraint -pin_names [get_ports clk] -region right:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]
set signals {}
foreach port [get_ports *] {
  if {[get_full_name $port] ni {clk VDD VSS}} {
    lappend signals $port
  }
}
set_io_pin_constraint -pin_names $signals -region right:*

# Interfaces
set_io_pin_constraint -group -pin_names [get_ports {in_valid in_ready in_data[*] in_tag[*]}]
set_io_pin_constraint -group -pin_names [get_ports {desc_req desc_op[*] desc_carrier[*] desc_wdata[*] desc_rsp_*}]
set_io_pin_constraint -group -pin_names [get_ports {rd_avail[*] rd_strobe rd_carrier[*] rd_port}]
set_io_pin_constraint -group -pin_names [get_ports {out_valid out_drop out_port out_data[*] out_tag[*]}]
set_io_pin_constraint -group -pin_names [get_ports {cfg_*}]
set_io_pin_constraint -group -pin_names [get_ports {bist_*}]
