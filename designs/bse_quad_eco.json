{
  "top": "bse_quad",
  "files": [
    "build/eco/src/rtl/bse_sync.sv",
    "build/eco/src/rtl/bse_reset_sync.sv",
    "build/eco/src/rtl/bse_clock_gate.sv",
    "build/eco/src/rtl/bse_sram_2048x39.sv",
    "build/eco/src/rtl/bse_sram_128x64.sv",
    "build/eco/src/rtl/bse_sram_256x32.sv",
    "build/eco/src/rtl/bse_sram_256x128.sv",
    "build/eco/src/rtl/bse_sram_256x64.sv",
    "build/eco/src/rtl/bse_mtf.sv",
    "build/eco/src/rtl/bse_zero_run.sv",
    "build/eco/src/rtl/bse_symbol_buffer.sv",
    "build/eco/src/rtl/bse_counter.sv",
    "build/eco/src/rtl/bse_selector.sv",
    "build/eco/src/rtl/bse_code_builder.sv",
    "build/eco/src/rtl/bse_emitter.sv",
    "build/eco/src/rtl/bse_engine_control.sv",
    "build/eco/src/rtl/bse_engine.sv",
    "build/eco/src/rtl/bse_slice.sv",
    "build/eco/src/rtl/bse_dispatch.sv",
    "build/eco/src/rtl/bse_out_arbiter.sv",
    "build/eco/src/rtl/bse_async_fifo.sv",
    "build/eco/src/rtl/bse_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "out_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "out_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bse_tb",
    "files": [
      "build/eco/src/tb/bse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=edges +cases=build/eco/src/tests/cases +then=headers_busy",
      "+test=order +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases +then=headers",
      "+test=config_four +cases=build/eco/src/tests/cases +then=queue_full,queue_edge",
      "+test=errors +cases=build/eco/src/tests/cases +then=header_alone,tuser_discard,tuser_data",
      "+test=burst +cases=build/eco/src/tests/cases +seed=1",
      "+test=reset_core +cases=build/eco/src/tests/cases +seed=2 +then=headers_reset",
      "+test=reset_out +cases=build/eco/src/tests/cases +seed=3 +then=headers_reset",
      "+test=reset_both +cases=build/eco/src/tests/cases +seed=4 +then=headers_reset",
      "+test=reset_offsets +cases=build/eco/src/tests/cases +seed=5 +then=headers_reset",
      "+test=random_start +cases=build/eco/src/tests/cases +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +then=header_alone"
    ],
    "defines": [
      "BSE_ENGINES=4"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/bse_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64",
    "bse_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/quad_func.sdc",
      "constraints/quad_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
