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
