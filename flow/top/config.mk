# tdi_top: spine logic, descriptor memories and four tdi_slice blocks

export DESIGN_NAME = tdi_top
export DESIGN_NICKNAME = tdi_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/top

# sources
# The design's file list without rtl/tdi_slice.sv: the slice's Liberty view
# stands in for that module, and the rest of its RTL is parsed but never
# elaborated.
TOP_DESIGN_JSON ?= $(TOP_ROOT)/designs/tdi_top.json
TOP_DESIGN_FILES = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN_JSON))
export VERILOG_FILES ?= $(addprefix $(TOP_ROOT)/,$(filter-out rtl/tdi_slice.sv,$(TOP_DESIGN_FILES)))
export SDC_FILE = $(TOP_ROOT)/constraints/tdi_top.sdc
export TOP_SDC = $(SDC_FILE)

# macros
SLICE_VIEWS ?= $(TOP_ROOT)/build/tdi_slice
export SLICE_LEF ?= $(SLICE_VIEWS)/tdi_slice.lef
export SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/tdi_slice_slow.lib
export SLICE_LIB_FAST ?= $(SLICE_VIEWS)/tdi_slice_fast.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib
SLICE_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The slice's bank SRAM is named in the slice's RTL, which is parsed too, so
# synthesis reads its Liberty view as a black box.
export ADDITIONAL_LEFS = $(SRAM_LEF) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(SLICE_LIB_SLOW) $(SLICE_SRAM_LIB)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(SLICE_LIB_FAST)
export ASAP7_USE_VT = RVT LVT SLVT
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 0
export ADDER_MAP_FILE :=

# The SDC sets its period through a mode variable, which the flow's own
# parser can't follow.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
# outline.tcl derives the outline, macro sites and pin segments from the
# slice and SRAM masters.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# The slices tap their rows with the LVT tap, and the top places the same
# master. The platform would pick the RVT tap from the first Vt named above,
# and sign-off's well check counts as taps only the masters that the top
# itself places, so the slices' 2,640 row wells read as untapped.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# The flow drops FOOTPRINT_TCL after the floorplan and would then place the
# pins again, so every stage keeps its variables.
export KEEP_VARS = 1

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export TNS_END_PERCENT = 100

# clock tree
# The SDC is read again after the tree, so that port budgets count from its
# mean arrival, and timing is repaired there instead of inside the CTS step.
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# The trunk runs about 290 um up the spine from the clk pin to the north
# slices' pins. LVT buffers keep its insertion and so its share of the 5%
# derate small, and BUFx12 drives the longest segment.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# routing
# Signals stay on M7 and below, M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl
# repair_design after global routing left 12 drivers over the 320 ps slew
# limit at SS once the top was extracted (top-final-4, worst 386.2 ps at
# _20417_/Y, a single inverter on a net to two slices' pins), the same kind
# as the 18 that the ECO's repair left on top-final-3. The global router's
# estimate reads these long nets low, so repair aims 15% under the limit, as
# the slice's flow does.
export SLEW_MARGIN = 15
