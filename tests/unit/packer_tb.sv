// ============================================================================
// packer_tb.sv : output port and skid buffer unit testbench
// ============================================================================
`timescale 1ns/1ps

module packer_tb;

  localparam int BEATS = 6000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.357 clk = ~clk;

  logic          beat_valid;
  logic          beat_ready;
  logic [127:0]  beat_data;
  logic [15:0]   beat_keep;
  logic [32:0]   beat_user;
  logic          beat_last;
  logic [127:0]  out_tdata;
  logic [15:0]   out_tkeep;
  logic [32:0]   out_tuser;
  logic          out_tlast;
  logic          out_tvalid;
  logic          out_tready;
  logic          stripe_done;

  packer dut (
    .clk         (clk),
    .rst         (rst),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_keep   (beat_keep),
    .beat_user   (beat_user),
    .beat_last   (beat_last),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tuser   (out_tuser),
    .out_tlast   (out_tlast),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .stripe_done (stripe_done)
  );

  // Beat k: data and user from a hash of k, last on every 97th beat
  function automatic logic [177:0] beat_of(input int k);
    logic [177:0] value;
    for (int w = 0; w < 6; w++) begin
      value[32*w +: 32] = 32'(k) * 32'h9E3779B1 + 32'(w) * 32'h85EBCA6B;
    end
    value[177] = ((k % 97) == 96);
    return value;
  endfunction

  int      sent;
  int      received;
  int      errors;
  int      done_expected;
  int      done_seen;
  int      mode;
  int      seed;
  longint  cycles_full;
  int      beats_full;
  bit      held;
  logic [177:0] held_beat;
  bit      pending_done;
  bit      source_took;
  int      idle_with_beat;

  assign {beat_last, beat_user, beat_keep, beat_data} = beat_of(sent);

  // Source: valid may rise at random and holds until taken
  always @(negedge clk) begin
    if (rst || (sent == BEATS)) begin
      beat_valid = 1'b0;
    end else if (!beat_valid || source_took) begin
      beat_valid = (mode == 0) ? 1'b1 : ($urandom_range(0, 3) != 0);
    end
    case (mode)
      0:       out_tready = 1'b1;
      1:       out_tready = $urandom_range(0, 1);
      2:       out_tready = ($urandom_range(0, 4) == 0);
      default: out_tready = !out_tready;
    endcase
  end

  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({beat_ready, out_tvalid, stripe_done})) begin
        $error("unknown control output");
        errors++;
      end
      if (out_tvalid && $isunknown({out_tlast, out_tuser, out_tkeep, out_tdata})) begin
        $error("unknown output beat");
        errors++;
      end

      // valid never drops and the beat stays while stalled
      if (held && (!out_tvalid || ({out_tlast, out_tuser, out_tkeep, out_tdata} != held_beat))) begin
        $error("beat %0d dropped or changed while stalled", received);
        errors++;
      end
      held      <= out_tvalid && !out_tready;
      held_beat <= {out_tlast, out_tuser, out_tkeep, out_tdata};

      // valid never waits for ready: a beat inside the packer shows within
      // two cycles
      if ((sent != received) && !out_tvalid) begin
        idle_with_beat <= idle_with_beat + 1;
        if (idle_with_beat == 2) begin
          $error("beat %0d held back while out_tvalid is low", received);
          errors++;
        end
      end else begin
        idle_with_beat <= 0;
      end

      // every beat once, in order
      if (out_tvalid && out_tready) begin
        if ({out_tlast, out_tuser, out_tkeep, out_tdata} != beat_of(received)) begin
          $error("beat %0d wrong or out of order", received);
          errors++;
        end
        received <= received + 1;
        if (mode == 0) begin
          beats_full <= beats_full + 1;
        end
      end
      if (mode == 0) begin
        cycles_full <= cycles_full + 1;
      end

      // stripe_done one cycle after the last beat is taken
      if (stripe_done !== pending_done) begin
        $error("stripe_done %b, expected %b", stripe_done, pending_done);
        errors++;
      end
      if (stripe_done) begin
        done_seen <= done_seen + 1;
      end
      pending_done <= out_tvalid && out_tready && out_tlast;
      if (out_tvalid && out_tready && out_tlast) begin
        done_expected <= done_expected + 1;
      end

      if (beat_valid && beat_ready) begin
        sent <= sent + 1;
      end
      source_took <= beat_valid && beat_ready;
    end else begin
      source_took  <= 1'b0;
      held         <= 1'b0;
      pending_done <= 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    sent          = 0;
    received      = 0;
    errors        = 0;
    done_expected = 0;
    done_seen     = 0;
    idle_with_beat = 0;
    cycles_full   = 0;
    beats_full    = 0;
    mode          = 0;
    beat_valid    = 1'b0;
    out_tready    = 1'b0;
    repeat (10) @(posedge clk);
    rst = 1'b0;

    // full rate first, then random, sparse and alternating ready
    repeat (1000) @(posedge clk);
    mode = 1;
    repeat (4000) @(posedge clk);
    mode = 2;
    repeat (4000) @(posedge clk);
    mode = 3;
    fork
      begin
        wait (received == BEATS);
      end
      begin
        repeat (100000) @(posedge clk);
        $error("time-out with %0d of %0d beats received", received, BEATS);
        errors++;
      end
    join_any
    disable fork;
    repeat (5) @(posedge clk);

    if (done_seen != done_expected) begin
      $error("%0d stripe_done pulses for %0d last beats", done_seen, done_expected);
      errors++;
    end
    if (beats_full < cycles_full - 5) begin
      $error("full rate: %0d beats in %0d cycles", beats_full, cycles_full);
      errors++;
    end
    $display("%0d beats in order, %0d stripe_done pulses, full rate %0d beats in %0d cycles",
             received, done_seen, beats_full, cycles_full);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
