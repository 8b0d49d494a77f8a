{
  "top": "weywot_xbar",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_clock_mux.sv",
    "rtl/xbar_clock_buffer.sv",
    "rtl/xbar_sync.sv",
    "rtl/xbar_table_ram.sv",
    "rtl/xbar_calendar_ram.sv",
    "rtl/xbar_queue_ram.sv",
    "rtl/xbar_phase_enable.sv",
    "rtl/xbar_clkgen.sv",
    "rtl/xbar_reset.sv",
    "rtl/xbar_reset_local.sv",
    "rtl/xbar_phase_local.sv",
    "rtl/xbar_stream_table.sv",
    "rtl/xbar_ingress_link.sv",
    "rtl/xbar_ingress_memory.sv",
    "rtl/xbar_ingress_request.sv",
    "rtl/xbar_ingress_voq.sv",
    "rtl/xbar_ingress.sv",
    "rtl/xbar_matcher_wavefront.sv",
    "rtl/xbar_arbiter.sv",
    "rtl/xbar_crossbar.sv",
    "rtl/xbar_egress.sv",
    "rtl/xbar_port_idle.sv",
    "rtl/xbar_control.sv",
    "rtl/weywot_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "weywot_xbar_tb",
    "files": [
      "tb/weywot_xbar_tb.sv"
    ],
    "inc": [
      "tb",
      "tb/vectors"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reserved_odd",
      "+test=contention",
      "+test=multicast",
      "+test=credits",
      "+test=link_errors",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=neighbour",
      "+test=align"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xbar_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cell_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fibre Channel switching, chapter 11",
      "Evolutionary Switched Serial Studio Interface (ESSSI)"
    ]
  }
}