{
  "top": "hopak_hra",
  "files": [
    "rtl/hra_sram.sv",
    "rtl/hra_clock_gate.sv",
    "rtl/hra_sync.sv",
    "rtl/hra_reset_sync.sv",
    "rtl/hra_tracker.sv",
    "rtl/hra_hp_ingress.sv",
    "rtl/hra_loopback.sv",
    "rtl/hra_nt_ingress.sv",
    "rtl/hra_placer.sv",
    "rtl/hra_write_port.sv",
    "rtl/hra_queue.sv",
    "rtl/hra_arbiter.sv",
    "rtl/hra_egress.sv",
    "rtl/hra_ahb_regs.sv",
    "rtl/hra_mbist.sv",
    "rtl/hopak_hra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hopak_hra_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "model/hra_reference.sv",
      "tb/hra_bench_pkg.sv",
      "tb/hopak_hra_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=heavy",
      "+test=latency",
      "+test=order",
      "+test=full",
      "+test=overflow",
      "+test=credit",
      "+test=resets",
      "+test=reset_min",
      "+test=ahb",
      "+test=bist",
      "+test=errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hra_reference.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.v",
      "count": 20
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hopak_hra.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_merged_segments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}