# Keta-MRP top level, OpenROAD-flow-scripts settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/keta_mrp

export PLATFORM = asap7
export DESIGN_NAME = keta_mrp
export DESIGN_NICKNAME = keta_mrp

# slice abstract
SLICE_ABSTRACT ?= $(PROJECT_ROOT)/build/mrp_slice
export SLICE_LEF := $(SLICE_ABSTRACT)/mrp_slice.lef
export SLICE_LIB_SLOW := $(SLICE_ABSTRACT)/mrp_slice_slow.lib
export SLICE_LIB_FAST := $(SLICE_ABSTRACT)/mrp_slice_fast.lib

# synthesis
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_ROOT)/constraints/keta_mrp_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = mrp_slice
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1250
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ADDITIONAL_LEFS = $(SLICE_LEF)

# The slice body is elaborated before it is boxed, so its SRAM needs a view.
# The slice's own Liberty is left out of synthesis, where its cell would clash
# with the boxed module's parameters, and read by OpenROAD for each corner.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The flow repairs against both corners, each with the slice's own view.
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)

# floorplan
# The die follows the slice abstract and the top's own area. Two rows of four
# slices sit between a north and a south strip, with a centre seam and seams
# between the columns, and the west column takes whatever width makes the die
# 1.6 times as wide as high. Each strip carries about 1,020 wires past the
# west column's corner, which takes 40 um of M2, M4 and M6 at 70% use. With
# 30 um strips global routing overflowed at both corners of the column
# (top-route-2).
export TOP_STRIP = 40
export TOP_SEAM = 6
export TOP_EDGE = 1.08
export TOP_ASPECT = 1.6
SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_LEF))
DIE_HEIGHT := $(shell awk 'BEGIN {print 2 * $(word 2,$(SLICE_SIZE)) + 2 * $(TOP_STRIP) + $(TOP_SEAM) + 2 * $(TOP_EDGE)}')
DIE_WIDTH := $(shell awk 'BEGIN {printf "%.3f", $(TOP_ASPECT) * $(DIE_HEIGHT)}')
export DIE_AREA := 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA := $(TOP_EDGE) $(TOP_EDGE) $(shell awk 'BEGIN {print $(DIE_WIDTH) - $(TOP_EDGE), $(DIE_HEIGHT) - $(TOP_EDGE)}')
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl

# Rows are cut for half a seam around each slice, so no cell lands in a seam.
export MACRO_ROWS_HALO_X := $(shell awk 'BEGIN {print $(TOP_SEAM) / 2}')
export MACRO_ROWS_HALO_Y = $(MACRO_ROWS_HALO_X)
# The clock trunk's repeaters alone stand in the middle seam, in this many
# slots of this many rows, each this far from the slices (trunk_slots.tcl).
export POST_TAPCELL_TCL = $(TOP_FLOW)/trunk_slots.tcl
export TOP_TRUNK_SLOTS = 4
export TOP_TRUNK_SLOT_ROWS = 3
export TOP_TRUNK_SLOT_MARGIN = 0.5

# scan flops in before placement
export PRE_MACRO_PLACE_TCL = $(TOP_FLOW)/scan_flops.tcl

# power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# placement
# The west column region is about a quarter full. At 0.70 global placement
# packed the column's east 60 um to 89% in 10 um bins, and the first detailed
# pass left 47,999 violations there (top-route-7). At 0.50 the densest bin
# was 65% and the pass left 35,034, for 4 ps more placed WNS (top-route-8).
export PLACE_DENSITY = 0.50

# Global placement pads every cell by one site on each side. Without it the
# column's east half was packed to 90% to 100% in 10 um bins, with up to
# 2,600 signal pins each, after repair, the tree and hold buffers, and the
# first detailed routing pass left 51,536 violations, most of them on M2 and
# M3 (top-route-5). The detailed placer takes no padding, because cells
# against the column region's east edge then fail its padding check
# (DPL-0033).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Buffers that timing-driven placement keeps from its first iteration, at an
# overflow of 0.63, stay where the cells were then. In top-route-2 half the
# logical nets that crossed a column corner crossed it twice. The placer's
# repair is therefore kept virtual, and repair after placement buffers the
# nets as placed.
export GPL_KEEP_OVERFLOW = 0

# The final merge's region at the column's east edge, midway between the
# strips (regions.tcl). Its cells take about 870 um2 at synthesis, so the
# region starts at about a third full, near the column's placement density.
# The column's cells that global placement leaves in it are pressed out
# (merge_gap.tcl), with the shift fading out over 20 um to the west.
export TOP_MERGE_WIDTH = 60
export TOP_MERGE_HEIGHT = 48
export TOP_MERGE_FADE = 20

export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/regions.tcl
export DONT_BUFFER_PORTS = 1
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place_ports.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/place_resize.tcl
# The longest wire that slew and capacitance repair leaves between repeaters,
# in um; 0 leaves the resizer's own limit (wire_length.tcl). At 100 every
# register path met after the tree and global routing ended at -1.6 ps,
# against -51.8 and -20.1 ps with the resizer's own limit (top-route-26).
export TOP_MAX_WIRE_LENGTH ?= 100
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl
# How far ahead of the registers the tree puts a clock gate's clock pin, in
# ps, for setup repair at placement; 0 leaves it out (place_repair.tcl).
# With the gates split to one level of tree, a gate's clock pin stood 82 ps
# on the median ahead of its registers (top-route-21).
export TOP_GATE_LATENCY ?= 80
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/legalize.tcl

# The slices cover most of the die and block M1 to M6, which makes the
# placer's congestion estimate meaningless there, so its routability loop is
# left out.
export GPL_ROUTABILITY_DRIVEN = 0

# clock tree
# The trunk to the slices is built by script around the tree builder's
# register tree, and the whole stage is redone when its hooks change.

# The tree builder's own choice, BUFx24 at every level and dummy loads, put
# up to 50 clock cells with double-spaced nets in single 20 um squares of
# the column (top-route-3), as it had in the slice before the slice's tree
# was changed, and the top's first detailed route stalled as the slice's
# had. The slice's smaller tree cells and no dummy loads serve here too.
# The tree builder takes the clock gates' clock pins for macro pins, which it
# clustered four at a time over up to 317 um (top-route-15), so that gates
# side by side hung on different leaves of a tree 18 to 25 delay buffers
# deep. They are clustered as the registers are, ten within 50 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx8_ASAP7_75t_L -tree_buf BUFx8_ASAP7_75t_L -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
  -macro_clustering_size 10 -macro_clustering_max_diameter 50
# A clock gate whose registers span more than this many um, or that has
# more than this many registers, is split by location (clock_gates.tcl).
export TOP_GATE_SPAN = 50
export TOP_GATE_SINKS = 16
# A leaf net of the tree whose loads span more than this many um, or that
# has more than this many loads, is split into groups behind buffers of
# their own (clock_leaves.tcl).
export TOP_LEAF_SPAN ?= 40
export TOP_LEAF_SINKS ?= 16
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
# The repair round after routing also repairs hold in scan shift, whose
# inputs the functional constraints hold still (route_repair.tcl).
export TOP_SHIFT_SDC = $(PROJECT_ROOT)/constraints/keta_mrp_shift.sdc
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN = 10

# Setup repair after the tree can be left out for a quick pass to GDS
# (TOP_SETUP_REPAIR=0 on make's command line). Hold is always repaired.
export TOP_SETUP_REPAIR ?= 1

# The stock metrics report takes about four minutes a stage at this size.
export SKIP_REPORT_METRICS = 1

ifdef RESULTS_DIR
top_default_goal := $(.DEFAULT_GOAL)
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: $(addprefix $(TOP_FLOW)/,trunk_slots.tcl slot_taps.tcl) $(PROJECT_ROOT)/flow/lib/array.tcl
$(RESULTS_DIR)/4_1_cts.odb: $(addprefix $(TOP_FLOW)/,wire_rc.tcl wire_length.tcl clock_tree.tcl clock_gates.tcl clock_leaves.tcl clock_trunk.tcl clock_balance.tcl clock_ports.tcl clock.tcl scan_restitch.tcl legalize.tcl) \
  $(addprefix $(PROJECT_ROOT)/flow/lib/,nets.tcl clock.tcl scan.tcl array.tcl)
$(RESULTS_DIR)/5_1_grt.odb: $(addprefix $(TOP_FLOW)/,wire_rc.tcl wire_length.tcl legalize.tcl global_route_repair.tcl gate_skew.tcl grt_slew_repair.tcl) \
  $(addprefix $(PROJECT_ROOT)/flow/lib/,nets.tcl report.tcl)
.DEFAULT_GOAL := $(top_default_goal)
endif

# global route
# The stage repairs slew and timing again on the router's parasitics in its
# own hook, and reports timing on them before the routes are lost.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl
# Setup repair by sizing, and hold repair, on the router's parasitics
# (global_route_repair.tcl).
export TOP_GRT_SETUP_REPAIR ?= 1
export TOP_GRT_HOLD_REPAIR ?= 1
# Slew and capacitance repaired again on the router's parasitics, before
# setup and hold (grt_slew_repair.tcl; off, since its trial on top-route-29
# was on pace to take about an hour).
export TOP_GRT_SLEW_REPAIR ?= 0
# Clock gates whose enables or gated registers miss setup on the router's
# parasitics have their branches moved later by at most this many ps, with
# this gain beyond the worst miss, keeping this much slack on the paths that
# the branches launch (gate_skew.tcl); 0 leaves the step out.
export TOP_GATE_SKEW_MAX ?= 150
export TOP_GATE_SKEW_GAIN ?= 20
export TOP_GATE_SKEW_KEEP ?= 60
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_repair.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl

# The slice's GDS is taken from its abstract, or given as SLICE_GDS. Without
# one the slice stays an empty cell in the top's GDS.
SLICE_GDS ?= $(firstword $(wildcard $(SLICE_ABSTRACT)/mrp_slice.gds $(SLICE_ABSTRACT)/6_final.gds))
ifneq ($(SLICE_GDS),)
export ADDITIONAL_GDS = $(SLICE_GDS)
else
export GDS_ALLOW_EMPTY = mrp_slice
endif
