{
  "top": "sru_top",
  "files": [
    "build/overlap/src/rtl/sru_pkg.sv",
    "build/overlap/src/rtl/clock_gate.sv",
    "build/overlap/src/rtl/coef_store.sv",
    "build/overlap/src/rtl/csr.sv",
    "build/overlap/src/rtl/csr_core.sv",
    "build/overlap/src/rtl/isp_rx.sv",
    "build/overlap/src/rtl/lane.sv",
    "build/overlap/src/rtl/lane_booth.sv",
    "build/overlap/src/rtl/lane_chroma.sv",
    "build/overlap/src/rtl/lane_clip.sv",
    "build/overlap/src/rtl/lane_csa.sv",
    "build/overlap/src/rtl/lane_fetch.sv",
    "build/overlap/src/rtl/lane_filter.sv",
    "build/overlap/src/rtl/lane_fir4.sv",
    "build/overlap/src/rtl/lane_gradient.sv",
    "build/overlap/src/rtl/lane_output.sv",
    "build/overlap/src/rtl/lane_polyphase.sv",
    "build/overlap/src/rtl/lane_sequencer.sv",
    "build/overlap/src/rtl/lane_window.sv",
    "build/overlap/src/rtl/line_buffer.sv",
    "build/overlap/src/rtl/map_fifo.sv",
    "build/overlap/src/rtl/npu_rx.sv",
    "build/overlap/src/rtl/packer.sv",
    "build/overlap/src/rtl/reset_sync.sv",
    "build/overlap/src/rtl/seam_beats.sv",
    "build/overlap/src/rtl/seam_blender.sv",
    "build/overlap/src/rtl/skid_buffer.sv",
    "build/overlap/src/rtl/sram_256x128.sv",
    "build/overlap/src/rtl/sram_256x64.sv",
    "build/overlap/src/rtl/sru_top.sv",
    "build/overlap/src/rtl/sync_cell.sv",
    "build/overlap/src/rtl/tile_map.sv",
    "build/overlap/src/rtl/tile_scheduler.sv"
  ],
  "inc": [
    "build/overlap/src/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "npu_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "npu_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sru_tb",
    "files": [
      "build/overlap/src/tb/sru_tb_pkg.sv",
      "build/overlap/src/tb/sru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 105,
    "plusargs": [
      "+test=basic",
      "+test=backpressure",
      "+test=seams",
      "+test=short_band",
      "+test=maps",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_npu",
      "+test=reset_all",
      "+test=coef",
      "+test=workload",
      "+test=axi"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/sru_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_luma_px_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
