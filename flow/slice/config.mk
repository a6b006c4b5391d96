# ORFS settings of tdi_slice; slice.mk sets SLICE_ROOT and SLICE_VERILOG

export DESIGN_NAME     = tdi_slice
export DESIGN_NICKNAME = tdi_slice
export PLATFORM        = asap7

SLICE_FLOW = $(SLICE_ROOT)/flow/slice

# Sources
export VERILOG_FILES      = $(SLICE_VERILOG)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(SLICE_ROOT)/constraints/tdi_slice.sdc
export SLICE_SDC          = $(SDC_FILE)

# Libraries and corners
# Synthesis maps at the slow corner, and every later stage times slow and fast together.
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/parasitics.tcl

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
# Each bank keeps its own BIST select and command registers; flat synthesis would merge the
# eight identical copies into one register driving every SRAM input mux of the slice. The
# names are the collars' modules as the SystemVerilog frontend uniquifies them.
export SYNTH_KEEP_MODULES     = $(foreach bank,0 1 2 3 4 5 6 7,tdi_bank_collar$$tdi_slice.g_bank[$(bank)].u_collar)

# Floorplan
# Utilization counts cells, taps and SRAMs over the core, and both the placed and the routed
# slice must lie within 52 +/- 3%. Sized from the routed cell area of slice-final-1 (6,236 um2),
# slice-place-3 came to 48.5% and slice-grt-2 to 51.8%, because the tree and its hold
# buffers add about 750 um2 after placement. A planned area of 5,820 um2 puts the core near
# 22,000 um2, for about 50% placed and 54% routed (floorplan.tcl prints the outline). Stacked
# banks stand two rows apart, because with abutting banks the router found no legal M4 path to
# the upper bank's lowest output pin (six markers in slice-route-1, from the fourth round to
# the 64th).
export SLICE_BANK_COLUMNS = 4 4
export SLICE_CELL_AREA    = 5820
export SLICE_BANK_GAP     = 0.54
export SLICE_UTILIZATION  = 52
export SLICE_ASPECT       = 1.6
export SLICE_CORE_MARGIN  = 1.08
export SLICE_MACRO_HALO   = 2.0
# Each collar holds about 223 flops (81 um2 as scan flops), 40 um2 of select logic and room
# for five hold buffers on each of its SRAM's 74 inputs (32 um2). A pair of facing banks
# then needs 300 um2 beside 42 um of pins: 11 um of rows at 65%, plus both halos.
export SLICE_BANK_CHANNEL = 15.12
export PRE_FLOORPLAN_TCL   = $(SLICE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(SLICE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = $(SLICE_MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(SLICE_MACRO_HALO)
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export SLICE_SCAN_CHAINS             = 8
export SLICE_SCAN_MAX_LENGTH         = 1000
export PRE_IO_PLACEMENT_TCL          = $(SLICE_FLOW)/pins.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export PRE_GLOBAL_PLACE_TCL          = $(SLICE_FLOW)/clock_entry.tcl
export POST_DETAIL_PLACE_TCL         = $(SLICE_FLOW)/supplies.tcl

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# Clock tree
# The tree runs from the clk pin through the root gate u_root_gate beside it. The SRAM
# clock pins are held off the tree builder and hung on the register tree afterwards
# (cts_pre.tcl, cts_post.tcl), so the banks are clocked with their collars.
export PRE_CTS_TCL  = $(SLICE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/cts_post.tcl

# Clock wires and buffers
# The tree's trunks route on M4 (horizontal) and M5 (vertical), at 20.3 and 19.3 ohm/um and
# 0.19 and 0.17 fF/um, so parasitics.tcl estimates clock wires as M5. The platform's clock
# figure of 51 ohm/um belongs to the thin lower layers. The BUFx12 that drives the upper
# levels has about 450 ohm of output resistance at SS, which M5 matches after 23 um of wire
# and the platform's figure after 9 um, so with the platform's figure every 30 to 60 um trunk
# segment would be estimated at 2.7 times its resistance. The leaves use BUFx4 (1.3 kohm) for
# their short nets. In the routed slice the leaf nets also took M2 and M3: of 14,450 um of
# clock wire, 26% is on M2, 37% on M3, 14% on M4, 18% on M5 and 4% on M6 (32 ohm/um on
# average). Extracted, its mean insertion delay at SS is 373 ps, against 416 ps estimated
# after the tree, so the estimate holds on the whole.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Repair after the tree
# The SDC is read again after the tree, so that port budgets count from its mean arrival,
# and timing is repaired there (cts_post.tcl) at both corners instead of inside the CTS step.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/grt_post.tcl
# Repair at global route aims 15% under each slew limit: on extracted parasitics two pins of
# slice-final-2 came to 337.5 and 331.5 ps against the 320 ps limit at SS.
export SLEW_MARGIN = 15

# Detailed route
# The router reached its last markers by the fourth round in slice-route-1 and spent another
# hour of rounds without removing one, so it stops after 16.
export DETAILED_ROUTE_END_ITERATION = 16

# Finishing
# Rows are filled after routing with plain fillers only, because the kit's decap cells
# carry M1 shapes that can break spacing to wires routed before them.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Sign-off computes the static drop at the workload's power, so the flow's own drop
# analysis is left out of the final report.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
