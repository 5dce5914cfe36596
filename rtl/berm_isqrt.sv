// ---------------------------------------------------------------------------
// berm_isqrt.sv    Integer square root, one bit a cycle
// ---------------------------------------------------------------------------

module berm_isqrt #(
  parameter int WIDTH = 62
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic [WIDTH-1:0]     radicand,
  output logic                 done,
  output logic [WIDTH/2-1:0]   root
);

  localparam int ROOT_WIDTH  = WIDTH / 2;
  localparam int COUNT_WIDTH = $clog2(ROOT_WIDTH + 1);

  // -------------------------------------------------------------------------
  // Control
  // -------------------------------------------------------------------------

  logic [COUNT_WIDTH-1:0] steps_left;
  logic                   running;
  logic                   last_step;

  assign running   = steps_left != '0;
  assign last_step = steps_left == COUNT_WIDTH'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      done       <= 1'b0;
    end else begin
      if (start) begin
        steps_left <= COUNT_WIDTH'(ROOT_WIDTH);
      end else if (running) begin
        steps_left <= steps_left - COUNT_WIDTH'(1);
      end
      done <= running & last_step & ~start;
    end
  end

  // -------------------------------------------------------------------------
  // Digit recurrence
  // -------------------------------------------------------------------------

  // Before the last step the remainder is below 2^ROOT_WIDTH. The final
  // remainder is not needed, so its top bit is dropped.
  logic [WIDTH-1:0]      pending_bits;
  logic [ROOT_WIDTH-1:0] remainder;
  logic [ROOT_WIDTH+1:0] shifted;
  logic [ROOT_WIDTH+1:0] trial;
  logic [ROOT_WIDTH+2:0] difference;
  logic                  fits;

  assign shifted    = {remainder[ROOT_WIDTH-1:0], pending_bits[WIDTH-1:WIDTH-2]};
  assign trial      = {root, 2'b01};
  assign difference = {1'b0, shifted} - {1'b0, trial};
  assign fits       = ~difference[ROOT_WIDTH+2];

  always_ff @(posedge clk) begin
    if (start) begin
      pending_bits <= radicand;
      remainder    <= '0;
      root         <= '0;
    end else if (running) begin
      pending_bits <= {pending_bits[WIDTH-3:0], 2'b00};
      if (fits) begin
        remainder <= difference[ROOT_WIDTH-1:0];
        root      <= {root[ROOT_WIDTH-2:0], 1'b1};
      end else begin
        remainder <= shifted[ROOT_WIDTH-1:0];
        root      <= {root[ROOT_WIDTH-2:0], 1'b0};
      end
    end
  end

endmodule
