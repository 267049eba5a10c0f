{
  "top": "sifnos_bhp",
  "files": [
    "build/sifnos_bhp_lp_eco/src/rtl/bhp_sync.sv",
    "build/sifnos_bhp_lp_eco/src/rtl/bhp_reset_sync.sv",
    "build/sifnos_bhp_lp_eco/src/rtl/bhp_clock_gate.sv",
    "build/sifnos_bhp_lp_eco/src/rtl/bhp_sram_256x32.sv",
    "build/sifnos_bhp_lp_eco/src/rtl/bhp_sram_512x32.sv",
    "build/sifnos_bhp_lp_eco/src/rtl/bhp_input.sv",
    "build/sifnos_bhp_lp_eco/src/rtl/bhp_fifo_ctrl.sv",
    "build/sifnos_bhp_lp_eco/src/rtl/bhp_scheduler.sv",
    "build/sifnos_bhp_lp_eco/src/rtl/bhp_lane.sv",
    "build/sifnos_bhp_lp_eco/src/rtl/bhp_output.sv",
    "build/sifnos_bhp_lp_eco/src/rtl/bhp_regs.sv",
    "build/sifnos_bhp_lp_eco/src/rtl/bhp_ahb.sv",
    "build/sifnos_bhp_lp_eco/src/rtl/sifnos_bhp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sym_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "sym_rst_n",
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
    "top": "bhp_tb",
    "files": [
      "build/sifnos_bhp_lp_eco/src/model/bhp_model.sv",
      "build/sifnos_bhp_lp_eco/src/tb/bhp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sym_reset",
      "+test=ahb_reset",
      "+test=superframe",
      "+test=blank",
      "+test=backpressure",
      "+test=arithmetic",
      "+test=host",
      "+test=random +seed=1",
      "+test=guard",
      "+test=guard_random +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/sifnos_bhp_lp_eco/src/model/bhp_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sifnos_bhp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_cycles",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
