// ============================================================================
// sru_tb_pkg.sv : register map and helpers for the top testbench
// ============================================================================
package sru_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_ROWS          = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_LUMA_TAPS0    = 12'h010;
  localparam logic [11:0] REG_LUMA_TAPS1    = 12'h014;
  localparam logic [11:0] REG_CHROMA_TAPS0  = 12'h018;
  localparam logic [11:0] REG_CHROMA_TAPS1  = 12'h01C;
  localparam logic [11:0] REG_COEF_DATA0    = 12'h020;
  localparam logic [11:0] REG_COEF_ADDR     = 12'h040;
  localparam logic [11:0] REG_COEF_COMMIT   = 12'h044;
  localparam logic [11:0] REG_COEF_READ     = 12'h048;
  localparam logic [11:0] REG_MAP_MISSES    = 12'h050;
  localparam logic [11:0] REG_MAP_SHORT     = 12'h054;
  localparam logic [11:0] REG_MAP_DROPPED   = 12'h058;
  localparam logic [11:0] REG_MAP_EXTRA     = 12'h05C;
  localparam logic [11:0] REG_ROW_ERRORS    = 12'h060;
  localparam logic [11:0] REG_ORDER_ERRORS  = 12'h064;
  localparam logic [11:0] REG_STRIPES_DONE  = 12'h068;

  localparam logic [31:0] ID_VALUE          = 32'h5352_5501;
  localparam logic [31:0] DEFAULT_TAPS0     = 32'hF93C_0DFE;
  localparam logic [31:0] DEFAULT_TAPS1     = 32'hFE0D_3CF9;
  localparam int          DEFAULT_ROWS      = 1080;

  localparam logic [1:0]  RESP_OKAY         = 2'b00;
  localparam logic [1:0]  RESP_SLVERR       = 2'b10;

  localparam logic [31:0] STATUS_BUSY       = 32'h1;
  localparam logic [31:0] STATUS_IDLE       = 32'h2;

  // --------------------------------------------------------------------------
  // Stripe geometry
  // --------------------------------------------------------------------------
  localparam int LUMA_WIDTH       = 960;
  localparam int CHROMA_WIDTH     = 480;
  localparam int LUMA_ROW_WORDS   = 60;
  localparam int CHROMA_ROW_WORDS = 30;
  localparam int BEATS_PER_ROW    = 60;
  localparam int STRIPE_TILES     = 30;
  localparam int LUMA_TILE        = 32;
  localparam int CHROMA_TILE      = 16;

  function automatic int band_count(input int rows);
    /*verilator no_inline_task*/
    return (rows + 15) / 16;
  endfunction

  function automatic int last_full_band(input int rows);
    /*verilator no_inline_task*/
    return (rows % 16 == 0) ? band_count(rows) - 1 : band_count(rows) - 2;
  endfunction

  // Pixels in a beat, or -1 when tkeep is not 2^n - 1
  function automatic int keep_pixels(input logic [15:0] keep);
    /*verilator no_inline_task*/
    for (int n = 0; n <= 16; n++) begin
      if (keep === 16'((32'd1 << n) - 1)) begin
        return n;
      end
    end
    return -1;
  endfunction

  function automatic string reg_name(input logic [11:0] addr);
    /*verilator no_inline_task*/
    case (addr)
      REG_ID:           return "ID";
      REG_CTRL:         return "CTRL";
      REG_ROWS:         return "ROWS";
      REG_STATUS:       return "STATUS";
      REG_LUMA_TAPS0:   return "LUMA_TAPS0";
      REG_LUMA_TAPS1:   return "LUMA_TAPS1";
      REG_CHROMA_TAPS0: return "CHROMA_TAPS0";
      REG_CHROMA_TAPS1: return "CHROMA_TAPS1";
      REG_COEF_ADDR:    return "COEF_ADDR";
      REG_COEF_COMMIT:  return "COEF_COMMIT";
      REG_COEF_READ:    return "COEF_READ";
      REG_MAP_MISSES:   return "MAP_MISSES";
      REG_MAP_SHORT:    return "MAP_SHORT";
      REG_MAP_DROPPED:  return "MAP_DROPPED";
      REG_MAP_EXTRA:    return "MAP_EXTRA";
      REG_ROW_ERRORS:   return "ROW_ERRORS";
      REG_ORDER_ERRORS: return "ORDER_ERRORS";
      REG_STRIPES_DONE: return "STRIPES_DONE";
      default: begin
        if (addr >= REG_COEF_DATA0 && addr < REG_COEF_ADDR) begin
          return $sformatf("COEF_DATA%0d", (addr - REG_COEF_DATA0) / 4);
        end
        return $sformatf("0x%03h", addr);
      end
    endcase
  endfunction

  function automatic string resp_name(input logic [1:0] resp);
    /*verilator no_inline_task*/
    case (resp)
      RESP_OKAY:   return "OKAY";
      RESP_SLVERR: return "SLVERR";
      2'b01:       return "EXOKAY";
      2'b11:       return "DECERR";
      default:     return "unknown";
    endcase
  endfunction

  // xorshift32, so that both simulators draw the same sequence
  function automatic logic [31:0] random_next(input logic [31:0] state);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h1234_5679 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
