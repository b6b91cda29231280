# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN PORTS

# In the functional mode scan_en is held low, so scan_in feeds no register and scan_out carries a functional flop that
# nothing outside reads. The constraints hold these ports to the budgets of the descriptor inputs and the stream
# outputs, and this entry states them. Shift mode keeps the specification's 4 ns each way.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.800]
