# The 1.2 GHz grade rmm_rf_1200 keeps the derivative's outline, macro places, halos, pins, bumps and settings, and
# adds its own below (the specification, Speed grade rmm_rf_1200).
include $(dir $(lastword $(MAKEFILE_LIST)))config_rf.mk

# LIBRARIES
# The grade opens SLVT, whose masters share the footprints of RVT and LVT, so a swap costs no area.
export ASAP7_USE_VT = RVT LVT SLVT

# REPAIR
# Hold is repaired on the routed wires alone, with 6 ps everywhere and 13 ps of hold uncertainty at the macro clock
# pins (the specification, Speed grade rmm_rf_1200). Release 1.2's 3 ps left the descriptor inputs at +0.7 ps in
# sign-off, whose extraction reads them about 2 ps tighter than the flow's.
export RMM_HOLD_ON_ROUTED_WIRES = 1
export RMM_ROUTED_HOLD_MARGIN = 6
export RMM_ROUTED_MACRO_HOLD_UNCERTAINTY = 13

# The repair pads only the ends that miss the margin (runs/rf1200.rst, Hold cells of route g2).
export RMM_HOLD_MISSED_ONLY = 1

# Setup slack kept in hand at the clock tree, on global routes and on the routed wires. With none, the paths
# near the top of the list took their Vt by the order of the repair (runs/rf1200.rst, Setup of route g2).
RMM_SETUP_MARGIN ?= 40
export SETUP_SLACK_MARGIN = $(RMM_SETUP_MARGIN)
export RMM_ROUTED_SETUP_MARGIN = $(RMM_SETUP_MARGIN)

# PINS
# Releases 1.5 and 1.6 replace release 1.4 in the chip, so their pins are release 1.4's exactly (flow/pins.tcl).
export RMM_PIN_LEF = $(abspath $(RMM_FLOW)/../views/release-1.4/rmm.lef)

# POWER GRID
# M8 straps at the layer's maximum width of 2 um, a pair every 6 um. The nearest VSS bumps lie 25 um west of the
# FIFO pair and the ring, so their ground current runs that far on M8 (the specification, Speed grade
# rmm_rf_1200). M7 and the M9 straps under the bumps stay as they are, but the chip is left no M8 tracks over the
# block.
export RMM_M8_STRAPS = 2.0 1.0 6.0
