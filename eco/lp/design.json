{
  "top": "sru_top",
  "files": [
    "build/lp/src/rtl/sru_pkg.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/coef_store.sv",
    "build/lp/src/rtl/csr.sv",
    "build/lp/src/rtl/csr_core.sv",
    "build/lp/src/rtl/isp_rx.sv",
    "build/lp/src/rtl/lane.sv",
    "build/lp/src/rtl/lane_booth.sv",
    "build/lp/src/rtl/lane_chroma.sv",
    "build/lp/src/rtl/lane_clip.sv",
    "build/lp/src/rtl/lane_csa.sv",
    "build/lp/src/rtl/lane_fetch.sv",
    "build/lp/src/rtl/lane_filter.sv",
    "build/lp/src/rtl/lane_fir4.sv",
    "build/lp/src/rtl/lane_gradient.sv",
    "build/lp/src/rtl/lane_output.sv",
    "build/lp/src/rtl/lane_polyphase.sv",
    "build/lp/src/rtl/lane_sequencer.sv",
    "build/lp/src/rtl/lane_window.sv",
    "build/lp/src/rtl/line_buffer.sv",
    "build/lp/src/rtl/map_fifo.sv",
    "build/lp/src/rtl/npu_rx.sv",
    "build/lp/src/rtl/packer.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/seam_beats.sv",
    "build/lp/src/rtl/seam_blender.sv",
    "build/lp/src/rtl/skid_buffer.sv",
    "build/lp/src/rtl/sram_256x128.sv",
    "build/lp/src/rtl/sram_256x64.sv",
    "build/lp/src/rtl/sru_top.sv",
    "build/lp/src/rtl/sync_cell.sv",
    "build/lp/src/rtl/tile_map.sv",
    "build/lp/src/rtl/tile_scheduler.sv"
  ],
  "inc": [
    "build/lp/src/rtl"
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
      "build/lp/src/tb/sru_tb_pkg.sv",
      "build/lp/src/tb/sru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
