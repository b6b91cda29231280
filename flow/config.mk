export DESIGN_NAME = rmm
export DESIGN_NICKNAME = rmm
export PLATFORM = asap7

export RMM_FLOW = $(abspath $(dir $(DESIGN_CONFIG)))

# VARIANT
# The derivative's own settings come first. Every setting below that it changes is given with ?=, so that
# the base keeps its values.
ifneq ($(RMM_VARIANT_CONFIG),)
include $(RMM_VARIANT_CONFIG)
endif

# LIBRARIES
export ASAP7_USE_VT ?= RVT LVT
export CORNER = WC

export RMM_MACROS = fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(RMM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RMM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros have one view, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The fakeregfile has no layout.
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# Frozen at RTL freeze from the scan-inserted netlist of the RTL of commit bd71d1e: 9,644.8 um2 of cells and
# 5,240.3 um2 of macros and halos inside the core give 56% utilization at 1.3:1. scripts/outline.py still
# reports what the current netlist would need.
export CORE_AREA ?= 2.16 2.16 173.016 133.65
export DIE_AREA ?= 0 0 175.176 135.81
export PRE_FLOORPLAN_TCL = $(RMM_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(RMM_FLOW)/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(RMM_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# POWER GRID
export PDN_TCL = $(RMM_FLOW)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RMM_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(RMM_FLOW)/pins.tcl
export POST_DETAIL_PLACE_TCL = $(RMM_FLOW)/placement.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY ?= 0.64

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry only the grid. The router
# starts at M2 because M1 holds the cells' pins and rails.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# Repair waits for the hook, which first reads the constraints again on the built tree.
export PRE_CTS_TCL = $(RMM_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(RMM_FLOW)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RMM_SDC = $(SDC_FILE)
# The router's own bounds on skew and sink slew are added from tools/layout.mk.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
	-sink_clustering_size 24 $(LAYOUT_CTS_ARGS)

# REPAIR
export HOLD_SLACK_MARGIN ?= 10
export RMM_MACRO_HOLD_UNCERTAINTY ?= 28
export RMM_MACRO_FEED_LEVELS ?= 0
export RMM_ROUTED_HOLD_MARGIN ?= 8
export SETUP_SLACK_MARGIN ?= 0

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(RMM_FLOW)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(RMM_FLOW)/detail_route.tcl

# FILL
# Fillers alone: decap cells placed after routing can break spacing to the wires over them.
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(RMM_FLOW)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(RMM_FLOW)/final_report.tcl
# The IR estimate takes its bump points from this sign-off configuration.
export RMM_BUMPS ?= $(RMM_FLOW)/../signoff/rmm.release.toml
