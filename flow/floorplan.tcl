# The floorplan step resizes cells before any later step sets the list.
set_dont_use $::env(DONT_USE_CELLS)
