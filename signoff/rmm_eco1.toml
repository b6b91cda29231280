include = ["signoff/rmm.limits.toml", "signoff/rmm.modes.toml", "signoff/rmm.common.toml", "signoff/rmm.release.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/rmm.v"
def = "build/flow/results/asap7/rmm/eco1/6_final.def"
gds = "build/flow/results/asap7/rmm/eco1/6_final.gds"

# ECO 1 ON ROUTE 13

# Every cell of route 13 stays in its place. The clock tree gains two kinds of cells, and nothing else of it may
# change. The hold cell of the ECO's hold round sits on a scan input, off the tree, and needs no entry.
#   u_regs.burst_seen*       the 13 flags, new sinks of the tree, on the free-running clock so that a start
#                            sets them in any cycle (review E3)
#   clkbuf_eco1_burst_seen   their own leaf buffer on the ungated trunk net beside the register file, so that
#                            no leaf of route 13 gains a load (review E4)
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
