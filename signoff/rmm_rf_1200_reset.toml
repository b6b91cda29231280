include = ["signoff/rmm_rf_1200.limits.toml", "signoff/rmm_rf_1200.modes.toml", "signoff/rmm.common.toml",
           "signoff/rmm_rf.bumps.toml"]
design = "build/reset/design.json"

[files]
synth = "build/reset/synth/rmm.v"
def = "build/reset/flow/results/asap7/rmm/spare/6_final.def"
gds = "build/reset/flow/results/asap7/rmm/spare/6_final.gds"

# SPARE CELLS ON THE GRADE'S ROUTE

# Every cell of the route keeps its master and place, and the clock tree keeps its buffers, gates and places. The
# spare clusters are the only cells added. Each spare flop is a new sink on an ungated leaf net of the route's
# tree, since a register pin that no clock reaches fails the constrained check.
[frozen]
start = "build/reset/flow/results/asap7/rmm/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare*"]
reason = "the spare clusters are new cells in free sites, and each spare flop is a new sink on a leaf net of the tree or on a buffer of its own there"

# The planner's 34 clusters of 13 spare cells and 2 ties, and a clock buffer for each of the 10 spare flops farther
# than 5 um from their leaf.
[[goal]]
figure = "cells_added"
max = 520

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# RUNS BEYOND THE SIGN-OFF LIST

# The lone-record run of the bench patch catches the mend's own mutant that keeps space_lone low in cycles
# without a beat, which no sign-off run sees (runs/fix.rst). It counts for coverage and mutants.
[[extra_bench]]
top = "rmm_tb"
files = ["build/fix_bench/tb/rmm_tb.sv"]
plusargs = ["+test=lone_records"]

# COMMITTED VIEWS OF RELEASE 1.6

[[rebuilt]]
committed = "views/release-1.6/rmm.lef"
built = "build/reset/handoff_spare/rmm.lef"

[[rebuilt]]
committed = "views/release-1.6/rmm_*.lib"
built = "build/reset/handoff_spare/rmm_*.lib"
