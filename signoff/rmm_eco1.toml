include = ["signoff/rmm.limits.toml", "signoff/rmm.common.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/rmm.v"
def = "build/flow/results/asap7/rmm/eco1/6_final.def"
gds = "build/flow/results/asap7/rmm/eco1/6_final.gds"

# ECO 1 ON ROUTE 13

# The flags, their leaf buffer and the hold cells of the repair rounds are the only new cells of the clock tree's
# sinks and buffers. Every cell of route 13 stays in its place.
[frozen]
start = "build/flow/results/asap7/rmm/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.burst_seen*", "clkbuf_eco1_burst_seen"]
reason = "the 13 burst seen flags are new registers on a leaf buffer of their own, fed from the ungated tree net beside the register file"

# The estimate is 150 cells before hold repair, the upper end of the plan's 60 to 150.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# COMMITTED VIEWS OF RELEASE 1.1

[[rebuilt]]
committed = "views/release-1.1/rmm.lef"
built = "build/handoff_eco1/rmm.lef"

[[rebuilt]]
committed = "views/release-1.1/rmm_*.lib"
built = "build/handoff_eco1/rmm_*.lib"

# FAULTS

# The set-wins rule of the flags is reached from the ports only by a start one edge after a read's sample.
[[fault]]
patch = "tests/cases/faults/eco1_clear_wins.patch"
fails = "bench"
