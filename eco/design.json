{
  "top": "wicklow_icb",
  "files": [
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/sram_256x32.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/reset_pipe.sv",
    "build/eco/rtl/free_pick.sv",
    "build/eco/rtl/record_memory.sv",
    "build/eco/rtl/payload_bank.sv",
    "build/eco/rtl/bank_enables.sv",
    "build/eco/rtl/slot_allocator.sv",
    "build/eco/rtl/ingress_writer.sv",
    "build/eco/rtl/verdict_tracker.sv",
    "build/eco/rtl/release_scheduler.sv",
    "build/eco/rtl/containment_unit.sv",
    "build/eco/rtl/csr_block.sv",
    "build/eco/rtl/wicklow_icb.sv"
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
      "build/eco/tb/icb_tb_pkg.sv",
      "build/eco/tb/icb_engine.sv",
      "build/eco/tb/icb_fabric.sv",
      "build/eco/tb/icb_axil_master.sv",
      "build/eco/tb/icb_scoreboard.sv",
      "build/eco/tb/wicklow_icb_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contain",
      "+test=limits",
      "+test=regs",
      "+test=random +seed=1",
      "+test=reserve_on",
      "+test=reserve_free",
      "+test=reserve_toggle",
      "+test=reserve_reset_csr",
      "+test=reserve_workload",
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
