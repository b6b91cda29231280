include = ["signoff/rmm_rf.limits.toml", "signoff/rmm.common.toml", "signoff/rmm_rf.bumps.toml"]
design = "build/rf/design.json"

[files]
synth = "build/rf/synth/rmm.v"
def = "build/rf/flow/results/asap7/rmm/base/6_final.def"
gds = "build/rf/flow/results/asap7/rmm/base/6_final.gds"
