// ============================================================================
// lane_fetch.sv : window requests to the line buffer, one ring
// ============================================================================
module lane_fetch #(
  parameter bit CHROMA     = 1'b0,
  parameter int MACRO_BITS = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [10:0]             sp_rows,
  input  logic                    next_valid,
  input  logic [6:0]              next_band,
  input  logic [4:0]              next_col,
  input  logic                    next_short,
  input  logic                    advance,
  input  logic [3:0]              release_words,
  output logic                    ready,
  input  logic                    lb_slot,
  output logic                    req,
  output logic [39:0]             addr,
  output logic [5*MACRO_BITS-1:0] macro,
  output logic                    land,
  output logic [1:0]              land_word,
  output logic [4:0]              land_high,
  output logic                    land_left,
  output logic                    land_right,
  output logic [14:0]             staged_rowsel,
  output logic                    busy
);

  // Items: luma rows or chroma steps
  typedef enum logic [2:0] {
    IDLE,
    ROWS,
    CLAMP,
    KEYS,
    ADDRESS,
    WORDS
  } state_t;

  state_t     state;
  logic [6:0] band;
  logic [4:0] col;
  logic       short_band;
  logic [3:0] index;
  logic [1:0] word;
  logic       issue;
  logic       item_done;
  logic [3:0] last_index;

  assign last_index = CHROMA ? (short_band ? 4'd3 : 4'd7) : (short_band ? 4'd7 : 4'd15);

  // --------------------------------------------------------------------------
  // Window rows of the item, clamped to the stripe
  // --------------------------------------------------------------------------
  logic [10:0] center;
  logic [10:0] last_row;
  logic [11:0] row_q [5];

  assign center = CHROMA ? {1'b0, band, index[2:0]} : {band, index};

  // The stripe height is steady while tiles run
  always_ff @(posedge clk) begin
    last_row <= CHROMA ? ({1'b0, sp_rows[10:1]} - 11'd1) : (sp_rows - 11'd1);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (state == ROWS) begin
        row_q[i] <= {1'b0, center} + 12'(i) - 12'd2;
      end else if (state == CLAMP) begin
        if (row_q[i][11]) begin
          row_q[i] <= '0;
        end else if (row_q[i][10:0] > last_row) begin
          row_q[i] <= {1'b0, last_row};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro and block of each row in the ring
  // --------------------------------------------------------------------------
  function automatic logic [2:0] mod5(input logic [7:0] value);
    logic [4:0] digits;
    digits = {1'b0, value[7:4]} + {1'b0, value[3:0]};
    return 3'(digits % 5'd5);
  endfunction

  logic [MACRO_BITS-1:0] macro_q [5];
  logic [7:0]            base_q [5];
  logic [14:0]           rowsel_q;
  logic [4:0]            high_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 5; i++) begin
        macro_q[i] <= '0;
        base_q[i] <= '0;
      end
      rowsel_q <= '0;
    end else if (state == KEYS) begin
      for (int i = 0; i < 5; i++) begin
        logic [5:0] key;
        logic [1:0] block;
        if (CHROMA) begin
          key = {1'b0, mod5(row_q[i][9:2]), row_q[i][1:0]};
          block = 2'(key / 6'd5);
          macro_q[i] <= MACRO_BITS'(key - 6'(block) * 6'd5);
          rowsel_q[3*i +: 3] <= 3'(key - 6'(block) * 6'd5);
        end else begin
          key = {mod5(row_q[i][10:3]), row_q[i][2:0]};
          block = 2'(key / 6'd10);
          macro_q[i] <= MACRO_BITS'(key - 6'(block) * 6'd10);
          rowsel_q[3*i +: 3] <= 3'(key % 6'd5);
        end
        base_q[i] <= 8'(block) * 8'd60;
      end
    end
  end

  // Luma slot s holds macro s or s+5, whichever the window uses
  logic [4:0] high_next;

  always_comb begin
    logic [4:0] high;
    high = '0;
    if (!CHROMA) begin
      for (int i = 0; i < 5; i++) begin
        for (int s = 0; s < 5; s++) begin
          if (32'(macro_q[i]) == s + 5) begin
            high[s] = 1'b1;
          end
        end
      end
    end
    high_next = high;
  end

  always_ff @(posedge clk) begin
    if (state == ADDRESS) begin
      high_q <= high_next;
    end
  end

  // --------------------------------------------------------------------------
  // Request addresses
  // --------------------------------------------------------------------------
  function automatic logic [5:0] word_column(input logic [4:0] column, input logic [1:0] slot);
    logic [6:0] value;
    value = {1'b0, column, 1'b0} + 7'(slot) - 7'd1;
    if (slot == 2'd0 && column == 5'd0) begin
      value = 7'd0;
    end
    if (slot == 2'd3 && column == 5'd29) begin
      value = 7'd59;
    end
    return value[5:0];
  endfunction

  logic [5:0]  column_q [4];
  logic [1:0]  address_word;
  logic [39:0] address_next;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      for (int k = 0; k < 4; k++) begin
        column_q[k] <= word_column(next_col, 2'(k));
      end
    end
  end

  assign address_word = (state == WORDS) ? word + 2'd1 : 2'd0;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      address_next[8*i +: 8] = base_q[i] + 8'(column_q[address_word]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      addr <= '0;
    end else if (state == ADDRESS || issue) begin
      addr <= address_next;
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_macro
    assign macro[MACRO_BITS*i +: MACRO_BITS] = macro_q[i];
  end

  // --------------------------------------------------------------------------
  // Item sequence
  // --------------------------------------------------------------------------
  logic [3:0] free;

  assign req = issue;
  assign issue = (state == WORDS) & lb_slot & free[word];
  assign item_done = issue & (word == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      band <= '0;
      col <= '0;
      short_band <= 1'b0;
      index <= '0;
      word <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (next_valid) begin
            band <= next_band;
            col <= next_col;
            short_band <= next_short;
            index <= '0;
            state <= ROWS;
          end
        end
        ROWS: begin
          state <= CLAMP;
        end
        CLAMP: begin
          state <= KEYS;
        end
        KEYS: begin
          state <= ADDRESS;
        end
        ADDRESS: begin
          word <= '0;
          state <= WORDS;
        end
        default: begin
          if (issue) begin
            word <= word + 2'd1;
            if (item_done) begin
              if (index == last_index) begin
                state <= IDLE;
              end else begin
                index <= index + 4'd1;
                state <= ROWS;
              end
            end
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Buffer words: free once the resident item has read them
  // --------------------------------------------------------------------------
  logic [3:0] release_d1;
  logic [3:0] release_d2;
  logic [3:0] taken;

  assign taken = issue ? (4'b0001 << word) : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_d1 <= '0;
      release_d2 <= '0;
      free <= 4'b1111;
    end else begin
      release_d1 <= release_words;
      release_d2 <= release_d1;
      free <= (free & ~taken) | release_d2;
    end
  end

  // --------------------------------------------------------------------------
  // Landing: read data is valid three cycles after the request
  // --------------------------------------------------------------------------
  logic [2:0] land_valid;
  logic [8:0] land_info [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid <= '0;
    end else begin
      land_valid <= {land_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    land_info[0] <= {word, high_q, col == 5'd0, col == 5'd29};
    land_info[1] <= land_info[0];
    land_info[2] <= land_info[1];
    if (issue && word == 2'd0) begin
      staged_rowsel <= rowsel_q;
    end
  end

  assign land = land_valid[2];
  assign {land_word, land_high, land_left, land_right} = land_info[2];

  // Words 0 and 1 of the next item are in place
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (land && land_word == 2'd1) begin
      ready <= 1'b1;
    end else if (advance) begin
      ready <= 1'b0;
    end
  end

  assign busy = (state != IDLE) | (|land_valid);

`ifndef SYNTHESIS
  // The checks wait for the first reset, because the start state is
  // arbitrary until then.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(land && land_word == 2'd1 && advance))
        else $error("lane: window item landed while consumed");
      assert (!(|(release_d2 & taken)))
        else $error("lane: window word released and taken together");
    end
  end
`endif

endmodule
