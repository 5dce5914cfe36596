// ---------------------------------------------------------------------------
// berm_sram_512x64.sv    Wrapper for the 512x64 single-port SRAM
// ---------------------------------------------------------------------------

module berm_sram_512x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Macro is disabled during shift so that scan never writes it
  logic mem_enable;
  assign mem_enable = enable & ~scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

`ifndef SYNTHESIS
  // -------------------------------------------------------------------------
  // Power intent
  // -------------------------------------------------------------------------

  // An enabled macro draws its read current, so A_MEN may rise only in a
  // cycle that reads or writes it
  a_enable_on_access: assert property (@(posedge clk) u_macro.A_MEN |-> enable && !scan_en)
    else $error("macro enabled in a cycle with no read or write");
`endif

endmodule
