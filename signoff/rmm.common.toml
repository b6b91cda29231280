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

