# FLOORPLAN
# Frozen at the derivative's RTL freeze from the scan-inserted netlist of its RTL: 6,182.7 um2 of cells and
# 6,120.4 um2 of macros and halos inside the core give 56% utilization at 1.3:1. scripts/outline.py still
# reports what the current netlist would need.
export CORE_AREA = 2.16 2.16 151.308 117.18
export DIE_AREA = 0 0 153.468 119.34

# MACROS
# The FIFO pair leaves this strip along the east edge for the output register and the stream pins' buffers.
export RMM_FIFO_EAST_ROOM = 10

# FINAL REPORT
export RMM_BUMPS = $(RMM_FLOW)/../signoff/rmm_rf.bumps.toml

# PLACEMENT
export RMM_SCAN_ENABLE_BY_PLACE = 1
export RMM_PAIRED_CHANNEL_GATES = 1
export RMM_FIFO_WRITE_AT_CHANNEL = 1

# CLOCK TREE
export RMM_MACRO_FEED_BUFFER = BUFx12_ASAP7_75t_R
export RMM_MACRO_FEED_LEVELS = 2

# REPAIR
# The repair's check holds the hold uncertainty and the derates already, so the margins cover only what
# those leave out (the specification, Hold repair of rmm_rf).
export RMM_HOLD_ON_GLOBAL_ROUTE = 1
export PRE_GLOBAL_ROUTE_TCL = $(RMM_FLOW)/global_route_hold.tcl
export HOLD_SLACK_MARGIN = 3
export RMM_ROUTED_HOLD_MARGIN = 3
export RMM_MACRO_HOLD_UNCERTAINTY = 13
