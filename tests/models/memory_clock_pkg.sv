// ============================================================================
// memory_clock_pkg.sv : memory clock counts shared by the memory models
// ============================================================================
// Every memory model includes this file, so the guard keeps one copy.
`ifndef MEMORY_CLOCK_PKG_SV
`define MEMORY_CLOCK_PKG_SV

package memory_clock_pkg;

  // --------------------------------------------------------------------------
  // Macros and groups
  // --------------------------------------------------------------------------
  localparam int MACROS      = 26;
  localparam int GROUPS      = 5;
  localparam int LUMA        = 0;
  localparam int CHROMA      = 1;
  localparam int TILE_MAP    = 2;
  localparam int SEAM        = 3;
  localparam int COEFFICIENT = 4;

  localparam int FIRST_LUMA        = 0;
  localparam int FIRST_CHROMA      = 10;
  localparam int FIRST_TILE_MAP    = 15;
  localparam int FIRST_SEAM        = 19;
  localparam int FIRST_COEFFICIENT = 22;

  localparam int REPORT_LIMIT = 8;

  // --------------------------------------------------------------------------
  // Bench side
  // --------------------------------------------------------------------------
  // The bench copies the ungated core_clk here and sets judging once reset
  // has acted. A model sees only its own gated clock, so it cannot tell
  // where a cycle ends without this copy.
  logic        core_clk             = 1'b0;
  bit          judging              = 1'b0;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  int unsigned edges [MACROS]       = '{default: 0};
  int unsigned accesses [MACROS]    = '{default: 0};
  int          attached [MACROS]    = '{default: 0};
  string       macro_name [MACROS]  = '{default: ""};
  int          unknown_macros       = 0;
  int          violations           = 0;
  string       first_violation      = "";

  function automatic int group_of(input int macro);
    if (macro >= FIRST_COEFFICIENT) return COEFFICIENT;
    if (macro >= FIRST_SEAM) return SEAM;
    if (macro >= FIRST_TILE_MAP) return TILE_MAP;
    if (macro >= FIRST_CHROMA) return CHROMA;
    return LUMA;
  endfunction

  function automatic string group_name(input int group);
    case (group)
      LUMA:     return "luma line buffer";
      CHROMA:   return "chroma line buffer";
      TILE_MAP: return "tile map";
      SEAM:     return "seam strip";
      default:  return "coefficient store";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Instance path to macro number
  // --------------------------------------------------------------------------
  // Position just after the first occurrence of key in text, or -1
  function automatic int after(input string text, input string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        return i + key.len();
      end
    end
    return -1;
  endfunction

  // Decimal index that follows key and its opening bracket, or -1
  function automatic int index_after(input string text, input string key);
    int position;
    int value;
    position = after(text, key);
    if (position < 0 || position >= text.len() || text[position] < "0" || text[position] > "9") begin
      return -1;
    end
    value = 0;
    while (position < text.len() && text[position] >= "0" && text[position] <= "9") begin
      value = 10 * value + int'(text[position] - "0");
      position++;
    end
    return value;
  endfunction

  // The names are matched as text, so that both the hierarchical design and
  // a flattened one (escaped instance names) are recognised.
  function automatic int macro_of(input string path);
    int lane;
    int half;
    int bank;
    if (after(path, "u_line_buffer") >= 0 && index_after(path, "g_luma[") inside {[0:9]}) begin
      return FIRST_LUMA + index_after(path, "g_luma[");
    end
    if (after(path, "u_line_buffer") >= 0 && index_after(path, "g_chroma[") inside {[0:4]}) begin
      return FIRST_CHROMA + index_after(path, "g_chroma[");
    end
    bank = index_after(path, "u_tile_map.g_bank[");
    if (bank inside {[0:3]}) begin
      return FIRST_TILE_MAP + bank;
    end
    if (after(path, "u_seam_blender") >= 0 && index_after(path, "g_strip[") inside {[0:2]}) begin
      return FIRST_SEAM + index_after(path, "g_strip[");
    end
    lane = index_after(path, "g_lane[");
    half = index_after(path, "u_coef_store.g_half[");
    if (lane inside {[0:1]} && half inside {[0:1]}) begin
      return FIRST_COEFFICIENT + 2 * lane + half;
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Monitor calls
  // --------------------------------------------------------------------------
  function automatic int attach(input string path);
    int macro;
    macro = macro_of(path);
    if (macro < 0) begin
      unknown_macros++;
      $display("memory monitor on an unknown macro: %s", path);
    end else begin
      attached[macro]++;
      macro_name[macro] = path;
    end
    return macro;
  endfunction

  function automatic void note_edge(input int macro);
    edges[macro]++;
  endfunction

  // In every cycle a macro's clock rises exactly once when the gate latched
  // ce_in high, and not at all when it latched it low, so an access without
  // an edge fails as much as an edge without an access. Cycles are judged
  // only once the reset has acted, because the enables are unknown before it.
  function automatic void note_cycle(input int macro, input logic enable, input int unsigned rises,
                                     input realtime now);
    if (enable === 1'b1 && rises == 1) begin
      accesses[macro]++;
    end
    if (judging && !(enable === 1'b1 && rises == 1) && !(enable === 1'b0 && rises == 0)) begin
      violations++;
      if (violations == 1) begin
        first_violation = $sformatf("%0d clock edges at %s in the cycle ending at %0.3f ns, with ce_in %b",
                                    rises, macro_name[macro], now, enable);
      end
      if (violations <= REPORT_LIMIT) begin
        $display("%0.3f ns: %0d clock edges at %s in a cycle with ce_in %b (%s edge %0d)", now, rises,
                 macro_name[macro], enable, group_name(group_of(macro)), edges[macro]);
      end
    end
  endfunction

endpackage

// ============================================================================
// Clock watch inside each memory model
// ============================================================================
module memory_clock_monitor (
  input logic clk,
  input logic ce_in
);

  import memory_clock_pkg::*;

  int          macro    = -1;
  logic        open     = 1'b0;
  logic        expected = 1'b0;
  int unsigned rises    = 0;

  initial begin
    macro = attach($sformatf("%m"));
  end

  // ce_in is taken as the clock gate's latch takes it, through the low phase
  // of core_clk. Reading it at the macro's own edge instead would depend on
  // the order of events in that time step.
  always_latch begin
    if (!memory_clock_pkg::core_clk) begin
      open = ce_in;
    end
  end

  always @(posedge memory_clock_pkg::core_clk) begin
    expected = open;
  end

  always @(posedge clk) begin
    rises++;
    if (macro >= 0) begin
      note_edge(macro);
    end
  end

  // Cycle judged at the falling edge, once every event of its rising edge
  // has settled
  always @(negedge memory_clock_pkg::core_clk) begin
    if (macro >= 0) begin
      note_cycle(macro, expected, rises, $realtime);
    end
    rises = 0;
  end

endmodule

`endif
