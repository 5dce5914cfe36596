// ---------------------------------------------------------------------------
// berm_ingress.sv    Sensor skid FIFO, tag check and frame buffer
// ---------------------------------------------------------------------------

module berm_ingress (
  input  logic         clk_aon,
  input  logic         clk,
  input  logic         rst_n,

  // Sensor stream
  input  logic         sns_valid,
  output logic         sns_ready,
  input  logic [3:0]   sns_tag,
  input  logic [31:0]  sns_data,

  // Strobe flags
  input  logic         strobe_start,
  input  logic         strobe_end,
  output logic         strobe_take,

  // Frame buffer to fusion
  output logic [1:0]   bank_written,
  output logic [9:0]   bank_count,
  output logic [1:0]   bank_window,
  output logic [1:0]   bank_first,
  output logic [1:0]   bank_stale,
  output logic         bank_abort,
  output logic         bank_abort_index,
  input  logic         bank_done,
  input  logic         stale_abort,
  input  logic         read_bank,
  input  logic [3:0]   read_tag,
  output logic [31:0]  read_word,
  input  logic [127:0] correction,

  // Scan window
  output logic         scan_active,
  output logic         scan_close,
  input  logic         pipe_idle,

  // Events
  output logic         event_abort,
  output logic         event_drop,
  output logic         event_span,
  output logic         event_end_ignored,

  output logic         wake,
  output logic         busy
);

  localparam logic [5:0] SPAN_LIMIT = 6'd32;

  // -------------------------------------------------------------------------
  // Skid FIFO on the always-on clock
  // -------------------------------------------------------------------------

  // The read pointer belongs to the gated side and the write pointer to the
  // always-on side. Fill and empty are taken from the two pointers, never from
  // a pop pulse, so a stopped gated clock can neither lose nor repeat a word.
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [35:0] skid_word [4];
  logic        push;
  logic [2:0]  write_pointer_next;
  logic [2:0]  fill_next;
  logic        strobe_waiting;

  assign push               = sns_valid & sns_ready;
  assign write_pointer_next = write_pointer + {2'd0, push};
  assign strobe_waiting     = (strobe_start | strobe_end) & ~strobe_take;

  // A pop in this cycle is not seen here, so fill is over-estimated by one
  // for a cycle, which only holds ready low or wake high a cycle longer.
  assign fill_next          = write_pointer_next - read_pointer;

  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
    end
  end

  // Strobe flags wake the gated side too, since its gate enable has no
  // strobe term of its own
  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      sns_ready <= 1'b0;
      wake      <= 1'b0;
    end else begin
      sns_ready <= ~fill_next[2];
      wake      <= (fill_next != 3'd0) | strobe_waiting;
    end
  end

  // Skid storage
  always_ff @(posedge clk_aon) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (push && write_pointer[1:0] == entry[1:0]) begin
        skid_word[entry] <= {sns_tag, sns_data};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Frame state
  // -------------------------------------------------------------------------

  logic [3:0]  expected;
  logic        write_bank;
  logic        release_bank;
  logic [4:0]  count [2];
  logic [5:0]  span_cycles;
  logic        first_owed;
  logic        pending_start;
  logic        pending_end;
  logic        close_pending;

  // Skid head
  logic        word_available;
  logic [3:0]  head_tag;
  logic [31:0] head_data;

  assign word_available = write_pointer != read_pointer;
  assign head_tag       = skid_word[read_pointer[1:0]][35:32];
  assign head_data      = skid_word[read_pointer[1:0]][31:0];

  // -------------------------------------------------------------------------
  // Tag check
  // -------------------------------------------------------------------------

  logic between_frames;
  logic tag_expected;
  logic tag_zero;
  logic bank_free;
  logic stale_hit;
  logic pop;
  logic frame_start;
  logic frame_next_word;
  logic frame_complete;
  logic frame_abort;
  logic word_drop;
  logic word_write;
  logic span_over;

  assign between_frames = expected == 4'd0;
  assign tag_expected   = head_tag == expected;
  assign tag_zero       = head_tag == 4'd0;
  assign bank_free      = count[write_bank] == 5'd0;
  assign stale_hit      = stale_abort & bank_stale[write_bank];
  assign span_over      = span_cycles > SPAN_LIMIT;

  // A stale abort takes the cycle, and the skid head waits one cycle for it
  always_comb begin
    pop             = 1'b0;
    frame_start     = 1'b0;
    frame_next_word = 1'b0;
    frame_abort     = stale_hit;
    word_drop       = 1'b0;
    if (word_available && !stale_hit) begin
      if (between_frames) begin
        if (!tag_zero) begin
          pop       = 1'b1;
          word_drop = 1'b1;
        end else if (bank_free) begin
          pop         = 1'b1;
          frame_start = 1'b1;
        end
      end else if (tag_expected) begin
        pop             = 1'b1;
        frame_next_word = 1'b1;
      end else begin
        pop         = 1'b1;
        frame_abort = 1'b1;
        frame_start = tag_zero;
        word_drop   = ~tag_zero;
      end
    end
  end

  assign word_write     = frame_start | frame_next_word;
  assign frame_complete = frame_next_word & (expected == 4'd15);

  // -------------------------------------------------------------------------
  // Strobes and scan window
  // -------------------------------------------------------------------------

  logic start_seen;
  logic end_seen;
  logic strobes_apply;
  logic scan_active_next;
  logic first_owed_next;
  logic close_set;
  logic end_ignored;
  logic close_pulse;

  assign start_seen = pending_start | (strobe_start & ~strobe_take);
  assign end_seen   = pending_end | (strobe_end & ~strobe_take);

  // A word 0 that restarts an aborted frame also takes the pending strobes,
  // because that frame is the next one that will reach the output.
  assign strobes_apply = between_frames | frame_start;

  always_comb begin
    scan_active_next = scan_active;
    first_owed_next  = first_owed;
    close_set        = 1'b0;
    end_ignored      = 1'b0;
    if (frame_complete && bank_first[write_bank]) begin
      first_owed_next = 1'b0;
    end
    if (strobes_apply) begin
      if (start_seen) begin
        close_set        = scan_active;
        scan_active_next = 1'b1;
        first_owed_next  = 1'b1;
      end else if (end_seen) begin
        if (scan_active) begin
          close_set        = 1'b1;
          scan_active_next = 1'b0;
          first_owed_next  = 1'b0;
        end else begin
          end_ignored = 1'b1;
        end
      end
    end
  end

  logic close_pending_next;

  assign close_pulse        = close_pending & pipe_idle & ~frame_start;
  assign close_pending_next = (close_pending | close_set) & ~close_pulse & ~frame_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_start <= 1'b0;
      pending_end   <= 1'b0;
    end else if (strobes_apply) begin
      pending_start <= 1'b0;
      pending_end   <= 1'b0;
    end else if (strobe_waiting) begin
      pending_start <= start_seen;
      pending_end   <= end_seen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active   <= 1'b0;
      first_owed    <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      scan_active   <= scan_active_next;
      first_owed    <= first_owed_next;
      close_pending <= close_pending_next;
    end
  end

  // -------------------------------------------------------------------------
  // Frame control
  // -------------------------------------------------------------------------

  logic [3:0] expected_next;
  logic       write_bank_next;
  logic [5:0] span_next;
  logic       span_running_next;

  always_comb begin
    expected_next = expected;
    if (frame_start) begin
      expected_next = 4'd1;
    end else if (frame_next_word) begin
      expected_next = expected + 4'd1;
    end else if (frame_abort) begin
      expected_next = 4'd0;
    end
  end

  assign write_bank_next   = write_bank ^ frame_complete;
  assign span_next         = frame_start ? 6'd1 : span_cycles + {5'd0, span_cycles <= SPAN_LIMIT};
  assign span_running_next = (expected_next != 4'd0) & (span_next <= SPAN_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 3'd0;
    end else if (pop) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected   <= 4'd0;
      write_bank <= 1'b0;
    end else if (word_write || frame_abort) begin
      expected   <= expected_next;
      write_bank <= write_bank_next;
    end
  end

  // Span timer stops once saturated or between frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_cycles <= 6'd0;
    end else if (frame_start || !between_frames) begin
      span_cycles <= span_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_bank <= 1'b0;
    end else if (bank_done) begin
      release_bank <= ~release_bank;
    end
  end

  // -------------------------------------------------------------------------
  // Bank state
  // -------------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_cut;
    logic       bank_release;
    logic [4:0] count_next;
    logic       stale_next;

    assign bank_write   = word_write & (write_bank == bank[0]);
    assign bank_cut     = frame_abort & (write_bank == bank[0]);
    assign bank_release = bank_done & (release_bank == bank[0]);

    always_comb begin
      count_next = count[bank];
      if (bank_release) begin
        count_next = 5'd0;
      end else if (bank_write && frame_start) begin
        count_next = 5'd1;
      end else if (bank_write) begin
        count_next = count[bank] + 5'd1;
      end else if (bank_cut) begin
        count_next = 5'd0;
      end
    end

    assign stale_next = (write_bank_next == bank[0]) & (expected_next != 4'd0) &
                        (span_next > SPAN_LIMIT);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[bank] <= 5'd0;
      end else if (bank_release || bank_write || bank_cut) begin
        count[bank] <= count_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_window[bank] <= 1'b0;
        bank_first[bank]  <= 1'b0;
      end else if (bank_write && frame_start) begin
        bank_window[bank] <= scan_active_next;
        bank_first[bank]  <= first_owed_next;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_stale[bank]   <= 1'b0;
        bank_written[bank] <= 1'b0;
      end else begin
        bank_stale[bank]   <= stale_next;
        bank_written[bank] <= bank_write;
      end
    end

    assign bank_count[5*bank +: 5] = count[bank];
  end

  // -------------------------------------------------------------------------
  // Frame buffer
  // -------------------------------------------------------------------------

  logic [31:0] buffer [2][16];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int tag = 0; tag < 16; tag++) begin
        if (word_write && write_bank == bank[0] && head_tag == tag[3:0]) begin
          buffer[bank][tag] <= head_data;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read port with grid correction
  // -------------------------------------------------------------------------

  logic [31:0] stored_word;
  logic [15:0] head_correction;
  logic        correct;
  logic [32:0] corrected;

  assign stored_word     = buffer[read_bank][read_tag];
  assign head_correction = correction[16*read_tag[2:0] +: 16];
  assign correct         = read_tag[3] & bank_window[read_bank];
  assign corrected       = {stored_word[31], stored_word} +
                           (correct ? {{17{head_correction[15]}}, head_correction} : 33'd0);

  always_comb begin
    read_word = corrected[31:0];
    if (corrected[32] != corrected[31]) begin
      read_word = {corrected[32], {31{~corrected[32]}}};
    end
  end

  // -------------------------------------------------------------------------
  // Pulses, events and busy
  // -------------------------------------------------------------------------

  logic take_next;
  logic span_event;
  logic pulse_next;
  logic pending_next;

  assign take_next          = strobe_waiting;
  assign span_event         = frame_complete & span_over;
  assign pending_next       = ~strobes_apply & (start_seen | end_seen);
  assign pulse_next         = take_next | word_write | frame_abort | word_drop | span_event |
                              end_ignored | close_pulse;

  // Busy holds the clock through the first 33 cycles of a frame, so that a
  // gap between words does not stop the span count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_take       <= 1'b0;
      bank_abort        <= 1'b0;
      event_abort       <= 1'b0;
      event_drop        <= 1'b0;
      event_span        <= 1'b0;
      event_end_ignored <= 1'b0;
      scan_close        <= 1'b0;
      busy              <= 1'b0;
    end else begin
      strobe_take       <= take_next;
      bank_abort        <= frame_abort;
      event_abort       <= frame_abort;
      event_drop        <= word_drop;
      event_span        <= span_event;
      event_end_ignored <= end_ignored;
      scan_close        <= close_pulse;
      busy              <= pulse_next | pending_next | close_pending_next | span_running_next |
                           (write_pointer != read_pointer + {2'd0, pop});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_abort_index <= 1'b0;
    end else if (frame_abort) begin
      bank_abort_index <= write_bank;
    end
  end

endmodule
