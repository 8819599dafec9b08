// =============================================================================
// sru_ports.svh : signals and instance of sru_top for the gate-level benches
// =============================================================================
logic          core_clk, cfg_clk, npu_clk;
logic          core_rst_n, cfg_rst_n, npu_rst_n;
logic [63:0]   isp_tdata = '0;
logic          isp_tvalid = 0, isp_tlast = 0, isp_tready;
logic [9:0]    isp_tuser = '0;
logic [31:0]   npu_map_data = '0;
logic          npu_map_valid = 0, npu_map_ready;
logic [11:0]   axil_awaddr = '0, axil_araddr = '0;
logic          axil_awvalid = 0, axil_awready;
logic [31:0]   axil_wdata = '0, axil_rdata;
logic [3:0]    axil_wstrb = '0;
logic          axil_wvalid = 0, axil_wready;
logic [1:0]    axil_bresp, axil_rresp;
logic          axil_bvalid, axil_bready = 0;
logic          axil_arvalid = 0, axil_arready;
logic          axil_rvalid, axil_rready = 0;
logic [127:0]  out_tdata;
logic [15:0]   out_tkeep;
logic [32:0]   out_tuser;
logic          out_tlast, out_tvalid, out_tready = 0;
logic          scan_en;
logic [15:0]   scan_in, scan_out;

sru_top dut (.*);
