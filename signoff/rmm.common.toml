# POWER

# The chip feeds the block through bumps on its M9 straps: 16 um pads on a 25 x 50 um array whose columns
# alternate between VDD and VSS, so each rail has one bump every 50 um both ways. The bump rows lie over the
# bank rows and the centre band. Each bump is given as three points on every strap of its rail under the pad.
[power]
sources.VDD = [
  ["M9", 6.76, 11.5], ["M9", 6.76, 17.5], ["M9", 6.76, 23.5],
  ["M9", 17.56, 11.5], ["M9", 17.56, 17.5], ["M9", 17.56, 23.5],
  ["M9", 60.76, 11.5], ["M9", 60.76, 17.5], ["M9", 60.76, 23.5],
  ["M9", 114.76, 11.5], ["M9", 114.76, 17.5], ["M9", 114.76, 23.5],
  ["M9", 157.96, 11.5], ["M9", 157.96, 17.5], ["M9", 157.96, 23.5],
  ["M9", 168.76, 11.5], ["M9", 168.76, 17.5], ["M9", 168.76, 23.5],
  ["M9", 6.76, 61.5], ["M9", 6.76, 67.5], ["M9", 6.76, 73.5],
  ["M9", 17.56, 61.5], ["M9", 17.56, 67.5], ["M9", 17.56, 73.5],
  ["M9", 60.76, 61.5], ["M9", 60.76, 67.5], ["M9", 60.76, 73.5],
  ["M9", 114.76, 61.5], ["M9", 114.76, 67.5], ["M9", 114.76, 73.5],
  ["M9", 157.96, 61.5], ["M9", 157.96, 67.5], ["M9", 157.96, 73.5],
  ["M9", 168.76, 61.5], ["M9", 168.76, 67.5], ["M9", 168.76, 73.5],
  ["M9", 6.76, 111.5], ["M9", 6.76, 117.5], ["M9", 6.76, 123.5],
  ["M9", 17.56, 111.5], ["M9", 17.56, 117.5], ["M9", 17.56, 123.5],
  ["M9", 60.76, 111.5], ["M9", 60.76, 117.5], ["M9", 60.76, 123.5],
  ["M9", 114.76, 111.5], ["M9", 114.76, 117.5], ["M9", 114.76, 123.5],
  ["M9", 157.96, 111.5], ["M9", 157.96, 117.5], ["M9", 157.96, 123.5],
  ["M9", 168.76, 111.5], ["M9", 168.76, 117.5], ["M9", 168.76, 123.5],
]
sources.VSS = [
  ["M9", 36.56, 11.5], ["M9", 36.56, 17.5], ["M9", 36.56, 23.5],
  ["M9", 79.76, 11.5], ["M9", 79.76, 17.5], ["M9", 79.76, 23.5],
  ["M9", 90.56, 11.5], ["M9", 90.56, 17.5], ["M9", 90.56, 23.5],
  ["M9", 133.76, 11.5], ["M9", 133.76, 17.5], ["M9", 133.76, 23.5],
  ["M9", 144.56, 11.5], ["M9", 144.56, 17.5], ["M9", 144.56, 23.5],
  ["M9", 36.56, 61.5], ["M9", 36.56, 67.5], ["M9", 36.56, 73.5],
  ["M9", 79.76, 61.5], ["M9", 79.76, 67.5], ["M9", 79.76, 73.5],
  ["M9", 90.56, 61.5], ["M9", 90.56, 67.5], ["M9", 90.56, 73.5],
  ["M9", 133.76, 61.5], ["M9", 133.76, 67.5], ["M9", 133.76, 73.5],
  ["M9", 144.56, 61.5], ["M9", 144.56, 67.5], ["M9", 144.56, 73.5],
  ["M9", 36.56, 111.5], ["M9", 36.56, 117.5], ["M9", 36.56, 123.5],
  ["M9", 79.76, 111.5], ["M9", 79.76, 117.5], ["M9", 79.76, 123.5],
  ["M9", 90.56, 111.5], ["M9", 90.56, 117.5], ["M9", 90.56, 123.5],
  ["M9", 133.76, 111.5], ["M9", 133.76, 117.5], ["M9", 133.76, 123.5],
  ["M9", 144.56, 111.5], ["M9", 144.56, 117.5], ["M9", 144.56, 123.5],
]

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

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "outside pin, asserted at once and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["export_rst_n"]
to = ["u_export_reset_sync.stages"]
reason = "outside pin, asserted at once and released through the export reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_export_fifo.write_gray", "u_export_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stages[2]", "u_export_reset_sync.stages[2]", "u_export_fifo.u_core_reset_export.second_stage"]
reason = "each domain's reset level and the export side's acknowledge, held for the minimum reset length"

[[crossing]]
scheme = "qualified"
from = ["u_export_fifo.g_entry[*].entry"]
to = ["u_axis_out.m_axis_tdata"]
reason = "FIFO words, read only under the synchronized write pointer, which passed them two export edges before"
