{
  "top": "rmm",
  "files": [
    "rtl/rmm_pkg.sv",
    "rtl/rmm_sync.sv",
    "rtl/rmm_reset_sync.sv",
    "rtl/rmm_clock_gate.sv",
    "rtl/rmm_bank_ram.sv",
    "rtl/rmm_ring_ram.sv",
    "rtl/rmm_input.sv",
    "rtl/rmm_timebase.sv",
    "rtl/rmm_update.sv",
    "rtl/rmm_sweeper.sv",
    "rtl/rmm_burst_channel.sv",
    "rtl/rmm_burst.sv",
    "rtl/rmm_regs.sv",
    "rtl/rmm_formatter.sv",
    "rtl/rmm_export_fifo.sv",
    "rtl/rmm_axis_out.sv",
    "rtl/rmm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "export_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "export_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rmm_tb",
    "files": ["tb/rmm_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_rate",
      "+test=same_stream",
      "+test=descending",
      "+test=slice_accuracy",
      "+test=burst_events",
      "+test=time_steps",
      "+test=saturation",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=reset_phase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmm_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
