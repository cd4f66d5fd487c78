{
  "top": "wicklow_icb",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_pipe.sv",
    "rtl/free_pick.sv",
    "rtl/record_memory.sv",
    "rtl/payload_bank.sv",
    "rtl/bank_enables.sv",
    "rtl/slot_allocator.sv",
    "rtl/ingress_writer.sv",
    "rtl/verdict_tracker.sv",
    "rtl/release_scheduler.sv",
    "rtl/containment_unit.sv",
    "rtl/csr_block.sv",
    "rtl/wicklow_icb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "csr_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wicklow_icb_tb",
    "files": [
      "tb/icb_tb_pkg.sv",
      "tb/icb_engine.sv",
      "tb/icb_fabric.sv",
      "tb/icb_axil_master.sv",
      "tb/icb_scoreboard.sv",
      "tb/wicklow_icb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contain",
      "+test=errors",
      "+test=limits",
      "+test=short",
      "+test=order",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=reset_both",
      "+test=regs",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/icb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wicklow_icb_func.sdc",
      "constraints/wicklow_icb_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
