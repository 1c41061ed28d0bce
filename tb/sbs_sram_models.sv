// ============================================================================
// sbs_sram_models.sv  simulation models of the kit SRAM macros
// ============================================================================

// The testbench drives and reads these models only through this package,
// because it may not reach inside the design
package sbs_sram_pkg;

  // ==========================================================================
  // Macros
  // ==========================================================================
  localparam int MACRO_COUNT   = 7;
  localparam int COEF_TABLE    = 0;
  localparam int STAGE1_DELAY  = 1;
  localparam int REORDER_BANK0 = 2;
  localparam int REORDER_BANK1 = 3;
  localparam int GAIN_TABLE    = 4;
  localparam int XSPEC_BANK0   = 5;
  localparam int XSPEC_BANK1   = 6;

  function automatic bit path_has(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // Netlists flatten the wrappers into escaped names, which still hold
  // the instance path of the RTL
  function automatic int macro_index(input string path);
    if (path_has(path, "u_fir.u_table"))        return COEF_TABLE;
    if (path_has(path, "u_fft.u_stage1_delay")) return STAGE1_DELAY;
    if (path_has(path, "u_reorder.u_bank0"))    return REORDER_BANK0;
    if (path_has(path, "u_reorder.u_bank1"))    return REORDER_BANK1;
    if (path_has(path, "u_combiner.u_gain"))    return GAIN_TABLE;
    if (path_has(path, "u_xspec.u_bank0"))      return XSPEC_BANK0;
    if (path_has(path, "u_xspec.u_bank1"))      return XSPEC_BANK1;
    return -1;
  endfunction

  function automatic string macro_name(input int index);
    case (index)
      COEF_TABLE:    return "coefficient table";
      STAGE1_DELAY:  return "stage-1 delay";
      REORDER_BANK0: return "reorder bank 0";
      REORDER_BANK1: return "reorder bank 1";
      GAIN_TABLE:    return "gain table";
      XSPEC_BANK0:   return "cross-spectrum bank 0";
      XSPEC_BANK1:   return "cross-spectrum bank 1";
      default:       return "unknown macro";
    endcase
  endfunction

  // ==========================================================================
  // State shared with the testbench
  // ==========================================================================
  bit          macro_present [MACRO_COUNT];
  longint      clock_edges [MACRO_COUNT];

  // clk_smp or clk_scan, as the root multiplexer selects
  bit          root_clock;
  bit          judging;

  int          smp_resets;

  bit          bank_check;
  int          bank_frames;
  int          bank_arm;
  int          fits_checked;

  int          faults;
  string       fault;

  function automatic void report(input string what);
    if (faults == 0) fault = what;
    faults++;
  endfunction

endpackage

// ============================================================================
// Single-port array
// ============================================================================
// A write takes the bits that bm enables, and a read with it returns the
// written word. DOUT holds the last read.
module sbs_sram_1p #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 32
) (
  input  wire                 clock,
  input  wire                 men,
  input  wire                 wen,
  input  wire                 ren,
  input  wire [ADDR_BITS-1:0] address,
  input  wire [DATA_BITS-1:0] din,
  input  wire [DATA_BITS-1:0] bm,
  output wire [DATA_BITS-1:0] dout
);
  import sbs_sram_pkg::*;

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [DATA_BITS-1:0] memory [DEPTH];
  logic [DATA_BITS-1:0] read_q;
  int                   index = -1;

  assign dout = read_q;

  initial begin
    index = macro_index($sformatf("%m"));
    if (index < 0) report($sformatf("SRAM model at %m matches no macro"));
    else macro_present[index] = 1;
  end

  always @(posedge clock) begin
    if (index >= 0) clock_edges[index]++;
    if (men && wen) begin
      memory[address] <= (memory[address] & ~bm) | (din & bm);
      if (ren) read_q <= (memory[address] & ~bm) | (din & bm);
    end else if (men && ren) begin
      read_q <= memory[address];
    end
  end

  // --------------------------------------------------------------------------
  // Table loss at every clk_smp reset (DR-21)
  // --------------------------------------------------------------------------
  // The macros keep no defined contents through a clk_smp reset, so the
  // coefficient and gain tables are overwritten at every assertion of
  // rst_smp_n. Each loss writes other words, and two resets never restore
  // a table.
  int resets_seen;

  always @(smp_resets) begin
    logic [63:0] word;
    if (smp_resets != resets_seen && (index == COEF_TABLE || index == GAIN_TABLE)) begin
      resets_seen = smp_resets;
      for (int a = 0; a < DEPTH; a++) begin
        word = {32'(smp_resets), 24'(a), 8'(index)} * 64'h9E37_79B9_7F4A_7C15;
        memory[a] = DATA_BITS'(word ^ (word >> 29));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access without a clock edge (DR-3)
  // --------------------------------------------------------------------------
  // An enable of a cross-spectrum bank seen half a root cycle before an
  // edge must meet an edge of the bank's own clock. Other macros may keep
  // an enable high while their region is stopped, which does no access.
  bit     request_pending;
  longint request_edges;

  always @(negedge root_clock) begin
    if (index == XSPEC_BANK0 || index == XSPEC_BANK1) begin
      if (judging && request_pending && clock_edges[index] == request_edges)
        report($sformatf("%s enabled (address %0d) while its clock is stopped", macro_name(index), address));
      request_pending = men && judging;
      request_edges = clock_edges[index];
    end
  end

  // --------------------------------------------------------------------------
  // Frames written before each fit (DR-2)
  // --------------------------------------------------------------------------
  // A read-modify-write reads a word and writes it back three edges later.
  // A read with no write-back of its address there is the estimator's, and
  // the first of them starts a fit. A write with no read before it starts
  // the word's sum, and a merged write adds one frame to it. The fit must
  // find 128 words written since the bank's last fit, each holding M frames.
  // An integration dropped after a load may have written the bank before,
  // as long as the next one writes every word again from its first frame.
  localparam int WORD_EMPTY = -1;
  localparam int WORD_STALE = -2;

  int     history [8];
  int     frames_held [DEPTH];
  longint edge_count;
  bit     fitting;
  int     arm_seen;

  initial for (int h = 0; h < 8; h++) history[h] = -1;
  initial for (int a = 0; a < DEPTH; a++) frames_held[a] = WORD_EMPTY;

  always @(posedge clock) begin
    int pending_read;
    int words;
    int wrong;
    int wrong_address;
    if (index == XSPEC_BANK0 || index == XSPEC_BANK1) begin
      if (arm_seen != bank_arm) begin
        arm_seen = bank_arm;
        fitting = 0;
        for (int h = 0; h < 8; h++) history[h] = -1;
        for (int a = 0; a < DEPTH; a++) frames_held[a] = WORD_EMPTY;
      end

      pending_read = history[(edge_count + 5) % 8];
      history[edge_count % 8] = -1;
      if (men && wen) begin
        // the first write after a fit starts the bank's next round
        if (fitting)
          for (int a = 0; a < DEPTH; a++) frames_held[a] = WORD_EMPTY;
        fitting = 0;
        if (pending_read == int'(address)) begin
          frames_held[address] = frames_held[address] > 0 ? frames_held[address] + 1 : WORD_STALE;
          pending_read = -1;
        end else begin
          frames_held[address] = 1;
        end
      end else if (men && ren) begin
        history[edge_count % 8] = int'(address);
      end

      if (pending_read >= 0 && !fitting) begin
        fitting = 1;
        if (bank_check) begin
          words = 0;
          wrong = 0;
          wrong_address = -1;
          for (int a = 0; a < DEPTH; a++) begin
            if (frames_held[a] != WORD_EMPTY) begin
              words++;
              if (frames_held[a] != bank_frames) begin
                wrong++;
                if (wrong_address < 0) wrong_address = a;
              end
            end
          end
          if (words != 128 || wrong != 0)
            report($sformatf("%s: fit finds %0d words written since its last fit, %0d of them not holding %0d frames (first at address %0d, %0d frames, -2 for a sum merged onto a word not started)",
                             macro_name(index), words, wrong, bank_frames, wrong_address,
                             wrong_address < 0 ? 0 : frames_held[wrong_address]));
          fits_checked++;
        end
      end
      edge_count++;
    end
  end

endmodule

// ============================================================================
// Two-port array
// ============================================================================
// A read on one port in the cycle of a write on the other returns the old
// word.
module sbs_sram_2p #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 32
) (
  input  wire                 a_clock,
  input  wire                 a_men,
  input  wire                 a_wen,
  input  wire                 a_ren,
  input  wire [ADDR_BITS-1:0] a_address,
  input  wire [DATA_BITS-1:0] a_din,
  input  wire [DATA_BITS-1:0] a_bm,
  output wire [DATA_BITS-1:0] a_dout,
  input  wire                 b_clock,
  input  wire                 b_men,
  input  wire                 b_wen,
  input  wire                 b_ren,
  input  wire [ADDR_BITS-1:0] b_address,
  input  wire [DATA_BITS-1:0] b_din,
  input  wire [DATA_BITS-1:0] b_bm,
  output wire [DATA_BITS-1:0] b_dout
);
  import sbs_sram_pkg::*;

  logic [DATA_BITS-1:0] memory [1 << ADDR_BITS];
  logic [DATA_BITS-1:0] read_a_q;
  logic [DATA_BITS-1:0] read_b_q;
  int                   index = -1;

  assign a_dout = read_a_q;
  assign b_dout = read_b_q;

  initial begin
    index = macro_index($sformatf("%m"));
    if (index < 0) report($sformatf("SRAM model at %m matches no macro"));
    else macro_present[index] = 1;
  end

  always @(posedge a_clock) begin
    if (index >= 0) clock_edges[index]++;
    if (a_men && a_wen) begin
      memory[a_address] <= (memory[a_address] & ~a_bm) | (a_din & a_bm);
      if (a_ren) read_a_q <= (memory[a_address] & ~a_bm) | (a_din & a_bm);
    end else if (a_men && a_ren) begin
      read_a_q <= memory[a_address];
    end
  end

  always @(posedge b_clock) begin
    if (b_men && b_wen) begin
      memory[b_address] <= (memory[b_address] & ~b_bm) | (b_din & b_bm);
      if (b_ren) read_b_q <= (memory[b_address] & ~b_bm) | (b_din & b_bm);
    end else if (b_men && b_ren) begin
      read_b_q <= memory[b_address];
    end
  end

endmodule

// ============================================================================
// Macros
// ============================================================================
// Pins as in the kit's views. The BIST port takes over while A_BIST_EN
// (B_BIST_EN) is high.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire            A_CLK,
  input  wire            A_MEN,
  input  wire            A_WEN,
  input  wire            A_REN,
  input  wire [5:0]      A_ADDR,
  input  wire [63:0]     A_DIN,
  input  wire            A_DLY,
  output wire [63:0]     A_DOUT,
  input  wire [63:0]     A_BM,
  input  wire            A_BIST_CLK,
  input  wire            A_BIST_EN,
  input  wire            A_BIST_MEN,
  input  wire            A_BIST_WEN,
  input  wire            A_BIST_REN,
  input  wire [5:0]      A_BIST_ADDR,
  input  wire [63:0]     A_BIST_DIN,
  input  wire [63:0]     A_BIST_BM
);

  sbs_sram_1p #(.ADDR_BITS(6), .DATA_BITS(64)) u_core (
    .clock   (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .men     (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .wen     (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .ren     (A_BIST_EN ? A_BIST_REN  : A_REN),
    .address (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din     (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .bm      (A_BIST_EN ? A_BIST_BM   : A_BM),
    .dout    (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire            A_CLK,
  input  wire            A_MEN,
  input  wire            A_WEN,
  input  wire            A_REN,
  input  wire [7:0]      A_ADDR,
  input  wire [31:0]     A_DIN,
  input  wire            A_DLY,
  output wire [31:0]     A_DOUT,
  input  wire [31:0]     A_BM,
  input  wire            A_BIST_CLK,
  input  wire            A_BIST_EN,
  input  wire            A_BIST_MEN,
  input  wire            A_BIST_WEN,
  input  wire            A_BIST_REN,
  input  wire [7:0]      A_BIST_ADDR,
  input  wire [31:0]     A_BIST_DIN,
  input  wire [31:0]     A_BIST_BM
);

  sbs_sram_1p #(.ADDR_BITS(8), .DATA_BITS(32)) u_core (
    .clock   (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .men     (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .wen     (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .ren     (A_BIST_EN ? A_BIST_REN  : A_REN),
    .address (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din     (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .bm      (A_BIST_EN ? A_BIST_BM   : A_BM),
    .dout    (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire            A_CLK,
  input  wire            A_MEN,
  input  wire            A_WEN,
  input  wire            A_REN,
  input  wire [7:0]      A_ADDR,
  input  wire [63:0]     A_DIN,
  input  wire            A_DLY,
  output wire [63:0]     A_DOUT,
  input  wire [63:0]     A_BM,
  input  wire            A_BIST_CLK,
  input  wire            A_BIST_EN,
  input  wire            A_BIST_MEN,
  input  wire            A_BIST_WEN,
  input  wire            A_BIST_REN,
  input  wire [7:0]      A_BIST_ADDR,
  input  wire [63:0]     A_BIST_DIN,
  input  wire [63:0]     A_BIST_BM
);

  sbs_sram_1p #(.ADDR_BITS(8), .DATA_BITS(64)) u_core (
    .clock   (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .men     (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .wen     (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .ren     (A_BIST_EN ? A_BIST_REN  : A_REN),
    .address (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .din     (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .bm      (A_BIST_EN ? A_BIST_BM   : A_BM),
    .dout    (A_DOUT)
  );

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire            A_CLK,
  input  wire            A_MEN,
  input  wire            A_WEN,
  input  wire            A_REN,
  input  wire [7:0]      A_ADDR,
  input  wire [31:0]     A_DIN,
  input  wire            A_DLY,
  output wire [31:0]     A_DOUT,
  input  wire [31:0]     A_BM,
  input  wire            A_BIST_CLK,
  input  wire            A_BIST_EN,
  input  wire            A_BIST_MEN,
  input  wire            A_BIST_WEN,
  input  wire            A_BIST_REN,
  input  wire [7:0]      A_BIST_ADDR,
  input  wire [31:0]     A_BIST_DIN,
  input  wire [31:0]     A_BIST_BM,
  input  wire            B_CLK,
  input  wire            B_MEN,
  input  wire            B_WEN,
  input  wire            B_REN,
  input  wire [7:0]      B_ADDR,
  input  wire [31:0]     B_DIN,
  input  wire            B_DLY,
  output wire [31:0]     B_DOUT,
  input  wire [31:0]     B_BM,
  input  wire            B_BIST_CLK,
  input  wire            B_BIST_EN,
  input  wire            B_BIST_MEN,
  input  wire            B_BIST_WEN,
  input  wire            B_BIST_REN,
  input  wire [7:0]      B_BIST_ADDR,
  input  wire [31:0]     B_BIST_DIN,
  input  wire [31:0]     B_BIST_BM
);

  sbs_sram_2p #(.ADDR_BITS(8), .DATA_BITS(32)) u_core (
    .a_clock   (A_BIST_EN ? A_BIST_CLK  : A_CLK),
    .a_men     (A_BIST_EN ? A_BIST_MEN  : A_MEN),
    .a_wen     (A_BIST_EN ? A_BIST_WEN  : A_WEN),
    .a_ren     (A_BIST_EN ? A_BIST_REN  : A_REN),
    .a_address (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .a_din     (A_BIST_EN ? A_BIST_DIN  : A_DIN),
    .a_bm      (A_BIST_EN ? A_BIST_BM   : A_BM),
    .a_dout    (A_DOUT),
    .b_clock   (B_BIST_EN ? B_BIST_CLK  : B_CLK),
    .b_men     (B_BIST_EN ? B_BIST_MEN  : B_MEN),
    .b_wen     (B_BIST_EN ? B_BIST_WEN  : B_WEN),
    .b_ren     (B_BIST_EN ? B_BIST_REN  : B_REN),
    .b_address (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .b_din     (B_BIST_EN ? B_BIST_DIN  : B_DIN),
    .b_bm      (B_BIST_EN ? B_BIST_BM   : B_BM),
    .b_dout    (B_DOUT)
  );

endmodule
