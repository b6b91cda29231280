export DESIGN_NAME = rmm
export DESIGN_NICKNAME = rmm
export PLATFORM = asap7

export RMM_FLOW = $(abspath $(dir $(DESIGN_CONFIG)))

# LIBRARIES
export ASAP7_USE_VT = RVT LVT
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
# The outline is computed from the netlist until it is frozen.
include $(RMM_OUTLINE)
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
export PLACE_DENSITY = 0.64

# ROUTING LAYERS
# Signals stay on M1 to M7, and M8 and M9 carry only the grid. The router
# starts at M2 because M1 holds the cells' pins and rails.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
