// ---------------------------------------------------------------------------
// berm_fusion_lane.sv    Booth multiply-accumulate lane
// ---------------------------------------------------------------------------

module berm_fusion_lane #(
  parameter int PASSES    = 3,
  parameter int PASS_BITS = 2
) (
  input  logic                 clk,

  // M1 operand loads
  input  logic                 coef_load,
  input  logic [15:0]          coef_in,
  input  logic                 word_load,
  input  logic [31:0]          word_in,

  // Stage controls
  input  logic                 m2_valid,
  input  logic                 m2_first,
  input  logic                 m3_valid,
  input  logic                 m3_first,
  input  logic [PASS_BITS-1:0] m3_pass,
  input  logic [PASS_BITS-1:0] r_pass,

  // Rounded coordinate
  output logic [31:0]          rounded
);

  // Each Booth row carries its sign bit inverted, and the -2^32 that this
  // leaves per row is summed once here (rows at offsets 0, 2, .. 14).
  localparam logic [51:0] SIGN_OFFSET = 52'hF_AAAB_0000_0000;

  // Word 0 starts the sum at 2^13, so rounding is only a shift in R
  localparam logic [51:0] ROUND_BIAS  = 52'h0_0000_0000_2000;

  function automatic logic [51:0] majority_shifted(
    input logic [51:0] a,
    input logic [51:0] b,
    input logic [51:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // -------------------------------------------------------------------------
  // M1 operand registers
  // -------------------------------------------------------------------------

  logic [15:0] coef;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    if (coef_load)
      coef <= coef_in;
  end

  always_ff @(posedge clk) begin
    if (word_load)
      word <= word_in;
  end

  // -------------------------------------------------------------------------
  // M2 Booth partial products
  // -------------------------------------------------------------------------

  logic [16:0] multiplier;
  logic [32:0] multiplicand_single;
  logic [32:0] multiplicand_double;
  logic [7:0]  digit_single;
  logic [7:0]  digit_double;
  logic [7:0]  digit_negative;
  logic [51:0] partial [9];

  assign multiplier          = {coef, 1'b0};
  assign multiplicand_single = {word[31], word};
  assign multiplicand_double = {word, 1'b0};

  for (genvar digit = 0; digit < 8; digit++) begin : g_digit
    logic [2:0]  triple;
    logic [32:0] magnitude;
    logic [32:0] selected;

    assign triple                = multiplier[2*digit +: 3];
    assign digit_single[digit]   = triple[1] ^ triple[0];
    assign digit_double[digit]   = (triple[2] & ~triple[1] & ~triple[0]) |
                                   (~triple[2] & triple[1] & triple[0]);
    assign digit_negative[digit] = triple[2] & ~(triple[1] & triple[0]);

    assign magnitude = ({33{digit_single[digit]}} & multiplicand_single) |
                       ({33{digit_double[digit]}} & multiplicand_double);
    assign selected  = magnitude ^ {33{digit_negative[digit]}};

    assign partial[digit] = 52'({~selected[32], selected[31:0]}) << (2 * digit);
  end

  // Negation ones and sign offset share the ninth row
  always_comb begin
    partial[8] = SIGN_OFFSET;
    for (int digit = 0; digit < 8; digit++)
      partial[8][2*digit] = digit_negative[digit];
  end

  // -------------------------------------------------------------------------
  // M2 compressor tree
  // -------------------------------------------------------------------------

  logic [51:0] level1_sum   [3];
  logic [51:0] level1_carry [3];
  logic [51:0] level2_sum   [2];
  logic [51:0] level2_carry [2];
  logic [51:0] level3_sum;
  logic [51:0] level3_carry;
  logic [51:0] tree_sum;
  logic [51:0] tree_carry;

  // Level 1, nine rows to six
  for (genvar group = 0; group < 3; group++) begin : g_level1
    assign level1_sum[group]   = partial[3*group] ^ partial[3*group+1] ^ partial[3*group+2];
    assign level1_carry[group] = majority_shifted(partial[3*group], partial[3*group+1],
                                                  partial[3*group+2]);
  end

  // Level 2, six rows to four
  assign level2_sum[0]   = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = majority_shifted(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1]   = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  assign level2_carry[1] = majority_shifted(level1_carry[1], level1_sum[2], level1_carry[2]);

  // Level 3, four rows to three
  assign level3_sum   = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry = majority_shifted(level2_sum[0], level2_carry[0], level2_sum[1]);

  // Level 4, three rows to two
  assign tree_sum   = level3_sum ^ level3_carry ^ level2_carry[1];
  assign tree_carry = majority_shifted(level3_sum, level3_carry, level2_carry[1]);

  // -------------------------------------------------------------------------
  // M2 product registers
  // -------------------------------------------------------------------------

  logic        coef_zero;
  logic        product_enable;
  logic [51:0] product_sum;
  logic [51:0] product_carry;
  logic        product_zero;

  // A zero coefficient holds the registers, except on word 0 where the
  // zero product must reach M3 to clear the accumulator
  assign coef_zero      = coef == 16'd0;
  assign product_enable = m2_valid & (~coef_zero | m2_first);

  always_ff @(posedge clk) begin
    if (product_enable) begin
      product_sum   <= tree_sum;
      product_carry <= tree_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (m2_valid)
      product_zero <= coef_zero;
  end

`ifndef SYNTHESIS
  // Past word 0 a zero coefficient must leave the product registers unclocked
  a_zero_coef_hold: assert property (@(posedge clk)
      m2_valid && !m2_first && coef == 16'd0 |=> $stable(product_sum) && $stable(product_carry))
    else $error("product registers loaded on a zero coefficient");
`endif

  // -------------------------------------------------------------------------
  // M3 accumulate
  // -------------------------------------------------------------------------

  logic [51:0] accumulator [PASSES];
  logic [51:0] previous;
  logic [51:0] addend;
  logic [51:0] merged_sum;
  logic [51:0] merged_carry;
  logic [51:0] total;

  always_comb begin
    previous = accumulator[0];
    for (int pass = 1; pass < PASSES; pass++)
      if (m3_pass == PASS_BITS'(pass))
        previous = accumulator[pass];
  end

  assign addend       = m3_first ? ROUND_BIAS : previous;
  assign merged_sum   = product_sum ^ product_carry ^ addend;
  assign merged_carry = majority_shifted(product_sum, product_carry, addend);
  assign total        = merged_sum + merged_carry;

  for (genvar pass = 0; pass < PASSES; pass++) begin : g_accumulator
    logic enable;

    assign enable = m3_valid & (m3_pass == PASS_BITS'(pass)) & (m3_first | ~product_zero);

    always_ff @(posedge clk) begin
      if (enable)
        accumulator[pass] <= total;
    end
  end

  // -------------------------------------------------------------------------
  // R round and saturate
  // -------------------------------------------------------------------------

  logic [37:0] scaled;
  logic        overflow;

  always_comb begin
    scaled = accumulator[0][51:14];
    for (int pass = 1; pass < PASSES; pass++)
      if (r_pass == PASS_BITS'(pass))
        scaled = accumulator[pass][51:14];
  end

  assign overflow = ~(&scaled[37:31]) & (|scaled[37:31]);
  assign rounded  = overflow ? {scaled[37], {31{~scaled[37]}}} : scaled[31:0];

endmodule
