{
  "top": "wicklow_icb",
  "files": [
    "build/metal/rtl/sram_256x64.sv",
    "build/metal/rtl/sram_256x32.sv",
    "build/metal/rtl/sram_256x128.sv",
    "build/metal/rtl/clock_gate.sv",
    "build/metal/rtl/clock_mux.sv",
    "build/metal/rtl/reset_pipe.sv",
    "build/metal/rtl/free_pick.sv",
    "build/metal/rtl/record_memory.sv",
    "build/metal/rtl/payload_bank.sv",
    "build/metal/rtl/bank_enables.sv",
    "build/metal/rtl/slot_allocator.sv",
    "build/metal/rtl/ingress_writer.sv",
    "build/metal/rtl/verdict_tracker.sv",
    "build/metal/rtl/release_scheduler.sv",
    "build/metal/rtl/containment_unit.sv",
    "build/metal/rtl/csr_block.sv",
    "build/metal/rtl/wicklow_icb.sv"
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
      "+test=order",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=reset_both",
      "+test=regs",
      "+test=random +seed=1",
      "+test=reset_write"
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
