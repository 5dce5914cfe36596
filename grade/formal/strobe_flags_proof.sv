// ---------------------------------------------------------------------------
// strobe_flags_proof.sv    Proof harness of the strobe flags of berm_clock
// ---------------------------------------------------------------------------
//
// The clock side of the scan strobes (specification, section 5) is proved
// against a reference queue of port edges. The ingress takes whatever flags
// it is shown on every edge of its clock, which ticks when root_enable and
// its gate enable are both high. Its enable is modelled as the ingress's
// own wake register, which is set by a shown flag, or'ed with a free input
// that stands for its other terms. Every other input of berm_clock is free,
// so the proof holds for any traffic, hold-off and wake term.
//
// Proved after reset, for any input sequence:
//   - a flag is shown exactly while a port edge waits, and what is shown is
//     the oldest waiting edge (a start and an end of one cycle together),
//     so each edge is taken once and in port order;
//   - at most two edges wait;
//   - an edge seen on one edge of clk_comp is taken on the next edge or on
//     the one after it, the latter when the clock was gated.
// The assertions on the design's own registers tie them to the queue, so
// that k-induction closes; they are proved with the rest.
//
// The proof covers berm_clock alone. That the ingress uses the flags that it
// is shown on each edge of its clock is taken from its RTL, not proved.

module strobe_flags_proof (
  input  logic        clk,
  input  logic        seq_scan_start,
  input  logic        seq_scan_end,
  input  logic [15:0] idle_holdoff,
  input  logic [9:0]  wake_terms,
  input  logic        ingress_other,
  input  logic        fill_pending
);

  // -------------------------------------------------------------------------
  // Reset: the pin is low for the first edges and high after them
  // -------------------------------------------------------------------------

  logic [1:0] power_on = 2'd0;

  always @(posedge clk) begin
    if (power_on != 2'd3) begin
      power_on <= power_on + 2'd1;
    end
  end

  logic rst_comp_n;
  assign rst_comp_n = power_on == 2'd3;

  // -------------------------------------------------------------------------
  // Design and the ingress's wake register
  // -------------------------------------------------------------------------

  logic strobe_start;
  logic strobe_end;
  logic root_enable;
  logic rst_n;
  logic wake;
  logic enable_ingress;

  assign enable_ingress = wake | ingress_other;

  berm_clock dut (
    .clk_comp       (clk),
    .clk_fab        (clk),
    .rst_comp_n     (rst_comp_n),
    .rst_fab_n      (rst_comp_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .seq_scan_start (seq_scan_start),
    .seq_scan_end   (seq_scan_end),
    .strobe_start   (strobe_start),
    .strobe_end     (strobe_end),
    .idle_holdoff   (idle_holdoff),
    .wake_terms     (wake_terms),
    .enable_ingress (enable_ingress),
    .enable_fusion  (1'b0),
    .enable_error   (1'b0),
    .enable_regs    (1'b0),
    .enable_grid    (1'b0),
    .enable_metrics (1'b0),
    .enable_ilc     (1'b0),
    .ahb_hsel       (1'b0),
    .fab_active     (1'b0),
    .clk_ingress    (),
    .clk_fusion     (),
    .clk_error      (),
    .clk_regs       (),
    .clk_grid       (),
    .clk_metrics    (),
    .clk_ilc        (),
    .clk_fab_slave  (),
    .rst_n          (rst_n),
    .rst_fab_sync_n (),
    .root_enable    (root_enable)
  );

  // As in berm_ingress: wake <= (fill_next != 0) | strobe_waiting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= 1'b0;
    end else begin
      wake <= fill_pending | strobe_start | strobe_end;
    end
  end

  // -------------------------------------------------------------------------
  // Reference queue of port edges
  // -------------------------------------------------------------------------

  logic       start_seen;
  logic       end_seen;
  logic       start_edge;
  logic       end_edge;
  logic [1:0] queue [4];
  logic [2:0] count;
  logic [2:0] age [4];
  logic       shown;
  logic       take;
  logic       push;

  function automatic logic [2:0] age_next(input logic [2:0] value);
    age_next = (value == 3'd7) ? value : value + 3'd1;
  endfunction

  assign start_edge = seq_scan_start & ~start_seen;
  assign end_edge   = seq_scan_end & ~end_seen;
  assign shown      = strobe_start | strobe_end;
  assign take       = root_enable & enable_ingress & shown;
  assign push       = start_edge | end_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      end_seen   <= 1'b0;
      count      <= 3'd0;
      for (int slot = 0; slot < 4; slot++) begin
        queue[slot] <= 2'b00;
        age[slot]   <= 3'd0;
      end
    end else begin
      start_seen <= seq_scan_start;
      end_seen   <= seq_scan_end;
      // Each waiting edge ages by one, the oldest leaves on a take, and a
      // new edge joins behind the others with age 0
      for (int slot = 0; slot < 4; slot++) begin
        if (take) begin
          queue[slot] <= (slot < 3) ? queue[slot + 1] : 2'b00;
          age[slot]   <= (slot < 3) ? age_next(age[slot + 1]) : 3'd0;
        end else begin
          age[slot]   <= age_next(age[slot]);
        end
      end
      if (push && count - {2'd0, take} < 3'd4) begin
        queue[count - {2'd0, take}] <= {start_edge, end_edge};
        age[count - {2'd0, take}]   <= 3'd0;
      end
      count <= count - {2'd0, take} + {2'd0, push};
    end
  end

  // -------------------------------------------------------------------------
  // Properties
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      a_shown_waiting: assert (shown == (count != 3'd0));
      a_shown_oldest:  assert (!shown || {strobe_start, strobe_end} == queue[0]);
      a_two_waiting:   assert (count <= 3'd2);
      a_taken_soon:    assert (count == 3'd0 || age[0] <= 3'd1);
      // Internal state that the queue fixes
      a_levels:        assert (dut.start_level == start_seen && dut.end_level == end_seen);
      a_one_first:     assert (!(dut.start_first && dut.end_first));
      a_flags:         assert ({dut.start_flag, dut.end_flag} == (queue[0] | queue[1]));
      a_slot_0:        assert ((count > 3'd0) == (queue[0] != 2'b00));
      a_slot_1:        assert ((count > 3'd1) == (queue[1] != 2'b00));
      a_slot_2:        assert ((count > 3'd2) == (queue[2] != 2'b00));
      a_slot_3:        assert ((count > 3'd3) == (queue[3] != 2'b00));
    end
  end

endmodule
