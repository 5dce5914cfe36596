// ---------------------------------------------------------------------------
// berm_clock.sv    Clock gates, idle wake control and resets
// ---------------------------------------------------------------------------

module berm_clock (
  input  logic        clk_comp,
  input  logic        clk_fab,
  input  logic        rst_comp_n,
  input  logic        rst_fab_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        seq_scan_start,
  input  logic        seq_scan_end,
  output logic        strobe_start,
  output logic        strobe_end,
  input  logic        strobe_take,

  input  logic [15:0] idle_holdoff,
  input  logic [9:0]  wake_terms,

  input  logic        enable_ingress,
  input  logic        enable_fusion,
  input  logic        enable_error,
  input  logic        enable_regs,
  input  logic        enable_grid,
  input  logic        enable_metrics,
  input  logic        enable_ilc,
  input  logic        ahb_hsel,
  input  logic        fab_active,

  output logic        clk_ingress,
  output logic        clk_fusion,
  output logic        clk_error,
  output logic        clk_regs,
  output logic        clk_grid,
  output logic        clk_metrics,
  output logic        clk_ilc,
  output logic        clk_fab_slave,
  output logic        rst_n,
  output logic        rst_fab_sync_n,
  output logic        root_enable
);

  localparam logic [15:0] HOLDOFF_MIN   = 16'd16;
  localparam logic [15:0] HOLDOFF_RESET = 16'd256;

  // -------------------------------------------------------------------------
  // Reset synchronizers
  // -------------------------------------------------------------------------

  logic comp_reset_sync_n;
  logic fab_reset_sync_n;

  berm_sync u_comp_reset_sync (
    .clk   (clk_comp),
    .rst_n (rst_comp_n),
    .d     (1'b1),
    .q     (comp_reset_sync_n)
  );

  berm_sync u_fab_reset_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (1'b1),
    .q     (fab_reset_sync_n)
  );

  // Scan capture needs the resets straight from the pins
  assign rst_n          = test_mode ? rst_comp_n : comp_reset_sync_n;
  assign rst_fab_sync_n = test_mode ? rst_fab_n  : fab_reset_sync_n;

  // -------------------------------------------------------------------------
  // Strobe flags
  // -------------------------------------------------------------------------

  logic start_level;
  logic end_level;
  logic start_rise;
  logic end_rise;

  assign start_rise = seq_scan_start & ~start_level;
  assign end_rise   = seq_scan_end & ~end_level;

  always_ff @(posedge clk_comp or negedge rst_n) begin
    if (!rst_n) begin
      start_level <= 1'b0;
    end else if (start_level != seq_scan_start) begin
      start_level <= seq_scan_start;
    end
  end

  always_ff @(posedge clk_comp or negedge rst_n) begin
    if (!rst_n) begin
      end_level <= 1'b0;
    end else if (end_level != seq_scan_end) begin
      end_level <= seq_scan_end;
    end
  end

  // A rising edge in the cycle of a take sets the flag again
  always_ff @(posedge clk_comp or negedge rst_n) begin
    if (!rst_n) begin
      strobe_start <= 1'b0;
    end else if (start_rise | strobe_take) begin
      strobe_start <= start_rise;
    end
  end

  always_ff @(posedge clk_comp or negedge rst_n) begin
    if (!rst_n) begin
      strobe_end <= 1'b0;
    end else if (end_rise | strobe_take) begin
      strobe_end <= end_rise;
    end
  end

  // -------------------------------------------------------------------------
  // Hold-off counter and wake register
  // -------------------------------------------------------------------------

  logic [15:0] holdoff_count;
  logic [15:0] holdoff_load;
  logic        any_term;
  logic        count_running;

  assign any_term      = (|wake_terms) | strobe_start | strobe_end;
  assign count_running = holdoff_count != 16'd0;
  assign holdoff_load  = (idle_holdoff < HOLDOFF_MIN) ? HOLDOFF_MIN : idle_holdoff;

  always_ff @(posedge clk_comp or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= HOLDOFF_RESET;
    end else if (any_term) begin
      holdoff_count <= holdoff_load;
    end else if (count_running) begin
      holdoff_count <= holdoff_count - 16'd1;
    end
  end

  always_ff @(posedge clk_comp or negedge rst_n) begin
    if (!rst_n) begin
      root_enable <= 1'b1;
    end else begin
      root_enable <= any_term | count_running;
    end
  end

  // -------------------------------------------------------------------------
  // Root gate
  // -------------------------------------------------------------------------

  logic clk_root;

  berm_clock_gate u_root_gate (
    .clk         (clk_comp),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  // -------------------------------------------------------------------------
  // Branch gates
  // -------------------------------------------------------------------------

  logic reset_open;

  // Every gate below the root stays open while reset is asserted, so that
  // simulators which apply an asynchronous reset only on its edge still
  // clock every register into its reset state.
  assign reset_open = ~rst_n;

  berm_clock_gate u_ingress_gate (
    .clk         (clk_root),
    .enable      (enable_ingress | reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_ingress)
  );

  berm_clock_gate u_fusion_gate (
    .clk         (clk_root),
    .enable      (enable_fusion | reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_fusion)
  );

  berm_clock_gate u_error_gate (
    .clk         (clk_root),
    .enable      (enable_error | reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_error)
  );

  berm_clock_gate u_regs_gate (
    .clk         (clk_root),
    .enable      (enable_regs | reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_regs)
  );

  // -------------------------------------------------------------------------
  // Unit gates
  // -------------------------------------------------------------------------

  berm_clock_gate u_grid_gate (
    .clk         (clk_root),
    .enable      (enable_grid | reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_grid)
  );

  berm_clock_gate u_metrics_gate (
    .clk         (clk_root),
    .enable      (enable_metrics | reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_metrics)
  );

  berm_clock_gate u_ilc_gate (
    .clk         (clk_root),
    .enable      (enable_ilc | reset_open),
    .test_enable (scan_en),
    .gated_clk   (clk_ilc)
  );

  // -------------------------------------------------------------------------
  // Fabric gate
  // -------------------------------------------------------------------------

  logic fab_enable;

  assign fab_enable = ahb_hsel | fab_active | ~rst_fab_sync_n;

  berm_clock_gate u_fab_gate (
    .clk         (clk_fab),
    .enable      (fab_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_fab_slave)
  );

endmodule
