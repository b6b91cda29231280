# FLOORPLAN
# Until the derivative's RTL freeze the outline follows its scan-inserted netlist at 56% (scripts/outline.py).
include $(RMM_OUTLINE)

# MACROS
# The FIFO pair leaves this strip along the east edge for the output register and the stream pins' buffers.
export RMM_FIFO_EAST_ROOM = 10
