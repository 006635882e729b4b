{
  "top": "crx_ingress",
  "files": [
    "rtl/crx_pkg.sv",
    "rtl/crx_sync.sv",
    "rtl/crx_reset_sync.sv",
    "rtl/crx_clock_gate.sv",
    "rtl/crx_sram_64x64.sv",
    "rtl/crx_sram_128x64.sv",
    "rtl/crx_tlp_rx.sv",
    "rtl/crx_parser.sv",
    "rtl/crx_classifier.sv",
    "rtl/crx_header_queue.sv",
    "rtl/crx_payload_buffer.sv",
    "rtl/crx_hazard_table.sv",
    "rtl/crx_egress.sv",
    "rtl/crx_ring_station.sv",
    "rtl/crx_ahb_regs.sv",
    "rtl/crx_reg_bridge.sv",
    "rtl/crx_counters.sv",
    "rtl/crx_ingress.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "fab_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "crx_ingress_tb",
    "files": ["tb/crx_ingress_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=errors",
      "+test=hazard",
      "+test=backpressure",
      "+test=payload",
      "+test=credits",
      "+test=registers",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=long_run",
      "+test=poisoned"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crx_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/crx_ingress.func.sdc"]},
  "goal": {"figure": "header_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
