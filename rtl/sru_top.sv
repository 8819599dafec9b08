// ============================================================================
// sru_top.sv : super-resolution engine, top level
// ============================================================================
module sru_top #(
  parameter int LANES = 2
) (
  // Clocks and resets
  input  logic                  core_clk,
  input  logic                  cfg_clk,
  input  logic                  npu_clk,
  input  logic                  core_rst_n,
  input  logic                  cfg_rst_n,
  input  logic                  npu_rst_n,

  // ISP stream
  input  logic [63:0]           isp_tdata,
  input  logic                  isp_tvalid,
  output logic                  isp_tready,
  input  logic                  isp_tlast,
  input  logic [9:0]            isp_tuser,

  // NPU map link
  input  logic [31:0]           npu_map_data,
  input  logic                  npu_map_valid,
  output logic                  npu_map_ready,

  // AXI4-Lite
  input  logic [11:0]           axil_awaddr,
  input  logic                  axil_awvalid,
  output logic                  axil_awready,
  input  logic [31:0]           axil_wdata,
  input  logic [3:0]            axil_wstrb,
  input  logic                  axil_wvalid,
  output logic                  axil_wready,
  output logic [1:0]            axil_bresp,
  output logic                  axil_bvalid,
  input  logic                  axil_bready,
  input  logic [11:0]           axil_araddr,
  input  logic                  axil_arvalid,
  output logic                  axil_arready,
  output logic [31:0]           axil_rdata,
  output logic [1:0]            axil_rresp,
  output logic                  axil_rvalid,
  input  logic                  axil_rready,

  // Output stream
  output logic [127:0]          out_tdata,
  output logic [15:0]           out_tkeep,
  output logic [32:0]           out_tuser,
  output logic                  out_tlast,
  output logic                  out_tvalid,
  input  logic                  out_tready,

  // Test
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Resets, one synchronizer per pin and receiving domain
  // --------------------------------------------------------------------------
  logic core_rst;
  logic npu_rst_core;
  logic cfg_rst;
  logic core_rst_cfg;
  logic npu_rst;
  logic core_rst_npu;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst)
  );

  reset_sync u_npu_rst_core (
    .clk       (core_clk),
    .rst_n_pin (npu_rst_n),
    .rst       (npu_rst_core)
  );

  reset_sync u_cfg_rst (
    .clk       (cfg_clk),
    .rst_n_pin (cfg_rst_n),
    .rst       (cfg_rst)
  );

  reset_sync u_core_rst_cfg (
    .clk       (cfg_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst_cfg)
  );

  reset_sync u_npu_rst (
    .clk       (npu_clk),
    .rst_n_pin (npu_rst_n),
    .rst       (npu_rst)
  );

  reset_sync u_core_rst_npu (
    .clk       (npu_clk),
    .rst_n_pin (core_rst_n),
    .rst       (core_rst_npu)
  );

  // --------------------------------------------------------------------------
  // Configuration registers (cfg_clk) and their core-side agent
  // --------------------------------------------------------------------------
  logic          cfg_run;
  logic [10:0]   cfg_rows;
  logic [31:0]   cfg_luma_taps0;
  logic [31:0]   cfg_luma_taps1;
  logic [31:0]   cfg_chroma_taps0;
  logic [31:0]   cfg_chroma_taps1;
  logic [255:0]  cfg_coef_data;
  logic [7:0]    cfg_coef_addr;
  logic          cfg_commit_toggle;
  logic          cfg_read_toggle;
  logic          core_ack_toggle;
  logic [255:0]  core_coef_rdata;
  logic          core_busy;
  logic          core_idle;
  logic [16*7-1:0] core_counters;

  csr u_csr (
    .clk             (cfg_clk),
    .rst             (cfg_rst),
    .core_rst        (core_rst_cfg),
    .axil_awaddr     (axil_awaddr),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (axil_araddr),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .run             (cfg_run),
    .rows            (cfg_rows),
    .luma_taps0      (cfg_luma_taps0),
    .luma_taps1      (cfg_luma_taps1),
    .chroma_taps0    (cfg_chroma_taps0),
    .chroma_taps1    (cfg_chroma_taps1),
    .coef_data       (cfg_coef_data),
    .coef_addr       (cfg_coef_addr),
    .commit_toggle   (cfg_commit_toggle),
    .read_toggle     (cfg_read_toggle),
    .ack_toggle      (core_ack_toggle),
    .coef_rdata      (core_coef_rdata),
    .core_busy       (core_busy),
    .core_idle       (core_idle),
    .counters        (core_counters)
  );

  logic          coef_write;
  logic          coef_read;
  logic [7:0]    coef_addr;
  logic [255:0]  coef_wdata;
  logic [255:0]  lane0_coef_rdata;
  logic          lane0_coef_rvalid;
  logic          ev_row_error;
  logic          ev_order_error;
  logic          ev_map_miss;
  logic          ev_map_short;
  logic          ev_map_dropped;
  logic          ev_map_extra;
  logic          ev_stripe_done;
  logic          stripe_busy;
  logic          isp_waiting;

  csr_core u_csr_core (
    .clk             (core_clk),
    .rst             (core_rst),
    .commit_toggle   (cfg_commit_toggle),
    .read_toggle     (cfg_read_toggle),
    .coef_data       (cfg_coef_data),
    .coef_addr_cfg   (cfg_coef_addr),
    .ack_toggle      (core_ack_toggle),
    .coef_rdata_cfg  (core_coef_rdata),
    .coef_write      (coef_write),
    .coef_read       (coef_read),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_rdata      (lane0_coef_rdata),
    .coef_rvalid     (lane0_coef_rvalid),
    .stripe_busy     (stripe_busy),
    .isp_waiting     (isp_waiting),
    .busy            (core_busy),
    .idle            (core_idle),
    .ev_row_error    (ev_row_error),
    .ev_order_error  (ev_order_error),
    .ev_map_miss     (ev_map_miss),
    .ev_map_short    (ev_map_short),
    .ev_map_dropped  (ev_map_dropped),
    .ev_map_extra    (ev_map_extra),
    .ev_stripe_done  (ev_stripe_done),
    .counters        (core_counters)
  );

  // --------------------------------------------------------------------------
  // ISP receiver and line buffer
  // --------------------------------------------------------------------------
  logic          lb_wr_valid;
  logic          lb_wr_ready;
  logic [3:0]    lb_wr_macro;
  logic [7:0]    lb_wr_addr;
  logic [63:0]   lb_wr_data;
  logic          lb_wr_row_end;
  logic          chroma_row_done;
  logic          stripe_start;
  logic [2:0]    stripe_stream;
  logic [3:0]    stripe_frame;
  logic [1:0]    stripe_number;
  logic [10:0]   stripe_rows;
  logic [6:0]    bands_done;

  isp_rx u_isp_rx (
    .clk             (core_clk),
    .rst             (core_rst),
    .run             (cfg_run),
    .rows_cfg        (cfg_rows),
    .isp_tdata       (isp_tdata),
    .isp_tvalid      (isp_tvalid),
    .isp_tready      (isp_tready),
    .isp_tlast       (isp_tlast),
    .isp_tuser       (isp_tuser),
    .wr_valid        (lb_wr_valid),
    .wr_ready        (lb_wr_ready),
    .wr_macro        (lb_wr_macro),
    .wr_addr         (lb_wr_addr),
    .wr_data         (lb_wr_data),
    .wr_row_end      (lb_wr_row_end),
    .stripe_start    (stripe_start),
    .stripe_stream   (stripe_stream),
    .stripe_frame    (stripe_frame),
    .stripe_number   (stripe_number),
    .stripe_rows     (stripe_rows),
    .bands_done      (bands_done),
    .stripe_busy     (stripe_busy),
    .waiting         (isp_waiting),
    .row_error       (ev_row_error),
    .order_error     (ev_order_error)
  );

  logic [LANES-1:0]          lb_slot;
  logic [LANES-1:0]          luma_req;
  logic [LANES*5*8-1:0]      luma_addr;
  logic [LANES*5*4-1:0]      luma_macro;
  logic [LANES-1:0]          chroma_req;
  logic [LANES*5*8-1:0]      chroma_addr;
  logic [LANES*5*3-1:0]      chroma_macro;
  logic [10*64-1:0]          luma_rdata;
  logic [5*64-1:0]           chroma_rdata;

  line_buffer #(
    .LANES (LANES)
  ) u_line_buffer (
    .clk             (core_clk),
    .rst             (core_rst),
    .wr_valid        (lb_wr_valid),
    .wr_ready        (lb_wr_ready),
    .wr_macro        (lb_wr_macro),
    .wr_addr         (lb_wr_addr),
    .wr_data         (lb_wr_data),
    .wr_row_end      (lb_wr_row_end),
    .chroma_row_done (chroma_row_done),
    .slot            (lb_slot),
    .luma_req        (luma_req),
    .luma_addr       (luma_addr),
    .luma_macro      (luma_macro),
    .chroma_req      (chroma_req),
    .chroma_addr     (chroma_addr),
    .chroma_macro    (chroma_macro),
    .luma_rdata      (luma_rdata),
    .chroma_rdata    (chroma_rdata)
  );

  // --------------------------------------------------------------------------
  // NPU map path: receiver, crossing FIFO, tile map
  // --------------------------------------------------------------------------
  logic          fifo_wr_valid;
  logic          fifo_wr_ready;
  logic [31:0]   fifo_wr_data;
  logic          fifo_rd_valid;
  logic          fifo_rd_ready;
  logic [31:0]   fifo_rd_data;

  npu_rx u_npu_rx (
    .clk             (npu_clk),
    .rst             (npu_rst),
    .core_rst        (core_rst_npu),
    .npu_map_data    (npu_map_data),
    .npu_map_valid   (npu_map_valid),
    .npu_map_ready   (npu_map_ready),
    .fifo_valid      (fifo_wr_valid),
    .fifo_ready      (fifo_wr_ready),
    .fifo_data       (fifo_wr_data)
  );

  map_fifo u_map_fifo (
    .wr_clk          (npu_clk),
    .wr_rst          (npu_rst | core_rst_npu),
    .wr_valid        (fifo_wr_valid),
    .wr_ready        (fifo_wr_ready),
    .wr_data         (fifo_wr_data),
    .rd_clk          (core_clk),
    .rd_rst          (core_rst | npu_rst_core),
    .rd_valid        (fifo_rd_valid),
    .rd_ready        (fifo_rd_ready),
    .rd_data         (fifo_rd_data)
  );

  logic          entry_req;
  logic [6:0]    entry_band;
  logic [4:0]    entry_col;
  logic          entry_valid;
  logic [3:0]    entry_data;

  tile_map u_tile_map (
    .clk             (core_clk),
    .rst             (core_rst),
    .npu_rst         (npu_rst_core),
    .rows_cfg        (cfg_rows),
    .fifo_valid      (fifo_rd_valid),
    .fifo_ready      (fifo_rd_ready),
    .fifo_data       (fifo_rd_data),
    .stripe_start    (stripe_start),
    .stripe_stream   (stripe_stream),
    .stripe_frame    (stripe_frame),
    .stripe_number   (stripe_number),
    .entry_req       (entry_req),
    .entry_band      (entry_band),
    .entry_col       (entry_col),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .map_miss        (ev_map_miss),
    .map_short       (ev_map_short),
    .map_dropped     (ev_map_dropped),
    .map_extra       (ev_map_extra)
  );

  // --------------------------------------------------------------------------
  // Tile scheduler
  // --------------------------------------------------------------------------
  logic [LANES-1:0]  tile_valid;
  logic [LANES-1:0]  tile_ready;
  logic [6:0]        tile_band;
  logic [4:0]        tile_col;
  logic              tile_roi;
  logic [1:0]        tile_class;
  logic [10:0]       sp_rows;
  logic [63:0]       sp_luma_taps;
  logic [63:0]       sp_chroma_taps;
  logic [2:0]        sp_stream;
  logic [3:0]        sp_frame;
  logic [1:0]        sp_stripe;
  logic              retire_valid;
  logic [6:0]        retire_band;
  logic [4:0]        retire_col;

  tile_scheduler #(
    .LANES (LANES)
  ) u_tile_scheduler (
    .clk             (core_clk),
    .rst             (core_rst),
    .stripe_start    (stripe_start),
    .stripe_stream   (stripe_stream),
    .stripe_frame    (stripe_frame),
    .stripe_number   (stripe_number),
    .stripe_rows     (stripe_rows),
    .luma_taps_cfg   ({cfg_luma_taps1, cfg_luma_taps0}),
    .chroma_taps_cfg ({cfg_chroma_taps1, cfg_chroma_taps0}),
    .chroma_row_done (chroma_row_done),
    .entry_req       (entry_req),
    .entry_band      (entry_band),
    .entry_col       (entry_col),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_band       (tile_band),
    .tile_col        (tile_col),
    .tile_roi        (tile_roi),
    .tile_class      (tile_class),
    .retire_valid    (retire_valid),
    .retire_band     (retire_band),
    .retire_col      (retire_col),
    .stripe_done     (ev_stripe_done),
    .bands_done      (bands_done),
    .stripe_busy     (stripe_busy),
    .sp_rows         (sp_rows),
    .sp_luma_taps    (sp_luma_taps),
    .sp_chroma_taps  (sp_chroma_taps),
    .sp_stream       (sp_stream),
    .sp_frame        (sp_frame),
    .sp_stripe       (sp_stripe)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [LANES-1:0]          rec_valid;
  logic [LANES-1:0]          rec_ready;
  logic [LANES*256-1:0]      rec_data;
  logic [LANES*2-1:0]        rec_plane;
  logic [LANES*5-1:0]        rec_y;
  logic [LANES*7-1:0]        rec_band;
  logic [LANES*5-1:0]        rec_col;
  logic [LANES-1:0]          rec_last;
  logic [LANES*256-1:0]      lane_coef_rdata;
  logic [LANES-1:0]          lane_coef_rvalid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk             (core_clk),
      .rst             (core_rst),
      .scan_en         (scan_en),
      .tile_valid      (tile_valid[l]),
      .tile_ready      (tile_ready[l]),
      .tile_band       (tile_band),
      .tile_col        (tile_col),
      .tile_roi        (tile_roi),
      .tile_class      (tile_class),
      .sp_rows         (sp_rows),
      .sp_luma_taps    (sp_luma_taps),
      .sp_chroma_taps  (sp_chroma_taps),
      .lb_slot         (lb_slot[l]),
      .luma_req        (luma_req[l]),
      .luma_addr       (luma_addr[l*40 +: 40]),
      .luma_macro      (luma_macro[l*20 +: 20]),
      .chroma_req      (chroma_req[l]),
      .chroma_addr     (chroma_addr[l*40 +: 40]),
      .chroma_macro    (chroma_macro[l*15 +: 15]),
      .luma_rdata      (luma_rdata),
      .chroma_rdata    (chroma_rdata),
      .coef_write      (coef_write),
      .coef_read       (coef_read),
      .coef_addr       (coef_addr),
      .coef_wdata      (coef_wdata),
      .coef_rdata      (lane_coef_rdata[l*256 +: 256]),
      .coef_rvalid     (lane_coef_rvalid[l]),
      .rec_valid       (rec_valid[l]),
      .rec_ready       (rec_ready[l]),
      .rec_data        (rec_data[l*256 +: 256]),
      .rec_plane       (rec_plane[l*2 +: 2]),
      .rec_y           (rec_y[l*5 +: 5]),
      .rec_band        (rec_band[l*7 +: 7]),
      .rec_col         (rec_col[l*5 +: 5]),
      .rec_last        (rec_last[l])
    );
  end

  assign lane0_coef_rdata  = lane_coef_rdata[255:0];
  assign lane0_coef_rvalid = lane_coef_rvalid[0];

  // --------------------------------------------------------------------------
  // Seam blender and packer
  // --------------------------------------------------------------------------
  logic          beat_valid;
  logic          beat_ready;
  logic [127:0]  beat_data;
  logic [15:0]   beat_keep;
  logic [32:0]   beat_user;
  logic          beat_last;

  seam_blender #(
    .LANES (LANES)
  ) u_seam_blender (
    .clk             (core_clk),
    .rst             (core_rst),
    .stripe_start    (stripe_start),
    .sp_rows         (sp_rows),
    .sp_stream       (sp_stream),
    .sp_frame        (sp_frame),
    .sp_stripe       (sp_stripe),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .rec_plane       (rec_plane),
    .rec_y           (rec_y),
    .rec_band        (rec_band),
    .rec_col         (rec_col),
    .rec_last        (rec_last),
    .retire_valid    (retire_valid),
    .retire_band     (retire_band),
    .retire_col      (retire_col),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_user       (beat_user),
    .beat_last       (beat_last)
  );

  packer u_packer (
    .clk             (core_clk),
    .rst             (core_rst),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_user       (beat_user),
    .beat_last       (beat_last),
    .out_tdata       (out_tdata),
    .out_tkeep       (out_tkeep),
    .out_tuser       (out_tuser),
    .out_tlast       (out_tlast),
    .out_tvalid      (out_tvalid),
    .out_tready      (out_tready),
    .stripe_done     (ev_stripe_done)
  );

endmodule
