# MODES

[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1200.sdc"]

# SCAN PORTS

# With scan_en low the core chain ends carry a flop that nothing outside the block reads, and the chip reads them
# only in shift mode. At 833 ps the stream outputs' 800 ps would leave 3 ps after the uncertainty, so the grade
# holds them to 600 ps (the specification, Speed grade rmm_rf_1200). Shift mode keeps the specification's 4 ns.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]",
        "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]",
        "scan_out[14]"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_out[15]"]
modes = ["func"]
output_ns = [0.0, 0.800]
