{
  "top": "sru_top",
  "files": [
    "rtl/sru_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_store.sv",
    "rtl/csr.sv",
    "rtl/csr_core.sv",
    "rtl/isp_rx.sv",
    "rtl/lane.sv",
    "rtl/lane_booth.sv",
    "rtl/lane_chroma.sv",
    "rtl/lane_clip.sv",
    "rtl/lane_csa.sv",
    "rtl/lane_fetch.sv",
    "rtl/lane_filter.sv",
    "rtl/lane_fir4.sv",
    "rtl/lane_gradient.sv",
    "rtl/lane_output.sv",
    "rtl/lane_polyphase.sv",
    "rtl/lane_sequencer.sv",
    "rtl/lane_window.sv",
    "rtl/line_buffer.sv",
    "rtl/map_fifo.sv",
    "rtl/npu_rx.sv",
    "rtl/packer.sv",
    "rtl/reset_sync.sv",
    "rtl/seam_beats.sv",
    "rtl/seam_blender.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sru_top.sv",
    "rtl/sync_cell.sv",
    "rtl/tile_map.sv",
    "rtl/tile_scheduler.sv"
  ],
  "inc": [
    "rtl"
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
      "tb/sru_tb_pkg.sv",
      "tb/sru_tb.sv"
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
