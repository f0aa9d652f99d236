{
  "top": "dre",
  "files": [
    "rtl/dre_argmin.sv",
    "rtl/dre_band_writer.sv",
    "rtl/dre_base_source.sv",
    "rtl/dre_clock_gate.sv",
    "rtl/dre_cmap_output.sv",
    "rtl/dre_correlator.sv",
    "rtl/dre_east_output.sv",
    "rtl/dre_hamming.sv",
    "rtl/dre_input_buffer.sv",
    "rtl/dre_median.sv",
    "rtl/dre_pipeline.sv",
    "rtl/dre_prior.sv",
    "rtl/dre_reset.sv",
    "rtl/dre_row_store.sv",
    "rtl/dre_sequencer.sv",
    "rtl/dre_sram_band.sv",
    "rtl/dre_sram_row.sv",
    "rtl/dre_sram_seed.sv",
    "rtl/dre_subpixel.sv",
    "rtl/dre_warper.sv",
    "rtl/dre_window_align.sv",
    "rtl/dre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.750,
      "target_ns": 0.750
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
      "tb/dre_tb_pkg.sv",
      "tb/dre_tb.sv"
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
      "+test=edges",
      "+test=frame192_limit +seed=11",
      "+test=limits_b2b",
      "+test=reset_limit +seed=9"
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