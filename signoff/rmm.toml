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

# In the functional mode scan_en is held low, so scan_in feeds no register and scan_out carries a functional flop that
# nothing outside reads. The constraints hold these ports to the budgets of the descriptor inputs and the stream
# outputs, and this entry states them. Shift mode keeps the specification's 4 ns each way.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.800]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, so the RTL and the synthesized netlist carry only the ports"
