include = ["signoff/rmm.limits.toml", "signoff/rmm.modes.toml", "signoff/rmm.common.toml", "signoff/rmm.release.toml"]
design = "design.json"

[files]
synth = "build/synth/rmm.v"
def = "build/flow/results/asap7/rmm/base/6_final.def"
gds = "build/flow/results/asap7/rmm/base/6_final.gds"

# COMMITTED VIEWS

[[rebuilt]]
committed = "views/rmm.lef"
built = "build/handoff/rmm.lef"

[[rebuilt]]
committed = "views/rmm_*.lib"
built = "build/handoff/rmm_*.lib"
