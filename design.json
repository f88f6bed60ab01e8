{
  "top": "viseu_ioa",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/sram_64x256.v",
    "rtl/clock_reset.v",
    "rtl/ring_ingress.v",
    "rtl/hazard_table.v",
    "rtl/tx_arbiter.v",
    "rtl/flit_packer.v",
    "rtl/replay_buffer.v",
    "rtl/rx_unpacker.v",
    "rtl/rx_buffer.v",
    "rtl/ring_egress.v",
    "rtl/link_ctrl.v",
    "rtl/apb_regs.v",
    "rtl/viseu_ioa.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "viseu_ioa_tb",
    "files": [
      "tb/ioa_bench_pkg.sv",
      "tb/ioa_peer_pkg.sv",
      "tb/ioa_ring_pkg.sv",
      "tb/viseu_ioa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=div_align",
      "+test=hazard",
      "+test=link_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=link_rules"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ioa_peer_pkg.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_flits_per_core_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
