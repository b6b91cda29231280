include = ["signoff/rmm_rf_1200.limits.toml", "signoff/rmm_rf_1200.modes.toml", "signoff/rmm.common.toml",
           "signoff/rmm_rf.bumps.toml"]
design = "build/rf1200/design.json"

[files]
synth = "build/rf1200/synth/rmm.v"
def = "build/rf1200/flow/results/asap7/rmm/base/6_final.def"
gds = "build/rf1200/flow/results/asap7/rmm/base/6_final.gds"

# COMMITTED VIEWS OF RELEASE 1.3

[[rebuilt]]
committed = "views/release-1.3/rmm.lef"
built = "build/rf1200/handoff/rmm.lef"

[[rebuilt]]
committed = "views/release-1.3/rmm_*.lib"
built = "build/rf1200/handoff/rmm_*.lib"
