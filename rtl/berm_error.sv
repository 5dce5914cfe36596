// ---------------------------------------------------------------------------
// berm_error.sv    Wafer minus quarter reticle error former
// ---------------------------------------------------------------------------

module berm_error (
  input  logic         clk,
  input  logic         rst_n,

  // Coordinates from fusion
  input  logic         coord_done,
  input  logic         coord_window,
  input  logic         coord_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] coord_pair,
  /* verilator lint_on UNUSEDSIGNAL */

  // Errors
  output logic         error_valid,
  output logic         error_window,
  output logic         error_first,
  output logic [17:0]  error_x,
  output logic [17:0]  error_y,
  output logic [17:0]  error_rz,

  output logic         busy
);

  // w - ((r + 2) >>> 2) is rewritten as w + ~(r >>> 2) + ~r[1], so one
  // 34-bit adder with a carry in forms the difference and r[0] is not needed
  function automatic logic [17:0] form_error(
    input logic [31:0] wafer,
    input logic [31:1] reticle
  );
    logic [33:0] difference;
    logic        fits;

    difference = {{2{wafer[31]}}, wafer} + ~{{4{reticle[31]}}, reticle[31:2]} + {33'd0, ~reticle[1]};
    fits       = (&difference[33:17]) | ~(|difference[33:17]);
    return fits ? difference[17:0] : {difference[33], {17{~difference[33]}}};
  endfunction

  // -------------------------------------------------------------------------
  // Error registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (coord_done) begin
      error_x  <= form_error(coord_pair[31:0], coord_pair[127:97]);
      error_y  <= form_error(coord_pair[63:32], coord_pair[159:129]);
      error_rz <= form_error(coord_pair[95:64], coord_pair[191:161]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_window <= 1'b0;
      error_first  <= 1'b0;
    end else if (coord_done) begin
      error_window <= coord_window;
      error_first  <= coord_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      error_valid <= 1'b0;
    else
      error_valid <= coord_done;
  end

  // The only work is the cycle that drives error_valid
  assign busy = error_valid;

endmodule
