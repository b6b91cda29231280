include = ["signoff/rmm.limits.toml", "signoff/rmm.modes.toml", "signoff/rmm.common.toml", "signoff/rmm.release.toml"]
design = "build/fix_base/design.json"

# RUNS BEYOND THE SIGN-OFF LIST

# The lone-record run of the bench patch catches the mend's own mutant that keeps space_lone low in cycles
# without a beat, which no sign-off run sees (runs/fix.rst). It counts for coverage and mutants.
[[extra_bench]]
top = "rmm_tb"
files = ["build/fix_base/bench/tb/rmm_tb.sv"]
plusargs = ["+test=lone_records"]
