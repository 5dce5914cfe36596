// ---------------------------------------------------------------------------
// berm_fusion.sv    Sensor fusion lanes, sequencer and servo queue
// ---------------------------------------------------------------------------

module berm_fusion #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Frame buffer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   bank_written,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]   bank_count,
  input  logic [1:0]   bank_window,
  input  logic [1:0]   bank_first,
  input  logic [1:0]   bank_stale,
  input  logic         bank_abort,
  input  logic         bank_abort_index,
  output logic         bank_done,
  output logic         stale_abort,
  output logic         read_bank,
  output logic [3:0]   read_tag,
  input  logic [31:0]  read_word,

  // Grid correction
  input  logic         correction_ready,
  output logic         correction_request,
  output logic         correction_taken,
  output logic [31:0]  position_x,
  output logic [31:0]  position_y,

  // Error former
  output logic         coord_done,
  output logic         coord_window,
  output logic         coord_first,
  output logic [191:0] coord_pair,
  input  logic         error_valid,
  input  logic [17:0]  error_x,
  input  logic [17:0]  error_y,
  input  logic [17:0]  error_rz,

  // Servo stream
  output logic         srv_valid,
  output logic [3:0]   srv_tag,
  output logic [31:0]  srv_data,

  // Coefficient access from the register file
  input  logic         mem_request,
  input  logic [5:0]   mem_addr,
  input  logic         mem_write,
  input  logic [63:0]  mem_wdata,
  output logic         mem_ack,
  output logic [63:0]  mem_rdata,

  output logic         event_frame,
  output logic         busy
);

  localparam int PASSES    = 12 / LANES;
  localparam int PASS_BITS = 2;

  localparam logic [PASS_BITS-1:0] PASS_LAST = PASS_BITS'(PASSES - 1);

  // -------------------------------------------------------------------------
  // Issue sequencer
  // -------------------------------------------------------------------------

  logic                 seq_bank;
  logic [3:0]           seq_tag;
  logic [PASS_BITS-1:0] seq_pass;
  logic [5:0]           seq_addr;
  logic                 seq_held;
  logic                 frame_active;
  logic                 frame_window;
  logic                 frame_first;
  logic                 mem_access;
  logic                 mem_grant;

  logic [4:0]           count_current;
  logic                 abort_current;
  logic                 window_current;
  logic                 stale_current;
  logic                 word_present;
  logic                 correction_wait;
  logic                 fire;
  logic                 held_fire;
  logic                 word0_issue;
  logic                 word15_issue;
  logic                 last_issue;
  logic                 restart;
  logic                 preread;

  assign count_current  = seq_bank ? bank_count[9:5] : bank_count[4:0];
  assign window_current = seq_bank ? bank_window[1] : bank_window[0];
  assign stale_current  = seq_bank ? bank_stale[1] : bank_stale[0];
  assign abort_current  = bank_abort & (bank_abort_index == seq_bank);

  // Candidate issue, which is M0 in the cycle it fires
  assign word_present = count_current > {1'b0, seq_tag};

  // Only pass 0 reads the corrected word. correction_ready falls after
  // correction_taken, so the later passes of word 15 must not wait for it.
  assign correction_wait = frame_window & seq_tag[3] & (seq_pass == '0) & ~correction_ready;

  assign fire         = word_present & ~correction_wait & ~mem_access & ~abort_current;
  assign held_fire    = seq_held & fire;
  assign word0_issue  = fire & ~frame_active;
  assign word15_issue = fire & (seq_tag == 4'd15) & (seq_pass == '0);
  assign last_issue   = fire & (seq_tag == 4'd15) & (seq_pass == PASS_LAST);
  assign restart      = abort_current & frame_active;

  // Coefficient word 0 is read ahead while the sequencer waits for word 0,
  // and the candidate moves on to pass 1. Word 0 then goes straight into M1
  // when it arrives, which takes one cycle off the frame latency.
  assign preread = ~frame_active & ~seq_held & ~fire & ~mem_access & ~mem_grant;

  logic                 seq_bank_next;
  logic [3:0]           seq_tag_next;
  logic [PASS_BITS-1:0] seq_pass_next;
  logic [5:0]           seq_addr_next;
  logic                 seq_held_next;
  logic                 frame_active_next;

  always_comb begin
    seq_bank_next     = seq_bank;
    seq_tag_next      = seq_tag;
    seq_pass_next     = seq_pass;
    seq_addr_next     = seq_addr;
    seq_held_next     = seq_held;
    frame_active_next = frame_active;

    if (restart) begin
      seq_tag_next      = 4'd0;
      seq_pass_next     = '0;
      seq_addr_next     = 6'd0;
      seq_held_next     = 1'b0;
      frame_active_next = 1'b0;
    end else if (mem_access) begin
      seq_pass_next = '0;
      seq_addr_next = 6'd0;
      seq_held_next = 1'b0;
    end else if (fire) begin
      seq_held_next = 1'b0;
      if (word0_issue)
        frame_active_next = 1'b1;
      if (last_issue) begin
        seq_bank_next     = ~seq_bank;
        seq_tag_next      = 4'd0;
        seq_pass_next     = '0;
        seq_addr_next     = 6'd0;
        frame_active_next = 1'b0;
      end else if (seq_pass == PASS_LAST) begin
        seq_tag_next  = seq_tag + 4'd1;
        seq_pass_next = '0;
        seq_addr_next = seq_addr + 6'd1;
      end else begin
        seq_pass_next = seq_pass + 1'b1;
        seq_addr_next = seq_addr + 6'd1;
      end
    end else if (preread) begin
      seq_held_next = 1'b1;
      seq_pass_next = PASS_BITS'(1);
      seq_addr_next = 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_bank     <= 1'b0;
      seq_tag      <= 4'd0;
      seq_pass     <= '0;
      seq_addr     <= 6'd0;
      seq_held     <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      seq_bank     <= seq_bank_next;
      seq_tag      <= seq_tag_next;
      seq_pass     <= seq_pass_next;
      seq_addr     <= seq_addr_next;
      seq_held     <= seq_held_next;
      frame_active <= frame_active_next;
    end
  end

  // Frame flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_window <= 1'b0;
      frame_first  <= 1'b0;
    end else if (word0_issue) begin
      frame_window <= window_current;
      frame_first  <= bank_first[seq_bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coord_window <= 1'b0;
      coord_first  <= 1'b0;
    end else if (last_issue) begin
      coord_window <= frame_window;
      coord_first  <= frame_first;
    end
  end

  // Frame buffer select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_tag  <= 4'd0;
    end else if (fire | preread) begin
      read_bank <= seq_bank;
      read_tag  <= seq_tag;
    end
  end

  // -------------------------------------------------------------------------
  // Coefficient RAM
  // -------------------------------------------------------------------------

  logic        coef_enable;
  logic [5:0]  coef_addr;
  logic [63:0] coef_rdata;

  assign coef_enable = fire | preread | mem_access;
  assign coef_addr   = mem_access ? mem_addr : seq_addr;

  berm_sram_64x64 u_coef (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (coef_enable),
    .write   (mem_access & mem_write),
    .addr    (coef_addr),
    .wdata   (mem_wdata),
    .rdata   (coef_rdata)
  );

  // -------------------------------------------------------------------------
  // Stage control pipeline
  // -------------------------------------------------------------------------

  logic                 m1_valid;
  logic [PASS_BITS-1:0] m1_pass;
  logic                 m1_first;
  logic                 m1_last;
  logic                 m2_valid;
  logic [PASS_BITS-1:0] m2_pass;
  logic                 m2_first;
  logic                 m2_last;
  logic                 m3_valid;
  logic [PASS_BITS-1:0] m3_pass;
  logic                 m3_first;
  logic                 m3_last;
  logic                 r_valid;
  logic [PASS_BITS-1:0] r_pass;
  logic                 coef_load;
  logic                 word_load;

  // A held fire puts word 0 pass 0 into M1 next to the pass 1 read
  assign coef_load = m1_valid | held_fire;
  assign word_load = (m1_valid & (m1_pass == '0)) | held_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
      r_valid  <= 1'b0;
    end else begin
      m1_valid <= fire;
      m2_valid <= coef_load;
      m3_valid <= m2_valid;
      r_valid  <= m3_valid & m3_last;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      m1_pass  <= seq_pass;
      m1_first <= seq_tag == 4'd0;
      m1_last  <= seq_tag == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_load) begin
      m2_pass  <= held_fire ? '0 : m1_pass;
      m2_first <= held_fire | m1_first;
      m2_last  <= ~held_fire & m1_last;
    end
  end

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      m3_pass  <= m2_pass;
      m3_first <= m2_first;
      m3_last  <= m2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (m3_valid & m3_last)
      r_pass <= m3_pass;
  end

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------

  logic [31:0] lane_rounded [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    berm_fusion_lane #(
      .PASSES    (PASSES),
      .PASS_BITS (PASS_BITS)
    ) u_lane (
      .clk       (clk),
      .coef_load (coef_load),
      .coef_in   (coef_rdata[16*lane +: 16]),
      .word_load (word_load),
      .word_in   (read_word),
      .m2_valid  (m2_valid),
      .m2_first  (m2_first),
      .m3_valid  (m3_valid),
      .m3_first  (m3_first),
      .m3_pass   (m3_pass),
      .r_pass    (r_pass),
      .rounded   (lane_rounded[lane])
    );
  end

  // -------------------------------------------------------------------------
  // Coordinate queue
  // -------------------------------------------------------------------------

  logic [31:0] coord_queue [12];
  logic        position_load;
  logic        coords_final;

  assign position_load = r_valid & (r_pass == '0);
  assign coords_final  = r_valid & (r_pass == PASS_LAST);

  // Coordinates 0 and 1 double as the held position, so they are reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_x <= 32'd0;
      position_y <= 32'd0;
    end else if (position_load) begin
      position_x <= lane_rounded[0];
      position_y <= lane_rounded[1];
    end
  end

  assign coord_queue[0] = position_x;
  assign coord_queue[1] = position_y;

  for (genvar coord = 2; coord < 12; coord++) begin : g_queue
    localparam logic [PASS_BITS-1:0] PASS = PASS_BITS'(coord / LANES);
    localparam int                   LANE = coord % LANES;

    always_ff @(posedge clk) begin
      if (r_valid & (r_pass == PASS))
        coord_queue[coord] <= lane_rounded[LANE];
    end
  end

  assign coord_pair = {coord_queue[11], coord_queue[7], coord_queue[6],
                       coord_queue[5], coord_queue[1], coord_queue[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coord_done <= 1'b0;
    else
      coord_done <= coords_final;
  end

  assign event_frame = coord_done;

  // -------------------------------------------------------------------------
  // Error capture
  // -------------------------------------------------------------------------

  logic [17:0] error_hold [3];
  logic        error_held;
  logic        stream_end;

  always_ff @(posedge clk) begin
    if (error_valid) begin
      error_hold[0] <= error_x;
      error_hold[1] <= error_y;
      error_hold[2] <= error_rz;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      error_held <= 1'b0;
    else if (error_valid)
      error_held <= 1'b1;
    else if (stream_end)
      error_held <= 1'b0;
  end

  // -------------------------------------------------------------------------
  // Servo stream
  // -------------------------------------------------------------------------

  logic        stream_active;
  logic [3:0]  stream_tag;
  logic        stream_send;
  logic [31:0] stream_word;

  // Tag 0 is taken from lane 0 in R, in parallel with its queue entry
  assign stream_send = position_load |
                       (stream_active & ((stream_tag < 4'd12) | error_held));
  assign stream_end  = stream_active & stream_send & (stream_tag == 4'd14);

  // Tag 0 is never read here, and tag 15 never occurs
  logic [31:0] stream_source [16];

  for (genvar tag = 0; tag < 12; tag++) begin : g_source
    assign stream_source[tag] = coord_queue[tag];
  end

  assign stream_source[12] = 32'(signed'(error_hold[0]));
  assign stream_source[13] = 32'(signed'(error_hold[1]));
  assign stream_source[14] = 32'(signed'(error_hold[2]));
  assign stream_source[15] = 32'd0;
  assign stream_word       = position_load ? lane_rounded[0] : stream_source[stream_tag];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_tag    <= 4'd0;
    end else if (position_load) begin
      stream_active <= 1'b1;
      stream_tag    <= 4'd1;
    end else if (stream_send) begin
      stream_active <= ~stream_end;
      stream_tag    <= stream_tag + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      srv_valid <= 1'b0;
    else
      srv_valid <= stream_send;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srv_tag  <= 4'd0;
      srv_data <= 32'd0;
    end else if (stream_send) begin
      srv_tag  <= position_load ? 4'd0 : stream_tag;
      srv_data <= stream_word;
    end
  end

  // -------------------------------------------------------------------------
  // Grid correction handshake
  // -------------------------------------------------------------------------

  logic position_wait;
  logic request_owed;
  logic request_outstanding;
  logic request_due;
  logic request_fire;
  logic taken_fire;

  // A request outstanding from an aborted frame still holds the right
  // position for the restarted frame, so it is reused and not repeated
  assign request_due  = request_owed | (word0_issue & window_current & ~request_outstanding);
  assign request_fire = request_due & (~position_wait | position_load);
  assign taken_fire   = word15_issue & request_outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_wait       <= 1'b0;
      request_owed        <= 1'b0;
      request_outstanding <= 1'b0;
      correction_request  <= 1'b0;
      correction_taken    <= 1'b0;
    end else begin
      position_wait       <= (position_wait | word15_issue) & ~position_load;
      request_owed        <= request_due & ~request_fire & ~restart;
      request_outstanding <= (request_outstanding | request_fire) & ~taken_fire;
      correction_request  <= request_fire;
      correction_taken    <= taken_fire;
    end
  end

  // -------------------------------------------------------------------------
  // Coefficient access and stale abort
  // -------------------------------------------------------------------------

  logic mem_served;
  logic mem_pending;
  logic mem_capture;
  logic stale_sent;
  logic stale_fire;

  // The access needs M1 and M2 empty now, so that M1 to M3 are empty in
  // the access cycle
  assign mem_pending = mem_request & ~mem_served;
  assign mem_grant   = mem_pending & ~frame_active & ~fire & ~m1_valid & ~m2_valid & ~mem_access;
  assign stale_fire  = mem_pending & frame_active & stale_current & ~stale_sent & ~abort_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_access  <= 1'b0;
      mem_served  <= 1'b0;
      mem_capture <= 1'b0;
      mem_ack     <= 1'b0;
      stale_sent  <= 1'b0;
      stale_abort <= 1'b0;
    end else begin
      mem_access  <= mem_grant;
      mem_served  <= mem_request & (mem_served | mem_grant);
      mem_capture <= mem_access;
      mem_ack     <= mem_capture;
      stale_sent  <= (stale_sent | stale_fire) & frame_active & ~abort_current;
      stale_abort <= stale_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_capture & ~mem_write)
      mem_rdata <= coef_rdata;
  end

  // -------------------------------------------------------------------------
  // Done pulse and busy
  // -------------------------------------------------------------------------

  logic busy_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bank_done <= 1'b0;
    else
      bank_done <= last_issue;
  end

  // Reset leaves busy set, so the clock runs for the first coefficient read ahead
  assign busy_next = word_present | (~frame_active_next & ~seq_held_next) |
                     fire | coef_load | m2_valid | (m3_valid & m3_last) | r_valid |
                     stream_send | (stream_active & ~stream_end) |
                     request_due | last_issue | coords_final | request_fire | taken_fire |
                     mem_pending | mem_served | mem_grant | mem_access | mem_capture |
                     stale_fire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b1;
    else
      busy <= busy_next;
  end

endmodule
