// ============================================================================
// csr_core.sv : core-side agent of the configuration registers
// ============================================================================
module csr_core (
  input  logic          clk,
  input  logic          rst,
  input  logic          commit_toggle,
  input  logic          read_toggle,
  input  logic [255:0]  coef_data,
  input  logic [7:0]    coef_addr_cfg,
  output logic          ack_toggle,
  output logic [255:0]  coef_rdata_cfg,
  output logic          coef_write,
  output logic          coef_read,
  output logic [7:0]    coef_addr,
  output logic [255:0]  coef_wdata,
  input  logic [255:0]  coef_rdata,
  input  logic          coef_rvalid,
  input  logic          stripe_busy,
  input  logic          isp_waiting,
  output logic          busy,
  output logic          idle,
  input  logic          ev_row_error,
  input  logic          ev_order_error,
  input  logic          ev_map_miss,
  input  logic          ev_map_short,
  input  logic          ev_map_dropped,
  input  logic          ev_map_extra,
  input  logic          ev_stripe_done,
  output logic [16*7-1:0] counters
);

  // commit_toggle, read_toggle and ack_toggle are request and acknowledge
  // levels (four-phase), not toggles: a reset of either side then withdraws
  // a request instead of making one. Every signal from the cfg side comes
  // straight from a cfg_clk flip-flop on a timed single-cycle path.

  // --------------------------------------------------------------------------
  // Coefficient requests
  // --------------------------------------------------------------------------
  logic commit_request;
  logic read_request;
  logic requested;
  logic reading;
  logic start_commit;
  logic start_read;

  // Request levels, registered as they arrive
  always_ff @(posedge clk) begin
    commit_request <= commit_toggle;
    read_request   <= read_toggle;
  end

  assign requested    = commit_request | read_request;
  assign start_commit = commit_request & ~ack_toggle & ~coef_write & ~reading;
  assign start_read   = read_request & ~commit_request & ~ack_toggle & ~coef_read & ~reading;

  // A reset keeps an acknowledge that the cfg side may not have seen yet, so
  // a request is answered OKAY exactly when its coefficient operation was done.
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_write <= 1'b0;
      coef_read  <= 1'b0;
      reading    <= 1'b0;
      ack_toggle <= ack_toggle & requested;
    end else begin
      coef_write <= start_commit;
      coef_read  <= start_read;
      if (start_read) begin
        reading <= 1'b1;
      end else if (coef_rvalid) begin
        reading <= 1'b0;
      end
      if (coef_write | (reading & coef_rvalid)) begin
        ack_toggle <= 1'b1;
      end else if (~requested) begin
        ack_toggle <= 1'b0;
      end
    end
  end

  // Staged word and read-back
  always_ff @(posedge clk) begin
    if (start_commit | start_read) begin
      coef_addr <= coef_addr_cfg;
    end
    if (start_commit) begin
      coef_wdata <= coef_data;
    end
    if (reading & coef_rvalid) begin
      coef_rdata_cfg <= coef_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      idle <= 1'b0;
    end else begin
      busy <= stripe_busy;
      idle <= ~stripe_busy & ~isp_waiting;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters, saturating
  // --------------------------------------------------------------------------
  logic [6:0] events;

  assign events = {ev_stripe_done, ev_order_error, ev_row_error, ev_map_extra,
                   ev_map_dropped, ev_map_short, ev_map_miss};

  for (genvar k = 0; k < 7; k++) begin : g_counter
    logic [15:0] count;

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
      end else if (events[k] && (count != 16'hFFFF)) begin
        count <= count + 16'd1;
      end
    end

    assign counters[16*k +: 16] = count;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
`ifndef SYNTHESIS
  // The checks wait for the first reset, because the start state is
  // arbitrary until then. The flag is read as sampled, because disable iff
  // takes current values and would let in the edge on which the reset
  // first acts.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
    coef_rvalid |-> reading);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !$sampled(reset_seen))
    !(coef_write && coef_read));
`endif

endmodule
