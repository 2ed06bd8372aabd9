{
  "top": "bse_engine",
  "files": [
    "rtl/bse_clock_gate.sv",
    "rtl/bse_sram_2048x39.sv",
    "rtl/bse_sram_128x64.sv",
    "rtl/bse_sram_256x32.sv",
    "rtl/bse_sram_256x128.sv",
    "rtl/bse_sram_256x64.sv",
    "rtl/bse_mtf.sv",
    "rtl/bse_zero_run.sv",
    "rtl/bse_symbol_buffer.sv",
    "rtl/bse_counter.sv",
    "rtl/bse_selector.sv",
    "rtl/bse_code_builder.sv",
    "rtl/bse_emitter.sv",
    "rtl/bse_engine_control.sv",
    "rtl/bse_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bse_tb",
    "files": [
      "rtl/bse_sync.sv",
      "rtl/bse_reset_sync.sv",
      "rtl/bse_slice.sv",
      "rtl/bse_dispatch.sv",
      "rtl/bse_out_arbiter.sv",
      "rtl/bse_async_fifo.sv",
      "rtl/bse_quad.sv",
      "tb/bse_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_engine[0].u_engine",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges +then=headers_busy",
      "+test=order",
      "+test=config +then=headers",
      "+test=config_four +then=queue_full,queue_edge",
      "+test=errors +then=header_alone,tuser_discard,tuser_data",
      "+test=burst +seed=1",
      "+test=reset_core +seed=2 +then=headers_reset",
      "+test=reset_out +seed=3 +then=headers_reset",
      "+test=reset_both +seed=4 +then=headers_reset",
      "+test=reset_offsets +seed=5 +then=headers_reset",
      "+test=random_start +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +then=header_alone"
    ],
    "defines": [
      "BSE_ENGINES=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bse_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/engine.mk",
    "sdc": [
      "constraints/engine_func.sdc"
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
