{
  "top": "dre",
  "files": [
    "build/eco/source/rtl/dre_argmin.sv",
    "build/eco/source/rtl/dre_band_writer.sv",
    "build/eco/source/rtl/dre_base_source.sv",
    "build/eco/source/rtl/dre_clock_gate.sv",
    "build/eco/source/rtl/dre_cmap_output.sv",
    "build/eco/source/rtl/dre_correlator.sv",
    "build/eco/source/rtl/dre_east_output.sv",
    "build/eco/source/rtl/dre_hamming.sv",
    "build/eco/source/rtl/dre_input_buffer.sv",
    "build/eco/source/rtl/dre_median.sv",
    "build/eco/source/rtl/dre_pipeline.sv",
    "build/eco/source/rtl/dre_prior.sv",
    "build/eco/source/rtl/dre_reset.sv",
    "build/eco/source/rtl/dre_row_store.sv",
    "build/eco/source/rtl/dre_sequencer.sv",
    "build/eco/source/rtl/dre_sram_band.sv",
    "build/eco/source/rtl/dre_sram_row.sv",
    "build/eco/source/rtl/dre_sram_seed.sv",
    "build/eco/source/rtl/dre_subpixel.sv",
    "build/eco/source/rtl/dre_warper.sv",
    "build/eco/source/rtl/dre_window_align.sv",
    "build/eco/source/rtl/dre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dre_tb",
    "files": [
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram7_2048x39.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "build/eco/source/tb/dre_tb_pkg.sv",
      "build/eco/source/tb/dre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=frame192 +seed=3",
      "+test=workload",
      "+test=latency",
      "+test=reset_restart",
      "+test=reset_held",
      "+test=reset_min +seed=5",
      "+test=b2b",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dre_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_2048x39",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
