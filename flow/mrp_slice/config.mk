# Match slice, ORFS settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_FLOW := $(PROJECT_ROOT)/flow/mrp_slice

export PLATFORM = asap7
export DESIGN_NAME = mrp_slice
export DESIGN_NICKNAME = mrp_slice

# design
SLICE_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/mrp_slice.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(SLICE_SOURCES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/mrp_slice_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export POST_SYNTH_TCL = $(SLICE_FLOW)/scan_swap.tcl

# Timing repair sees both corners. The SRAM's only view serves all three.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Slice size. At the first floorplan the cells, scan flops included, take
# 5,140 um2 and the SRAMs 5,618 um2, so 53% needs 20,300 um2 of core. Four
# slices across and two down in a die 1.6 times as wide as high make a slice
# about 0.8 times as wide as it is high. The width is a multiple of 0.432 um
# (sites and M5 tracks) and the height a multiple of the row.
export SLICE_WIDTH = 130.896
export SLICE_HEIGHT = 158.49
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 0.54 1.08 $(shell python3 -c 'print(round($(SLICE_WIDTH) - 0.54, 3), round($(SLICE_HEIGHT) - 1.08, 3))')

# The floorplan script places the SRAMs and every pin, which also keeps the
# stock pin placer out of the placement stage.
export FOOTPRINT_TCL = $(SLICE_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.62
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/place.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/supplies.tcl

# clock tree
# The tree builder's own choice, BUFx24 at every level, put 180 of them
# beside the clock gates near the middle of the pin edge. That took a 14 um
# square there from 57% to 96% full, and detailed routing still had 67
# markers after ten passes. BUFx8 and BUFx6f leaves, and no dummy loads
# (600 of them in slice-route-2), keep the tree small; the clock balance
# script trims the gated branches after it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx8_ASAP7_75t_L -tree_buf BUFx8_ASAP7_75t_L -sink_clustering_buffer BUFx6f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SLICE_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/clock_repair.tcl
export SLICE_SDC = $(SDC_FILE)

# Hold inside a block reads a few ps worse in context than alone.
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/route_margins.tcl

# The clock tree stage is redone when its hooks change. The rule must not
# become ORFS's default goal.
ifdef RESULTS_DIR
slice_default_goal := $(.DEFAULT_GOAL)
$(RESULTS_DIR)/4_1_cts.odb: $(addprefix $(SLICE_FLOW)/,clock_tree.tcl clock_balance.tcl scan_restitch.tcl clock_repair.tcl) \
  $(addprefix $(PROJECT_ROOT)/flow/lib/,nets.tcl scan.tcl)
.DEFAULT_GOAL := $(slice_default_goal)
endif
