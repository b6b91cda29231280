include = ["signoff/rmm_rf_1200.limits.toml", "signoff/rmm_rf_1200.modes.toml", "signoff/rmm.common.toml",
           "signoff/rmm_rf.bumps.toml"]
design = "build/rf1200/design.json"

[files]
synth = "build/rf1200/synth/rmm.v"
def = "build/rf1200/flow/results/asap7/rmm/base/6_final.def"
gds = "build/rf1200/flow/results/asap7/rmm/base/6_final.gds"
