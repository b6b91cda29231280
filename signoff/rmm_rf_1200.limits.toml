# Teterev-RMM meter block, 1.2 GHz grade of the derivative with the export FIFO in register files, the specification's limits

kind = "block"
kit = "asap7"
cells = 70000                  # twice the derivative's planned 35,000 instances, whose netlist the grade keeps

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"               # M8 and M9 carry power

[power]
corner = "SS"                  # the targets hold at the slow corner, IR drop included
# Sign-off adds these to each macro's own Liberty power, and takes no offset at or below zero. Each is the
# specification's figure (3 mW a bank, 5 mW for the ring, at full rate) less the model's leakage of 0.129 mW,
# so every macro counts at least that figure whatever its activity. The models charge 1.345 pJ for each edge
# on a clock pin, so what the faster clock adds to the workload's accesses is counted on top. The figures are
# not scaled with the core clock, because bank accesses follow the line rate and the sweeps, the ring's the
# slices and the register files' the sink.
macro_mw.fakeregfile_128x64 = 2.88
macro_mw.fakeram7_64x256 = 4.88

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833              # 1.2 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["export_clk"]
modes = ["func"]
period_ns = 2.0                # 500 MHz
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["export_clk"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.030]

# PORTS

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["tod_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 1.2]          # the sink keeps 2.0 - 0.8 ns, as the output budget gives us

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# GOALS

[[goal]]
figure = "bench_min_descriptors_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_flush_ns"
max = 2500

[[goal]]
figure = "die_area_um2"
max = 18314.88                 # die 153.468 x 119.34 um, frozen with the derivative's RTL at 56% starting utilization
