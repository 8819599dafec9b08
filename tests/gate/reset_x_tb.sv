// =============================================================================
// reset_x_tb.sv : control outputs and CTRL known after the shortest reset
// =============================================================================
`timescale 1ps/1ps
module reset_x_tb;

  `include "sru_ports.svh"

  // The specification's shortest reset: 16 ns with every clock running
  localparam int RESET_LENGTH = 16000;
  localparam int WATCH        = 100000;
  localparam int STEP         = 50;

  // CTRL read after the reset, in cfg_clk cycles at most
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam int          READ_WAIT = 32;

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

  // A PLAIN bit that no reset reaches reads X here, while every port control
  // can still be known. Inputs change and outputs are sampled at the falling
  // edge of cfg_clk, away from the zero-delay rising edges.
  task automatic read_ctrl(output string fault);
    int cycles;
    fault = "";
    @(negedge cfg_clk);
    axil_araddr  = ADDR_CTRL;
    axil_arvalid = 1;
    axil_rready  = 1;
    cycles = 0;
    while (axil_arready !== 1'b1 && cycles < READ_WAIT) begin
      @(negedge cfg_clk);
      cycles++;
    end
    @(negedge cfg_clk);
    axil_arvalid = 0;
    while (axil_rvalid !== 1'b1 && cycles < READ_WAIT) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (cycles >= READ_WAIT) begin
      fault = $sformatf("CTRL read has no response after %0d cfg_clk cycles", READ_WAIT);
    end else if ($isunknown(axil_rdata) || $isunknown(axil_rresp)) begin
      fault = $sformatf("CTRL read returns %h (response %b) with unknown bits", axil_rdata, axil_rresp);
    end else if (axil_rresp != 2'b00 || axil_rdata[7:4] != 4'h0) begin
      fault = $sformatf("CTRL read returns %h (response %b), PLAIN or the response not 0", axil_rdata, axil_rresp);
    end
    @(negedge cfg_clk);
    axil_rready = 0;
  endtask

  initial begin
    string name;
    string fault;
    int failures;
    failures = 0;
    scan_en    = 0;
    scan_in    = '0;
    core_rst_n = 0;
    cfg_rst_n  = 0;
    npu_rst_n  = 0;

    // Sampled from the last moment of the reset to well after its release,
    // with a read of CTRL as soon as the port takes it
    #(RESET_LENGTH - STEP);
    fork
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
      begin
        wait (cfg_rst_n === 1'b1);
        read_ctrl(fault);
        if (fault != "") $display("%0t ps: %s", $time, fault);
      end
    join
    $display("%0d passed, %0d failed", int'(failures == 0) + int'(fault == ""),
             int'(failures != 0) + int'(fault != ""));
    if (failures) $error("reset: control outputs unknown in %0d samples", failures);
    if (fault != "") $error("reset: %s", fault);
    $finish;
  end

endmodule
