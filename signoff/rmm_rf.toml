include = ["signoff/rmm_rf.limits.toml", "signoff/rmm.modes.toml", "signoff/rmm.common.toml", "signoff/rmm_rf.bumps.toml"]
design = "build/rf/design.json"

[files]
synth = "build/rf/synth/rmm.v"
def = "build/rf/flow/results/asap7/rmm/base/6_final.def"
gds = "build/rf/flow/results/asap7/rmm/base/6_final.gds"

# COMMITTED VIEWS OF RELEASE 1.2

[[rebuilt]]
committed = "views/release-1.2/rmm.lef"
built = "build/rf/handoff/rmm.lef"

[[rebuilt]]
committed = "views/release-1.2/rmm_*.lib"
built = "build/rf/handoff/rmm_*.lib"
