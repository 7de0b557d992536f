{
  "top": "mpc",
  "files": [
    "rtl/mpc_prefix_adder.sv",
    "rtl/mpc_clock_gate.sv",
    "rtl/mpc_reset_sync.sv",
    "rtl/mpc_sram.sv",
    "rtl/mpc_bank.sv",
    "rtl/mpc_mac.sv",
    "rtl/mpc_solve.sv",
    "rtl/mpc_fit_engine.sv",
    "rtl/mpc_scheduler.sv",
    "rtl/mpc_result.sv",
    "rtl/mpc_shape_port.sv",
    "rtl/mpc_regfile.sv",
    "rtl/mpc_axi_slave.sv",
    "rtl/mpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "aclk",
      "period_ns": 26.666,
      "target_ns": 26.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpc_tb",
    "files": [
      "tb/mpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=slots +seed=1",
      "+test=slots +seed=2",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=backpressure",
      "+test=overrun",
      "+test=axi",
      "+test=shape_lock",
      "+test=pipeline"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mpc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mpc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
