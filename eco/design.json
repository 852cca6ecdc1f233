{
  "top": "roseburg_swc",
  "files": [
    "build/eco/src/rtl/swc_pkg.sv",
    "build/eco/src/rtl/swc_sram_256x128.sv",
    "build/eco/src/rtl/swc_sram_256x32.sv",
    "build/eco/src/rtl/swc_clock_gate.sv",
    "build/eco/src/rtl/swc_sync.sv",
    "build/eco/src/rtl/swc_reset_sync.sv",
    "build/eco/src/rtl/swc_hash.sv",
    "build/eco/src/rtl/swc_unhash.sv",
    "build/eco/src/rtl/swc_port.sv",
    "build/eco/src/rtl/swc_crossbar.sv",
    "build/eco/src/rtl/swc_victim.sv",
    "build/eco/src/rtl/swc_bank.sv",
    "build/eco/src/rtl/swc_stream_table.sv",
    "build/eco/src/rtl/swc_flush_queue.sv",
    "build/eco/src/rtl/swc_release_queue.sv",
    "build/eco/src/rtl/swc_csr.sv",
    "build/eco/src/rtl/roseburg_swc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "roseburg_swc_tb",
    "files": [
      "build/eco/src/tb/swc_ref_model.sv",
      "build/eco/src/tb/roseburg_swc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/random_settings.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=replacement",
      "+test=flush",
      "+test=queues",
      "+test=reset_core",
      "+test=reset_register",
      "+test=register_sweep",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/swc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An efficient adaptive block pinning for multicore architectures"
    ]
  }
}
