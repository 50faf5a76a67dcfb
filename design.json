{
  "top": "soe",
  "files": [
    "rtl/soe_sync.v",
    "rtl/soe_rst_sync.v",
    "rtl/soe_rst_sync_async.v",
    "rtl/soe_clock_gate.v",
    "rtl/soe_clk_mux.v",
    "rtl/soe_sram_256x128.v",
    "rtl/soe_sram_256x64.v",
    "rtl/soe_async_fifo.v",
    "rtl/soe_credit_sync.v",
    "rtl/soe_ring_node.v",
    "rtl/soe_regs.v",
    "rtl/soe_swap_ctrl.v",
    "rtl/soe_ingress.v",
    "rtl/soe_assembler.v",
    "rtl/soe_frame_store.v",
    "rtl/soe_readout.v",
    "rtl/soe_crc32.v",
    "rtl/soe_lane.v",
    "rtl/soe_packetizer.v",
    "rtl/soe_force_rx.v",
    "rtl/soe_force_store.v",
    "rtl/soe_force_bus.v",
    "rtl/soe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_hi",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "pll_lo",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_link",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "soe_tb",
    "files": [
      "tb/soe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_ring",
      "+test=swap_latency",
      "+test=swap_offsets",
      "+test=force_tables",
      "+test=force_latency",
      "+test=credit_starve",
      "+test=ring_clear",
      "+test=rate_switch",
      "+test=force_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/soe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/soe_FULL.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
