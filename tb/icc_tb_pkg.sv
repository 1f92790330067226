package icc_tb_pkg;

  // register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_NOTCH_CTRL   = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_ERR_ENERGY   = 12'h010;
  localparam logic [11:0] REG_FRAME_COUNT  = 12'h014;
  localparam logic [11:0] REG_COEF_ADDR    = 12'h018;
  localparam logic [11:0] REG_COEF_RE      = 12'h01C;
  localparam logic [11:0] REG_COEF_IM      = 12'h020;
  localparam logic [11:0] REG_FRAME_CYCLES = 12'h024;
  localparam logic [11:0] REG_NOTCH_C      = 12'h040;

  localparam logic [31:0] ID_VALUE         = 32'h1CC0_0A00;
  localparam logic [31:0] CTRL_RESET       = 32'hFF00_0020;
  localparam logic [31:0] NOTCH_CTRL_RESET = 32'h7800_0400;
  localparam logic [31:0] CTRL_MASK        = 32'hFF00_0FF1;
  localparam logic [31:0] NOTCH_CTRL_MASK  = 32'hFFFF_0F00;

  // NOTCH_C(i) value of 1.0, the bound of c
  localparam int C_LIMIT = 65536;

  localparam logic [31:0] STATUS_READY       = 32'h0000_0001;
  localparam logic [31:0] STATUS_PRED_ACTIVE = 32'h0000_0002;
  localparam logic [31:0] STATUS_EARLY       = 32'h0000_0100;
  localparam logic [31:0] STATUS_DROP        = 32'h0000_0200;
  localparam logic [31:0] STATUS_SAT         = 32'h0000_0400;
  localparam logic [31:0] STATUS_DEFINED     = 32'h0000_0703;

  // stream timing, in clk cycles
  localparam int SPACING       = 8;
  localparam int OUTPUT_LAG    = 160;
  localparam int CLEAR_CYCLES  = 256;
  localparam int LATENCY_LIMIT = 2112;
  localparam int FRAME_LIMIT   = 1024;
  localparam int FRAME_SAMPLES = 128;

  // Frame schedule in clk cycles from a boundary, which the sequencer takes 14 cycles after the
  // cycle in which smp_valid presents its sample (three notch sections). The passes are those of an
  // active frame after an active one. After an inactive frame the multiply pass starts in cycle
  // 345 and the inverse transform ends in cycle 602, and after the last active frame the update
  // ends in cycle 470 + 8(D - 1). C is held from the start of the multiply pass to the end of the
  // inverse transform, and from the start of the update until its last write.
  localparam int BOUNDARY_DELAY       = 14;
  localparam int RESIDUAL_START       = 154;
  localparam int RESIDUAL_END         = 239;
  localparam int UPDATE_START         = 358;
  localparam int UPDATE_END           = 623;
  localparam int MULTIPLY_START       = 713;
  localparam int INVERSE_END          = 970;
  localparam int FIRST_MULTIPLY_START = 345;
  localparam int FIRST_INVERSE_END    = 602;
  localparam int LAST_UPDATE_END      = 471;
  localparam int FRAME_PERIOD         = FRAME_SAMPLES * SPACING;
  localparam int LATENCY              = 1285;

  // Wait states of register reads and writes and the longest coefficient waits at the nominal clocks,
  // as a zero-delay simulation gives them. A coefficient access done at once adds the cycles of C and
  // its acknowledge to a write's.
  localparam int READ_WAIT_MIN        = 8;
  localparam int READ_WAIT_MAX        = 9;
  localparam int WRITE_WAIT_MIN       = 9;
  localparam int WRITE_WAIT_MAX       = 10;
  localparam int LONGEST_READ_WAIT    = 199;
  localparam int LONGEST_WAIT         = 200;
  localparam int REGISTER_WAIT        = WRITE_WAIT_MAX + 4;

  // Bench placements keep this far from a schedule edge, to cover the request's crossing into the
  // core, and checks of a time against the schedule allow the tolerance for the crossing back.
  localparam int PLACE_MARGIN         = 24;
  localparam int EDGE_TOLERANCE       = 8;

  localparam int MAX_SAMPLES   = 8192;
  localparam int MAX_EVENTS    = 1024;
  localparam int MAX_TRIALS    = 128;
  localparam int MAX_FRAMES    = 64;
  localparam int MAX_EXTRA     = 8192;

  typedef enum int {OKAY, ERROR, ABORTED} response_t;

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("error at %0.3f ns: %s", $realtime, message);
    if (failures >= 20) begin
      $display("BENCH FAIL: %0d errors", failures);
      $finish;
    end
  endfunction

  function automatic logic [31:0] sign_extend(logic [31:0] value, int bits);
    logic [31:0] mask;
    mask = (32'h1 << bits) - 1;
    return value[bits - 1] ? (value | ~mask) : (value & mask);
  endfunction

endpackage
