// ============================================================================
// sram_tb.sv : memory wrapper and clock gate unit testbench
// ============================================================================
`timescale 1ns/1ps

module sram_tb;

  localparam int CYCLES = 6000;

  logic clk = 1'b0;

  always #0.357 clk = ~clk;

  int   seed;
  int   errors;
  int   stage;
  logic scan_en = 1'b0;

  // --------------------------------------------------------------------------
  // Wrappers under test
  // --------------------------------------------------------------------------
  logic          narrow_enable;
  logic          narrow_write;
  logic [7:0]    narrow_addr;
  logic [63:0]   narrow_wdata;
  logic [63:0]   narrow_rdata;

  logic          wide_enable;
  logic          wide_write;
  logic [7:0]    wide_addr;
  logic [127:0]  wide_wdata;
  logic [127:0]  wide_rdata;

  sram_256x64 narrow_dut (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (narrow_enable),
    .write   (narrow_write),
    .addr    (narrow_addr),
    .wdata   (narrow_wdata),
    .rdata   (narrow_rdata)
  );

  sram_256x128 wide_dut (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (wide_enable),
    .write   (wide_write),
    .addr    (wide_addr),
    .wdata   (wide_wdata),
    .rdata   (wide_rdata)
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Stage 0 accesses in most cycles, stage 1 leaves gaps of 1 to 8 idle
  // cycles, stage 2 gaps of up to 60. Stage 3 holds scan_en high under
  // dense requests, as in scan shift, and stage 4 reads back after it.
  // Reads favour the last 16 addresses written, so that most reads return
  // data that the bench knows.
  logic [7:0] narrow_recent [16];
  logic [7:0] wide_recent [16];
  int         narrow_gap;
  int         wide_gap;

  function automatic int gap_length();
    case (stage)
      1:       return $urandom_range(1, 8);
      2:       return $urandom_range(0, 60);
      default: return ($urandom_range(0, 3) == 0) ? 1 : 0;
    endcase
  endfunction

  function automatic logic [7:0] pick_address(input logic [7:0] recent [16]);
    if ($urandom_range(0, 3) == 0) begin
      return 8'($urandom_range(0, 255));
    end
    return recent[$urandom_range(0, 15)];
  endfunction

  always @(negedge clk) begin
    narrow_enable = 1'b0;
    narrow_write  = 1'b0;
    if (stage >= 0) begin
      if (narrow_gap > 0) begin
        narrow_gap--;
      end else begin
        narrow_enable = 1'b1;
        narrow_write  = ($urandom_range(0, 2) == 0);
        narrow_addr   = pick_address(narrow_recent);
        narrow_wdata  = {$urandom(), $urandom()};
        if (narrow_write) begin
          narrow_recent[$urandom_range(0, 15)] = narrow_addr;
        end
        narrow_gap = gap_length();
      end
    end
  end

  always @(negedge clk) begin
    wide_enable = 1'b0;
    wide_write  = 1'b0;
    if (stage >= 0) begin
      if (wide_gap > 0) begin
        wide_gap--;
      end else begin
        wide_enable = 1'b1;
        wide_write  = ($urandom_range(0, 2) == 0);
        wide_addr   = pick_address(wide_recent);
        wide_wdata  = {$urandom(), $urandom(), $urandom(), $urandom()};
        if (wide_write) begin
          wide_recent[$urandom_range(0, 15)] = wide_addr;
        end
        wide_gap = gap_length();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reference contents and checks
  // --------------------------------------------------------------------------
  // A read returns the addressed word one edge later. Read data after a
  // write is not specified and is only required to hold. In a cycle with the
  // enable low, or with scan_en high, the macro gets no clock edge: nothing
  // is written and the read data of the last access stays on rdata.
  logic [63:0]  narrow_contents [256];
  logic [127:0] wide_contents [256];
  bit [255:0]   narrow_known;
  bit [255:0]   wide_known;
  logic         narrow_check;
  logic [63:0]  narrow_expected;
  logic         narrow_hold;
  logic [63:0]  narrow_held;
  logic         wide_check;
  logic [127:0] wide_expected;
  logic         wide_hold;
  logic [127:0] wide_held;
  int           narrow_reads;
  int           narrow_holds;
  int           wide_reads;
  int           wide_holds;

  always @(posedge clk) begin
    #0.1;
    if (narrow_check) begin
      narrow_reads++;
      if (narrow_rdata !== narrow_expected) begin
        $error("256x64 read: %h, expected %h", narrow_rdata, narrow_expected);
        errors++;
      end
    end
    if (narrow_hold) begin
      narrow_holds++;
      if (narrow_rdata !== narrow_held) begin
        $error("256x64 idle: read data %h changed from %h", narrow_rdata, narrow_held);
        errors++;
      end
    end
    if (wide_check) begin
      wide_reads++;
      if (wide_rdata !== wide_expected) begin
        $error("256x128 read: %h, expected %h", wide_rdata, wide_expected);
        errors++;
      end
    end
    if (wide_hold) begin
      wide_holds++;
      if (wide_rdata !== wide_held) begin
        $error("256x128 idle: read data %h changed from %h", wide_rdata, wide_held);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    narrow_check    <= narrow_enable && !narrow_write && !scan_en && narrow_known[narrow_addr];
    narrow_expected <= narrow_contents[narrow_addr];
    narrow_hold     <= !narrow_enable || scan_en;
    narrow_held     <= narrow_rdata;
    if (narrow_enable && narrow_write && !scan_en) begin
      narrow_contents[narrow_addr] <= narrow_wdata;
      narrow_known[narrow_addr]    <= 1'b1;
    end

    wide_check    <= wide_enable && !wide_write && !scan_en && wide_known[wide_addr];
    wide_expected <= wide_contents[wide_addr];
    wide_hold     <= !wide_enable || scan_en;
    wide_held     <= wide_rdata;
    if (wide_enable && wide_write && !scan_en) begin
      wide_contents[wide_addr] <= wide_wdata;
      wide_known[wide_addr]    <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors        = 0;
    stage         = -1;
    narrow_gap    = 0;
    wide_gap      = 0;
    narrow_known  = '0;
    wide_known    = '0;
    narrow_check  = 1'b0;
    narrow_hold   = 1'b0;
    wide_check    = 1'b0;
    wide_hold     = 1'b0;
    narrow_reads  = 0;
    narrow_holds  = 0;
    wide_reads    = 0;
    wide_holds    = 0;
    for (int i = 0; i < 16; i++) begin
      narrow_recent[i] = 8'($urandom_range(0, 255));
      wide_recent[i]   = 8'($urandom_range(0, 255));
    end
    repeat (4) @(posedge clk);

    for (stage = 0; stage < 5; stage++) begin
      @(negedge clk);
      scan_en = (stage == 3);
      repeat (CYCLES / 5 - 1) @(negedge clk);
    end
    repeat (4) @(posedge clk);

    $display("256x64: %0d reads and %0d idle cycles checked; 256x128: %0d reads and %0d idle cycles checked",
             narrow_reads, narrow_holds, wide_reads, wide_holds);
    if ((narrow_reads < 200) || (narrow_holds < 200) || (wide_reads < 200) || (wide_holds < 200)) begin
      $error("too few reads or idle cycles checked");
      errors++;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
