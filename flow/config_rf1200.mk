# The 1.2 GHz grade rmm_rf_1200 keeps the derivative's outline, macro places, halos, pins, bumps and settings, and
# adds its own below (the specification, Speed grade rmm_rf_1200).
include $(dir $(lastword $(MAKEFILE_LIST)))config_rf.mk

# LIBRARIES
# The grade opens SLVT, whose masters share the footprints of RVT and LVT, so a swap costs no area.
export ASAP7_USE_VT = RVT LVT SLVT

# REPAIR
# Hold is repaired on the routed wires alone, with release 1.2's margins (the specification, Speed grade
# rmm_rf_1200): 3 ps everywhere and 13 ps of hold uncertainty at the macro clock pins.
export RMM_HOLD_ON_ROUTED_WIRES = 1
export RMM_ROUTED_MACRO_HOLD_UNCERTAINTY = 13
