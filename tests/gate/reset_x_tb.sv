// =============================================================================
// reset_x_tb.sv : control outputs known after the shortest reset
// =============================================================================
`timescale 1ps/1ps
module reset_x_tb;

  `include "sru_ports.svh"

  // The specification's shortest reset: 16 ns with every clock running
  localparam int RESET_LENGTH = 16000;
  localparam int WATCH        = 100000;
  localparam int STEP         = 50;

  // cfg_clk is core_clk divided by two with rising edges aligned.
  initial begin
    core_clk = 0;
    forever #357 core_clk = ~core_clk;
  end
  initial begin
    cfg_clk = 0;
    #357;
    forever begin
      cfg_clk = 1;
      #714 cfg_clk = 0;
      #714;
    end
  end
  initial begin
    npu_clk = 0;
    forever #500 npu_clk = ~npu_clk;
  end

  // Every ready and valid output, the last-beat flag and the responses
  function automatic bit unknown(output string name);
    name = "";
    if ($isunknown(isp_tready))    name = "isp_tready";
    if ($isunknown(npu_map_ready)) name = "npu_map_ready";
    if ($isunknown(axil_awready))  name = "axil_awready";
    if ($isunknown(axil_wready))   name = "axil_wready";
    if ($isunknown(axil_arready))  name = "axil_arready";
    if ($isunknown(axil_bvalid))   name = "axil_bvalid";
    if ($isunknown(axil_bresp))    name = "axil_bresp";
    if ($isunknown(axil_rvalid))   name = "axil_rvalid";
    if ($isunknown(axil_rresp))    name = "axil_rresp";
    if ($isunknown(out_tvalid))    name = "out_tvalid";
    if ($isunknown(out_tlast))     name = "out_tlast";
    return name != "";
  endfunction

  initial begin
    string name;
    int failures;
    failures = 0;
    scan_en    = 0;
    scan_in    = '0;
    core_rst_n = 0;
    cfg_rst_n  = 0;
    npu_rst_n  = 0;

    // Sampled from the last moment of the reset to well after its release
    #(RESET_LENGTH - STEP);
    for (int time_step = 0; time_step < WATCH / STEP; time_step++) begin
      if (time_step == 1) begin
        core_rst_n = 1;
        cfg_rst_n  = 1;
        npu_rst_n  = 1;
      end
      if (unknown(name)) begin
        if (failures < 10) $display("%0t ps: %s is unknown", $time, name);
        failures++;
      end
      #STEP;
    end
    if (failures) begin
      $display("0 passed, 1 failed");
      $error("reset: control outputs unknown in %0d samples", failures);
    end else begin
      $display("1 passed, 0 failed");
    end
    $finish;
  end

endmodule
