{
  "top": "stub_router",
  "files": [
    "rtl/stub_router_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/table_ram.sv",
    "rtl/reorder_ram.sv",
    "rtl/link_input.sv",
    "rtl/link_merge.sv",
    "rtl/transform_pipeline.sv",
    "rtl/config_decoder.sv",
    "rtl/output_buffer.sv",
    "rtl/crossbar.sv",
    "rtl/frame_control.sv",
    "rtl/reorder_port.sv",
    "rtl/stub_router.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "stub_router_tb",
    "files": [
      "model/stub_router_model.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/stub_router_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=sector_order",
      "+test=burst",
      "+test=latency",
      "+test=backpressure",
      "+test=reset",
      "+test=reset_min",
      "+test=silent_link",
      "+test=disable",
      "+test=config",
      "+test=full_bins",
      "+test=link_states"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stub_router_model.sv",
  "macros": ["fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
