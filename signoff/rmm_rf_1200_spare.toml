include = ["signoff/rmm_rf_1200.limits.toml", "signoff/rmm_rf_1200.modes.toml", "signoff/rmm.common.toml",
           "signoff/rmm_rf.bumps.toml"]
design = "build/rf1200/design.json"

[files]
synth = "build/rf1200/synth/rmm.v"
def = "build/rf1200/flow/results/asap7/rmm/spare/6_final.def"
gds = "build/rf1200/flow/results/asap7/rmm/spare/6_final.gds"

# SPARE CELLS ON ROUTE G4

# Every cell of route g4 keeps its master and place, and the clock tree keeps its buffers, gates and places. The
# spare clusters are the only cells added. Each spare flop is a new sink on an ungated leaf net of route g4's
# tree, since a register pin that no clock reaches fails the constrained check (review P2).
[frozen]
start = "build/rf1200/flow/results/asap7/rmm/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare*"]
reason = "the spare clusters are new cells in free sites, and each spare flop is a new sink on a leaf net of the tree"

# The specification's plan is 37 clusters of 13 spare cells and 2 ties, 555 cells.
[[goal]]
figure = "cells_added"
max = 555

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# COMMITTED VIEWS OF RELEASE 1.4

[[rebuilt]]
committed = "views/release-1.4/rmm.lef"
built = "build/rf1200/handoff_spare/rmm.lef"

[[rebuilt]]
committed = "views/release-1.4/rmm_*.lib"
built = "build/rf1200/handoff_spare/rmm_*.lib"
