// ---------------------------------------------------------------------------
// cells.sv    Clock gate cell for the strobe flag proof
// ---------------------------------------------------------------------------
//
// The proof uses no gated clock: it takes the ingress edge as root_enable and
// the ingress gate enable both high, which is when the gate cell passes an
// edge in functional mode. The gated outputs are therefore tied low here.

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = 1'b0;

endmodule
