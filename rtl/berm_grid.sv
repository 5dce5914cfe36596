// ---------------------------------------------------------------------------
// berm_grid.sv    Encoder grid map reads and bilinear correction
// ---------------------------------------------------------------------------

module berm_grid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Correction handshake with fusion
  input  logic         correction_request,
  input  logic         correction_taken,
  output logic         correction_ready,
  output logic [127:0] correction,
  input  logic [31:0]  position_x,
  input  logic [31:0]  position_y,

  // Configuration
  input  logic [31:0]  origin_x,
  input  logic [31:0]  origin_y,
  input  logic [4:0]   grid_shift,

  // Map access from the register file
  input  logic [1:0]   mem_request,
  input  logic [8:0]   mem_addr,
  input  logic         mem_write,
  input  logic [63:0]  mem_wdata,
  output logic         mem_ack,
  output logic [63:0]  mem_rdata,

  output logic         busy
);

  // Sequence steps
  localparam logic [4:0] STEP_CELL       = 5'd1;
  localparam logic [4:0] STEP_READ       = 5'd2;
  localparam logic [4:0] STEP_CAPTURE    = 5'd3;
  localparam logic [4:0] STEP_CORNER     = 5'd4;
  localparam logic [4:0] STEP_HEAD       = 5'd8;
  localparam logic [4:0] STEP_INTERP     = 5'd9;
  localparam logic [4:0] STEP_BLEND      = 5'd10;
  localparam logic [4:0] STEP_ROUND      = 5'd11;
  localparam logic [4:0] STEP_LAST       = 5'd18;

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------

  logic [4:0] step;
  logic [4:0] step_next;
  logic       running;

  assign running = step != 5'd0;

  always_comb begin
    step_next = step;
    if (correction_request) begin
      step_next = STEP_CELL;
    end else if (step == STEP_LAST) begin
      step_next = 5'd0;
    end else if (running) begin
      step_next = step + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else if (correction_request || running) begin
      step <= step_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_ready <= 1'b0;
    end else if (correction_request) begin
      correction_ready <= 1'b0;
    end else if (step == STEP_LAST) begin
      correction_ready <= 1'b1;
    end else if (correction_taken) begin
      correction_ready <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Position relative to the map origin
  // -------------------------------------------------------------------------

  logic signed [32:0] relative_x;
  logic signed [32:0] relative_y;
  logic [4:0]         shift_fraction;
  logic [4:0]         shift_clamped;

  always_comb begin
    shift_clamped = grid_shift;
    if (grid_shift < 5'd8) begin
      shift_clamped = 5'd8;
    end else if (grid_shift > 5'd24) begin
      shift_clamped = 5'd24;
    end
  end

  always_ff @(posedge clk) begin
    if (correction_request) begin
      relative_x     <= $signed({position_x[31], position_x}) - $signed({origin_x[31], origin_x});
      relative_y     <= $signed({position_y[31], position_y}) - $signed({origin_y[31], origin_y});
      shift_fraction <= shift_clamped - 5'd8;
    end
  end

  // -------------------------------------------------------------------------
  // Cell index and weight
  // -------------------------------------------------------------------------

  // The shift keeps 8 fraction bits below the cell index
  logic [31:0] scaled_x;
  logic [31:0] scaled_y;
  logic [4:0]  cell_x;
  logic [3:0]  cell_y;
  logic [8:0]  weight_x;
  logic [8:0]  weight_y;
  logic [4:0]  cell_x_next;
  logic [3:0]  cell_y_next;
  logic [8:0]  weight_x_next;
  logic [8:0]  weight_y_next;

  assign scaled_x = relative_x[31:0] >> shift_fraction;
  assign scaled_y = relative_y[31:0] >> shift_fraction;

  // Clamp to the map so that the far edge point is reached with weight 256
  always_comb begin
    if (relative_x[32]) begin
      cell_x_next   = 5'd0;
      weight_x_next = 9'd0;
    end else if (scaled_x[31:8] >= 24'd31) begin
      cell_x_next   = 5'd30;
      weight_x_next = 9'd256;
    end else begin
      cell_x_next   = scaled_x[12:8];
      weight_x_next = {1'b0, scaled_x[7:0]};
    end
  end

  always_comb begin
    if (relative_y[32]) begin
      cell_y_next   = 4'd0;
      weight_y_next = 9'd0;
    end else if (scaled_y[31:8] >= 24'd15) begin
      cell_y_next   = 4'd14;
      weight_y_next = 9'd256;
    end else begin
      cell_y_next   = scaled_y[11:8];
      weight_y_next = {1'b0, scaled_y[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_CELL) begin
      cell_x   <= cell_x_next;
      cell_y   <= cell_y_next;
      weight_x <= weight_x_next;
      weight_y <= weight_y_next;
    end
  end

  // -------------------------------------------------------------------------
  // Map access arbitration
  // -------------------------------------------------------------------------

  // Register file accesses wait while a correction is computed, because an
  // access read lands in the capture register that the corners load from.
  logic       grid_read;
  logic [1:0] read_corner;
  logic [8:0] read_addr;
  logic       access_issue;
  logic       access_wait;
  logic       access_map;

  assign grid_read    = (step >= STEP_READ) & (step < STEP_CAPTURE + 5'd3);
  assign read_corner  = 2'(step - STEP_READ);
  assign read_addr    = {cell_y + {3'd0, read_corner[1]}, cell_x + {4'd0, read_corner[0]}};
  assign access_issue = (|mem_request) & ~running & ~access_wait & ~mem_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_wait <= 1'b0;
      mem_ack     <= 1'b0;
    end else begin
      access_wait <= access_issue;
      mem_ack     <= access_wait;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_map  <= 1'b0;
    end else if (access_issue) begin
      access_map  <= mem_request[1];
    end
  end

  // -------------------------------------------------------------------------
  // Map macros
  // -------------------------------------------------------------------------

  logic [1:0]  map_issue;
  logic [1:0]  map_enable;
  logic [1:0]  map_write;
  logic [8:0]  map_addr;
  logic [63:0] map_rdata [2];
  logic [63:0] corner_data [2][4];

  assign map_issue  = {2{access_issue}} & mem_request;
  assign map_enable = {2{grid_read}} | map_issue;
  assign map_write  = map_issue & {2{mem_write}};
  assign map_addr   = grid_read ? read_addr : mem_addr;

  berm_sram_512x64 u_map0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (map_enable[0]),
    .write   (map_write[0]),
    .addr    (map_addr),
    .wdata   (mem_wdata),
    .rdata   (map_rdata[0])
  );

  berm_sram_512x64 u_map1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (map_enable[1]),
    .write   (map_write[1]),
    .addr    (map_addr),
    .wdata   (mem_wdata),
    .rdata   (map_rdata[1])
  );

  // Read data goes straight into one capture register at the macro pins. A
  // read feeds a single load so that the 6.6 ns access keeps its margin, and
  // the corner registers are filled from the capture register a cycle later.
  logic [1:0]  read_pending;
  logic [63:0] map_capture [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= map_enable & ~map_write;
    end
  end

  for (genvar map = 0; map < 2; map++) begin : g_map
    always_ff @(posedge clk) begin
      if (read_pending[map]) begin
        map_capture[map] <= map_rdata[map];
      end
    end

    for (genvar corner = 0; corner < 4; corner++) begin : g_corner
      always_ff @(posedge clk) begin
        if (step == STEP_CORNER + 5'(corner)) begin
          corner_data[map][corner] <= map_capture[map];
        end
      end
    end
  end

  assign mem_rdata = map_capture[access_map];

  // -------------------------------------------------------------------------
  // Head pipeline
  // -------------------------------------------------------------------------

  // One head a cycle. The corners are first turned into differences so that
  // each interpolation takes a single product:
  //   row 0   a0 = c00*256 + (c10-c00)*wx
  //   rows    e  = a1 - a0 = (c01-c00)*256 + (c11-c10-c01+c00)*wx
  //   result  v  = a0*256 + e*wy
  logic [2:0]         head_select;
  logic [2:0]         head_round;
  logic signed [15:0] c00;
  logic signed [15:0] c10;
  logic signed [15:0] c01;
  logic signed [15:0] c11;

  assign head_select = 3'(step - STEP_HEAD);
  assign head_round  = 3'(step - STEP_ROUND);
  assign c00         = corner_data[head_select[2]][0][16*head_select[1:0] +: 16];
  assign c10         = corner_data[head_select[2]][1][16*head_select[1:0] +: 16];
  assign c01         = corner_data[head_select[2]][2][16*head_select[1:0] +: 16];
  assign c11         = corner_data[head_select[2]][3][16*head_select[1:0] +: 16];

  // Differences
  logic signed [15:0] base;
  logic signed [16:0] slope_x;
  logic signed [16:0] slope_y;
  logic signed [17:0] twist;

  always_ff @(posedge clk) begin
    if (step >= STEP_HEAD && step < STEP_INTERP + 5'd7) begin
      base    <= c00;
      slope_x <= 17'(c10) - 17'(c00);
      slope_y <= 17'(c01) - 17'(c00);
      twist   <= 18'(c11) - 18'(c10) - 18'(c01) + 18'(c00);
    end
  end

  // Interpolation in x, exact modulo 2^25 because a0 and e fit 25 bits
  logic signed [9:0]  weight_x_signed;
  logic signed [24:0] row_next;
  logic signed [24:0] rise_next;
  logic signed [24:0] row;
  logic signed [24:0] rise;

  assign weight_x_signed = $signed({1'b0, weight_x});
  assign row_next        = 25'(slope_x) * 25'(weight_x_signed) + (25'(base) <<< 8);
  assign rise_next       = 25'(twist) * 25'(weight_x_signed) + (25'(slope_y) <<< 8);

  always_ff @(posedge clk) begin
    if (step >= STEP_INTERP && step < STEP_BLEND + 5'd7) begin
      row  <= row_next;
      rise <= rise_next;
    end
  end

  // Interpolation in y with the rounding constant
  logic signed [9:0]  weight_y_signed;
  logic signed [16:0] rounded_next;
  logic signed [16:0] rounded;

  assign weight_y_signed = $signed({1'b0, weight_y});
  assign rounded_next    = 17'((33'(rise) * 33'(weight_y_signed) + (33'(row) <<< 8) + 33'sd32768)
                               >>> 16);

  always_ff @(posedge clk) begin
    if (step >= STEP_BLEND && step < STEP_ROUND + 5'd7) begin
      rounded <= rounded_next;
    end
  end

  // Round and saturate into the head's correction
  logic [15:0] saturated;

  always_comb begin
    saturated = rounded[15:0];
    if (rounded > 17'sd32767) begin
      saturated = 16'h7FFF;
    end else if (rounded < -17'sd32768) begin
      saturated = 16'h8000;
    end
  end

  always_ff @(posedge clk) begin
    for (int head = 0; head < 8; head++) begin
      if (step >= STEP_ROUND && head_round == head[2:0]) begin
        correction[16*head +: 16] <= saturated;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Busy
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (step_next != 5'd0) | access_issue | access_wait;
    end
  end

endmodule
