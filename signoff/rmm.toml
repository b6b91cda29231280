include = "signoff/rmm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rmm.v"
def = "build/flow/results/asap7/rmm/base/6_final.def"
gds = "build/flow/results/asap7/rmm/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, so the RTL and the synthesized netlist carry only the ports"
