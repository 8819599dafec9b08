// =============================================================================
// reset_x_tb.sv : control outputs and CTRL known after each reset
// =============================================================================
`timescale 1ps/1ps
module reset_x_tb;

  `include "sru_ports.svh"

  // The specification's shortest reset: 16 ns with every clock running
  localparam int RESET_LENGTH = 16000;
  localparam int WATCH        = 100000;
  localparam int STEP         = 50;

  // CTRL accesses, in cfg_clk cycles at most
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam int          READ_WAIT = 32;

  // RUN and every PLAIN bit, written before each reset alone. Releases
  // without PLAIN read bits 7:4 as 0, so the value read back is the one that
  // core_rst_n and npu_rst_n must leave.
  localparam logic [31:0] CTRL_SET    = 32'h0000_00F1;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_00F1;

  // Phase 0 is all three resets together from the unknown start state
  localparam int    PHASES = 4;
  localparam int    CORE   = 1;
  localparam int    CFG    = 2;
  localparam int    NPU    = 3;
  localparam string PHASE_NAME [PHASES] = '{"all resets", "core_rst_n alone", "cfg_rst_n alone",
                                            "npu_rst_n alone"};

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

  // -----------------------------------------------------------------------------
  // CTRL accesses
  // -----------------------------------------------------------------------------
  // A PLAIN bit that no reset reaches reads X here, while every port control
  // can still be known. Inputs change and outputs are sampled at the falling
  // edge of cfg_clk, away from the zero-delay rising edges.
  task automatic read_ctrl(output logic [31:0] data, output string fault);
    int cycles;
    fault = "";
    data  = 'x;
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
    end else if (axil_rresp != 2'b00) begin
      fault = $sformatf("CTRL read returns %h (response %b), not OKAY", axil_rdata, axil_rresp);
    end
    data = axil_rdata;
    @(negedge cfg_clk);
    axil_rready = 0;
  endtask

  // Address and data are offered together, and each valid drops after the
  // edge that takes it.
  task automatic write_ctrl(input logic [31:0] data, output string fault);
    int cycles;
    bit address_taken;
    bit data_taken;
    fault = "";
    @(negedge cfg_clk);
    axil_awaddr  = ADDR_CTRL;
    axil_awvalid = 1;
    axil_wdata   = data;
    axil_wstrb   = 4'hF;
    axil_wvalid  = 1;
    axil_bready  = 1;
    cycles = 0;
    while ((axil_awvalid || axil_wvalid) && cycles < READ_WAIT) begin
      address_taken = axil_awvalid && axil_awready === 1'b1;
      data_taken    = axil_wvalid && axil_wready === 1'b1;
      @(negedge cfg_clk);
      if (address_taken) axil_awvalid = 0;
      if (data_taken)    axil_wvalid  = 0;
      cycles++;
    end
    while (axil_bvalid !== 1'b1 && cycles < READ_WAIT) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (cycles >= READ_WAIT) begin
      fault = $sformatf("CTRL write has no response after %0d cfg_clk cycles", READ_WAIT);
    end else if (axil_bresp !== 2'b00) begin
      fault = $sformatf("CTRL write gets response %b, not OKAY", axil_bresp);
    end
    @(negedge cfg_clk);
    axil_awvalid = 0;
    axil_wvalid  = 0;
    axil_bready  = 0;
  endtask

  task automatic drive_reset(int which, logic level);
    case (which)
      CORE:    core_rst_n = level;
      CFG:     cfg_rst_n  = level;
      NPU:     npu_rst_n  = level;
      default: begin
        core_rst_n = level;
        cfg_rst_n  = level;
        npu_rst_n  = level;
      end
    endcase
  endtask

  // -----------------------------------------------------------------------------
  // Control outputs
  // -----------------------------------------------------------------------------
  // Sampled from the last moment of the first reset to the end, each sample
  // counted against the reset in progress or last released
  int phase = 0;
  int unknowns [PHASES] = '{default: 0};

  initial begin
    string name;
    #(RESET_LENGTH - STEP);
    forever begin
      if (unknown(name)) begin
        if (unknowns[phase] < 10) $display("%0t ps: %s is unknown (%s)", $time, name, PHASE_NAME[phase]);
        unknowns[phase]++;
      end
      #STEP;
    end
  end

  // -----------------------------------------------------------------------------
  // Resets
  // -----------------------------------------------------------------------------
  initial begin
    string faults [PHASES];
    logic [31:0] start_value [PHASES];
    logic [31:0] end_value   [PHASES];
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] held;
    int released;
    int passed;
    int failed;
    scan_en = 0;
    scan_in = '0;
    drive_reset(0, 0);

    // All three from the unknown start state, with a read of CTRL as soon as
    // the port takes it
    #RESET_LENGTH;
    drive_reset(0, 1);
    released = $time;
    read_ctrl(data, faults[0]);
    start_value[0] = 'x;
    end_value[0]   = data;
    if (faults[0] == "" && data != 32'h0)
      faults[0] = $sformatf("CTRL read returns %h after all resets, 0 expected", data);
    if (faults[0] != "") $display("%0t ps: %s", $time, faults[0]);
    #(released + WATCH - $time);

    // Each reset alone, with the others high and CTRL written first. Only
    // cfg_rst_n clears RUN and PLAIN.
    for (int alone = CORE; alone <= NPU; alone++) begin
      write_ctrl(CTRL_SET, faults[alone]);
      if (faults[alone] == "") read_ctrl(held, faults[alone]);
      if (faults[alone] == "" && (held[0] !== 1'b1 || (held & ~CTRL_FIELDS) != 0))
        faults[alone] = $sformatf("CTRL read returns %h after a write of %h", held, CTRL_SET);
      expected = alone == CFG ? 32'h0 : held;
      start_value[alone] = held;
      end_value[alone]   = 'x;

      phase = alone;
      drive_reset(alone, 0);
      #RESET_LENGTH;
      drive_reset(alone, 1);
      released = $time;
      if (faults[alone] == "") begin
        read_ctrl(data, faults[alone]);
        end_value[alone] = data;
        if (faults[alone] == "" && data != expected)
          faults[alone] = $sformatf("CTRL read returns %h, %h expected", data, expected);
      end
      if (faults[alone] != "") $display("%0t ps: %s (%s)", $time, faults[alone], PHASE_NAME[alone]);
      #(released + WATCH - $time);
    end

    passed = 0;
    failed = 0;
    for (int k = 0; k < PHASES; k++) begin
      $display("%s: %0d samples with an unknown control output, CTRL %h before and %h after, %s",
               PHASE_NAME[k], unknowns[k], start_value[k], end_value[k], faults[k] == "" ? "as expected" : "wrong");
      passed += int'(unknowns[k] == 0) + int'(faults[k] == "");
      failed += int'(unknowns[k] != 0) + int'(faults[k] != "");
      if (unknowns[k]) $error("reset: control outputs unknown in %0d samples after %s", unknowns[k], PHASE_NAME[k]);
      if (faults[k] != "") $error("reset: %s (%s)", faults[k], PHASE_NAME[k]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
