// ---------------------------------------------------------------------------
// berm_ilc.sv    Iterative learning feedforward
// ---------------------------------------------------------------------------

module berm_ilc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bin_frame,
  input  logic        bin_frame_first,
  input  logic [3:0]  bin_frame_index,
  input  logic [9:0]  bin_index,
  input  logic        bin_end,
  input  logic [21:0] bin_sum_x,
  input  logic [21:0] bin_sum_y,
  input  logic [21:0] bin_sum_rz,
  input  logic [2:0]  bin_size_log,
  input  logic        bin_scan_end,
  input  logic [9:0]  bin_scan_bins,

  input  logic        cfg_learn_enable,
  input  logic [15:0] cfg_gain,
  input  logic [8:0]  cfg_lead,
  input  logic        cfg_playback_page,

  output logic        ff_valid,
  output logic [47:0] ff_data,

  input  logic [1:0]  mem_request,
  input  logic [8:0]  mem_addr,
  input  logic        mem_write,
  input  logic [63:0] mem_wdata,
  output logic        mem_ack,
  output logic [63:0] mem_rdata,

  output logic        event_overrun,
  output logic        event_swap,
  output logic        copy_busy,
  output logic        busy
);

  // Read destinations
  localparam logic [2:0] DEST_CURRENT = 3'd0;
  localparam logic [2:0] DEST_NEXT    = 3'd1;
  localparam logic [2:0] DEST_LEARN   = 3'd2;
  localparam logic [2:0] DEST_COPY    = 3'd3;
  localparam logic [2:0] DEST_HOST    = 3'd4;

  // -------------------------------------------------------------------------
  // Arithmetic functions
  // -------------------------------------------------------------------------

  function automatic logic [15:0] saturate(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'h7FFF;
    end else if (value < -23'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [15:0] interpolate(input logic [15:0] current, input logic [15:0] next);
    logic signed [16:0] base;
    logic signed [16:0] step;
    logic signed [21:0] scaled;
    logic signed [21:0] offset;
    logic signed [22:0] value;
    base   = 17'($signed(current));
    step   = 17'($signed(next)) - base;
    scaled = step * $signed({1'b0, frame_step});
    offset = (scaled + $signed(half_bin)) >>> bin_size_log;
    if (frame_hold) begin
      offset = 22'sd0;
    end
    value = 23'(base) + 23'(offset);
    return saturate(value);
  endfunction

  // -------------------------------------------------------------------------
  // Scan settings
  // -------------------------------------------------------------------------

  logic               scan_start;
  logic               end_owed;
  logic               play_page;
  logic               learn_on;
  logic signed [15:0] gain;
  logic [8:0]         lead;

  assign scan_start = bin_frame & bin_frame_first;

  // The register file shows a swap one cycle after event_swap, so a scan
  // that starts before then takes the other page.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_page <= 1'b0;
      learn_on  <= 1'b0;
      gain      <= 16'sd0;
      lead      <= 9'd0;
    end else if (scan_start) begin
      play_page <= cfg_playback_page ^ (event_swap | end_owed);
      learn_on  <= cfg_learn_enable;
      gain      <= cfg_gain;
      lead      <= cfg_lead;
    end
  end

  // -------------------------------------------------------------------------
  // Tail copy state
  // -------------------------------------------------------------------------

  logic       copy_source;
  logic       copy_target;
  logic [9:0] copy_entry;
  logic [9:0] copy_limit;

  // -------------------------------------------------------------------------
  // Playback requests
  // -------------------------------------------------------------------------

  logic [1:0] playback_left;
  logic [8:0] playback_entry;
  logic       playback_want;
  logic       playback_redirect;
  logic       playback_macro;
  logic       playback_grant;
  logic       new_bin;
  logic       ff_owed;
  logic       frame_hold;
  logic [3:0] frame_step;

  assign new_bin       = bin_frame & ~bin_frame_first & (bin_frame_index == 4'd0) &
                         (bin_index <= 10'd511);
  assign playback_want = playback_left != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      playback_left  <= 2'd0;
      playback_entry <= 9'd0;
      ff_owed        <= 1'b0;
      frame_hold     <= 1'b0;
      frame_step     <= 4'd0;
    end else begin
      if (scan_start) begin
        playback_left  <= 2'd2;
        playback_entry <= 9'd0;
      end else if (new_bin && bin_index != 10'd511) begin
        playback_left  <= 2'd1;
        playback_entry <= 9'(bin_index + 10'd1);
      end else if (playback_grant) begin
        playback_left  <= playback_left - 2'd1;
        playback_entry <= playback_entry + 9'd1;
      end

      if (bin_frame) begin
        ff_owed    <= 1'b1;
        frame_hold <= bin_index >= 10'd511;
        frame_step <= bin_frame_index;
      end else if (ff_ready) begin
        ff_owed <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Learning requests
  // -------------------------------------------------------------------------

  logic               learn_start;
  logic               past_end;
  logic               overrun_seen;
  logic               learn_busy;
  logic               learn_read_want;
  logic               learn_write_want;
  logic [8:0]         learn_entry;
  logic               learn_macro;
  logic               learn_redirect;
  logic               learn_read_macro;
  logic               learn_read_grant;
  logic               learn_write_grant;
  logic [21:0]        half_bin;
  logic [2:0]         learn_phase;
  logic [2:0]         fold_phase;
  logic signed [21:0] sum_first;
  logic signed [21:0] sum_second;
  logic signed [21:0] sum_third;
  logic signed [17:0] mean_x;
  logic signed [17:0] mean_y;
  logic signed [17:0] mean_rz;
  logic [4:0]         multiply_count;
  logic               multiply_run;
  logic               multiply_last;
  logic               gain_bit;
  logic signed [19:0] addend_x;
  logic signed [19:0] addend_y;
  logic signed [19:0] addend_rz;
  logic signed [19:0] total_x;
  logic signed [19:0] total_y;
  logic signed [19:0] total_rz;
  logic [23:0]        product_x;
  logic [23:0]        product_y;
  logic [23:0]        product_rz;
  logic [22:0]        adjust_x;
  logic [47:0]        learn_data;

  assign past_end    = bin_index >= 10'd512;
  assign learn_start = bin_end & ~past_end & learn_on & (bin_index >= {1'b0, lead});
  assign half_bin    = (22'd1 << bin_size_log) >> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_seen     <= 1'b0;
      event_overrun    <= 1'b0;
      learn_busy       <= 1'b0;
      learn_read_want  <= 1'b0;
      learn_write_want <= 1'b0;
      learn_entry      <= 9'd0;
      learn_macro      <= 1'b0;
      learn_phase      <= 3'd0;
      fold_phase       <= 3'd0;
      multiply_count   <= 5'd0;
    end else begin
      learn_phase <= {learn_phase[1:0], learn_start};
      if (learn_phase[2]) begin
        multiply_count <= 5'd16;
      end else if (multiply_run) begin
        multiply_count <= multiply_count - 5'd1;
      end
      fold_phase  <= {fold_phase[1:0], deliver_learn};

      event_overrun <= bin_end & past_end & ~overrun_seen;
      if (scan_start) begin
        overrun_seen <= 1'b0;
      end else if (bin_end & past_end) begin
        overrun_seen <= 1'b1;
      end

      if (learn_start) begin
        learn_busy      <= 1'b1;
        learn_entry     <= 9'(bin_index - {1'b0, lead});
        learn_macro     <= ~play_page;
      end else begin
        if (multiply_count == 5'd3) begin
          learn_read_want <= 1'b1;
        end
        if (learn_read_grant) begin
          learn_read_want <= 1'b0;
        end
        if (learn_write_grant) begin
          learn_busy <= 1'b0;
        end
      end

      if (fold_phase[2]) begin
        learn_write_want <= 1'b1;
      end else if (learn_write_grant) begin
        learn_write_want <= 1'b0;
      end
    end
  end

  // One rounder serves the three axes in turn. The sums and the means move
  // along short chains, which keeps a multiplexer out of the rounder's path.
  always_ff @(posedge clk) begin
    if (learn_start) begin
      sum_first  <= bin_sum_x;
      sum_second <= bin_sum_y;
      sum_third  <= bin_sum_rz;
    end else if (learn_phase[0] | learn_phase[1]) begin
      sum_first  <= sum_second;
      sum_second <= sum_third;
    end

    if (|learn_phase) begin
      mean_rz <= 18'((sum_first + $signed(half_bin)) >>> bin_size_log);
    end
    if (learn_phase[1] | learn_phase[2]) begin
      mean_y <= mean_rz;
      mean_x <= mean_y;
    end
  end

  // Gain times mean, one gain bit a cycle over 16 cycles, for the three axes
  // at once. The product register keeps the running sum above bit 16 and the
  // last five bits shifted out, which is the product from bit 11 up. The
  // sign bit of the gain weighs -2^15, so its step subtracts.
  assign multiply_run  = multiply_count != 5'd0;
  assign multiply_last = multiply_count == 5'd1;
  assign gain_bit      = gain[4'(5'd16 - multiply_count)];

  assign addend_x  = ~gain_bit ? 20'sd0 : multiply_last ? -20'(mean_x) : 20'(mean_x);
  assign addend_y  = ~gain_bit ? 20'sd0 : multiply_last ? -20'(mean_y) : 20'(mean_y);
  assign addend_rz = ~gain_bit ? 20'sd0 : multiply_last ? -20'(mean_rz) : 20'(mean_rz);
  assign total_x   = 20'($signed(product_x[23:5])) + addend_x;
  assign total_y   = 20'($signed(product_y[23:5])) + addend_y;
  assign total_rz  = 20'($signed(product_rz[23:5])) + addend_rz;

  always_ff @(posedge clk) begin
    if (learn_phase[2]) begin
      product_x  <= 24'd0;
      product_y  <= 24'd0;
      product_rz <= 24'd0;
    end else if (multiply_run) begin
      product_x  <= {total_x[19:1], total_x[0], product_x[4:1]};
      product_y  <= {total_y[19:1], total_y[0], product_y[4:1]};
      product_rz <= {total_rz[19:1], total_rz[0], product_rz[4:1]};
    end else if (fold_phase[0] | fold_phase[1]) begin
      product_x <= product_y;
      product_y <= product_rz;
    end
  end

  assign adjust_x = product_x[22:0];

  // -------------------------------------------------------------------------
  // Copy requests
  // -------------------------------------------------------------------------

  localparam logic [1:0] COPY_READ  = 2'd0;
  localparam logic [1:0] COPY_WAIT  = 2'd1;
  localparam logic [1:0] COPY_WRITE = 2'd2;

  logic [1:0]  copy_phase;
  logic        copy_read_want;
  logic        copy_write_want;
  logic        copy_read_grant;
  logic        copy_write_grant;
  logic [47:0] copy_data;
  logic        end_source;
  logic [9:0]  end_bins;
  logic        end_ready;
  logic [9:0]  end_learned;
  logic [9:0]  tail_first;
  logic [9:0]  tail_limit;

  assign copy_read_want  = copy_busy & (copy_phase == COPY_READ);
  assign copy_write_want = copy_busy & (copy_phase == COPY_WRITE);

  // The swap waits for the last learning write and for a copy read in flight
  assign end_ready   = end_owed & ~learn_busy & ~learn_start & (copy_phase != COPY_WAIT);
  assign end_learned = (end_bins > 10'd512) ? 10'd512 : end_bins;
  assign tail_first  = (end_learned > {1'b0, lead}) ? end_learned - {1'b0, lead} : 10'd0;

  // A swap during a copy leaves the entries from the copy pointer up in place,
  // because the page that becomes playback already holds them.
  assign tail_limit = copy_busy ? copy_entry : 10'd512;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_owed    <= 1'b0;
      end_source  <= 1'b0;
      end_bins    <= 10'd0;
      event_swap  <= 1'b0;
      copy_busy   <= 1'b0;
      copy_phase  <= COPY_READ;
      copy_source <= 1'b0;
      copy_target <= 1'b0;
      copy_entry  <= 10'd0;
      copy_limit  <= 10'd0;
    end else begin
      event_swap <= end_ready;

      if (bin_scan_end & learn_on) begin
        end_owed   <= 1'b1;
        end_source <= play_page;
        end_bins   <= bin_scan_bins;
      end else if (end_ready) begin
        end_owed <= 1'b0;
      end

      if (end_ready) begin
        copy_busy   <= tail_first < tail_limit;
        copy_phase  <= COPY_READ;
        copy_source <= end_source;
        copy_target <= ~end_source;
        copy_entry  <= tail_first;
        copy_limit  <= tail_limit;
      end else begin
        if (copy_read_grant) begin
          copy_phase <= COPY_WAIT;
        end
        if (deliver_copy) begin
          copy_phase <= COPY_WRITE;
        end
        if (copy_write_grant) begin
          copy_phase <= COPY_READ;
          copy_entry <= copy_entry + 10'd1;
          if (copy_entry + 10'd1 == copy_limit) begin
            copy_busy <= 1'b0;
          end
        end
      end
    end
  end

  // Reads of entries not yet copied go to the old playback page
  assign playback_redirect = copy_busy & (play_page == copy_target) &
                             ({1'b0, playback_entry} >= copy_entry) &
                             ({1'b0, playback_entry} < copy_limit);
  assign learn_redirect    = copy_busy & (play_page == copy_target) &
                             ({1'b0, learn_entry} >= copy_entry) &
                             ({1'b0, learn_entry} < copy_limit);
  assign playback_macro    = playback_redirect ? copy_source : play_page;
  assign learn_read_macro  = learn_redirect ? copy_source : play_page;

  // -------------------------------------------------------------------------
  // Host requests
  // -------------------------------------------------------------------------

  localparam logic [1:0] HOST_IDLE = 2'd0;
  localparam logic [1:0] HOST_WAIT = 2'd1;
  localparam logic [1:0] HOST_DONE = 2'd2;

  logic [1:0] host_phase;
  logic       host_want;
  logic       host_macro;
  logic       host_grant;

  assign host_want  = (host_phase == HOST_IDLE) & (|mem_request);
  assign host_macro = mem_request[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_phase <= HOST_IDLE;
      mem_ack    <= 1'b0;
    end else begin
      mem_ack <= (host_grant & mem_write) | deliver_host;
      case (host_phase)
        HOST_IDLE: begin
          if (host_grant) begin
            host_phase <= mem_write ? HOST_DONE : HOST_WAIT;
          end
        end
        HOST_WAIT: begin
          if (deliver_host) begin
            host_phase <= HOST_DONE;
          end
        end
        default: begin
          host_phase <= HOST_IDLE;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Page arbitration
  // -------------------------------------------------------------------------

  // Priority on each macro: playback, learning read, learning write, copy
  // write, copy read, host.
  logic [1:0]  page_enable;
  logic [1:0]  page_write;
  logic [8:0]  page_addr  [2];
  logic [63:0] page_wdata [2];
  logic [63:0] page_rdata [2];
  logic [1:0]  read_issued;
  logic [2:0]  read_dest  [2];

  always_comb begin
    playback_grant    = 1'b0;
    learn_read_grant  = 1'b0;
    learn_write_grant = 1'b0;
    copy_write_grant  = 1'b0;
    copy_read_grant   = 1'b0;
    host_grant        = 1'b0;
    for (int page = 0; page < 2; page++) begin
      page_enable[page] = 1'b1;
      page_write[page]  = 1'b0;
      page_addr[page]   = mem_addr;
      page_wdata[page]  = mem_wdata;
      read_issued[page] = 1'b0;
      read_dest[page]   = DEST_HOST;
      if (playback_want && playback_macro == 1'(page)) begin
        playback_grant    = 1'b1;
        page_addr[page]   = playback_entry;
        read_issued[page] = 1'b1;
        read_dest[page]   = (playback_left == 2'd2) ? DEST_CURRENT : DEST_NEXT;
      end else if (learn_read_want && learn_read_macro == 1'(page)) begin
        learn_read_grant  = 1'b1;
        page_addr[page]   = learn_entry;
        read_issued[page] = 1'b1;
        read_dest[page]   = DEST_LEARN;
      end else if (learn_write_want && learn_macro == 1'(page)) begin
        learn_write_grant = 1'b1;
        page_write[page]  = 1'b1;
        page_addr[page]   = learn_entry;
        page_wdata[page]  = {16'd0, learn_data};
      end else if (copy_write_want && copy_target == 1'(page)) begin
        copy_write_grant  = 1'b1;
        page_write[page]  = 1'b1;
        page_addr[page]   = copy_entry[8:0];
        page_wdata[page]  = {16'd0, copy_data};
      end else if (copy_read_want && copy_source == 1'(page)) begin
        copy_read_grant   = 1'b1;
        page_addr[page]   = copy_entry[8:0];
        read_issued[page] = 1'b1;
        read_dest[page]   = DEST_COPY;
      end else if (host_want && host_macro == 1'(page)) begin
        host_grant        = 1'b1;
        page_write[page]  = mem_write;
        read_issued[page] = ~mem_write;
      end else begin
        page_enable[page] = 1'b0;
      end
    end
  end

  berm_sram_512x64 u_page0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (page_enable[0]),
    .write   (page_write[0]),
    .addr    (page_addr[0]),
    .wdata   (page_wdata[0]),
    .rdata   (page_rdata[0])
  );

  berm_sram_512x64 u_page1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (page_enable[1]),
    .write   (page_write[1]),
    .addr    (page_addr[1]),
    .wdata   (page_wdata[1]),
    .rdata   (page_rdata[1])
  );

  // -------------------------------------------------------------------------
  // Read return
  // -------------------------------------------------------------------------

  logic [1:0]  sample_valid;
  logic [2:0]  sample_dest    [2];
  logic [1:0]  captured_valid;
  logic [2:0]  captured_dest  [2];
  logic [63:0] captured_word  [2];
  logic        deliver_current;
  logic        deliver_next;
  logic        deliver_learn;
  logic        deliver_copy;
  logic        deliver_host;
  logic [63:0] delivered_current;
  logic [63:0] delivered_next;
  logic [63:0] delivered_learn;
  logic [63:0] delivered_copy;
  logic [63:0] delivered_host;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid   <= 2'b00;
      captured_valid <= 2'b00;
      for (int page = 0; page < 2; page++) begin
        sample_dest[page]   <= DEST_CURRENT;
        captured_dest[page] <= DEST_CURRENT;
      end
    end else begin
      sample_valid   <= read_issued;
      captured_valid <= sample_valid;
      for (int page = 0; page < 2; page++) begin
        if (read_issued[page]) begin
          sample_dest[page] <= read_dest[page];
        end
        if (sample_valid[page]) begin
          captured_dest[page] <= sample_dest[page];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int page = 0; page < 2; page++) begin
      if (sample_valid[page]) begin
        captured_word[page] <= page_rdata[page];
      end
    end
  end

  always_comb begin
    deliver_current   = 1'b0;
    deliver_next      = 1'b0;
    deliver_learn     = 1'b0;
    deliver_copy      = 1'b0;
    deliver_host      = 1'b0;
    delivered_current = captured_word[0];
    delivered_next    = captured_word[0];
    delivered_learn   = captured_word[0];
    delivered_copy    = captured_word[0];
    delivered_host    = captured_word[0];
    for (int page = 0; page < 2; page++) begin
      if (captured_valid[page]) begin
        case (captured_dest[page])
          DEST_CURRENT: begin
            deliver_current   = 1'b1;
            delivered_current = captured_word[page];
          end
          DEST_NEXT: begin
            deliver_next   = 1'b1;
            delivered_next = captured_word[page];
          end
          DEST_LEARN: begin
            deliver_learn   = 1'b1;
            delivered_learn = captured_word[page];
          end
          DEST_COPY: begin
            deliver_copy   = 1'b1;
            delivered_copy = captured_word[page];
          end
          default: begin
            deliver_host   = 1'b1;
            delivered_host = captured_word[page];
          end
        endcase
      end
    end
  end

  // -------------------------------------------------------------------------
  // Entry registers
  // -------------------------------------------------------------------------

  logic [47:0] entry_current;
  logic [47:0] entry_next;

  always_ff @(posedge clk) begin
    if (deliver_current) begin
      entry_current <= delivered_current[47:0];
    end else if (new_bin) begin
      entry_current <= entry_next;
    end
    if (deliver_next) begin
      entry_next <= delivered_next[47:0];
    end
    if (deliver_copy) begin
      copy_data <= delivered_copy[47:0];
    end
    if (deliver_host) begin
      mem_rdata <= delivered_host;
    end
  end

  // -------------------------------------------------------------------------
  // Learning update
  // -------------------------------------------------------------------------

  logic signed [22:0] learn_sum;

  // The entry is updated in place, x, y and rz in turn, with the adjustment
  // chain moving along. The adjustment holds the product from bit 11 up,
  // and bit 11 rounds.
  assign learn_sum = 23'($signed(learn_data[15:0])) + 23'($signed(adjust_x[22:1])) + 23'(adjust_x[0]);

  always_ff @(posedge clk) begin
    if (deliver_learn) begin
      learn_data <= delivered_learn[47:0];
    end else if (|fold_phase) begin
      learn_data <= {saturate(learn_sum), learn_data[47:16]};
    end
  end

  // -------------------------------------------------------------------------
  // Playback interpolation
  // -------------------------------------------------------------------------

  logic        playback_pending;
  logic        ff_ready;
  logic        ff_direct;
  logic [2:0]  interp_phase;
  logic [15:0] interp_current;
  logic [15:0] interp_next;

  // Only reads bound for the entry registers hold the output back
  always_comb begin
    playback_pending = playback_want;
    for (int page = 0; page < 2; page++) begin
      if (sample_valid[page] && sample_dest[page] inside {DEST_CURRENT, DEST_NEXT}) begin
        playback_pending = 1'b1;
      end
      if (captured_valid[page] && captured_dest[page] inside {DEST_CURRENT, DEST_NEXT}) begin
        playback_pending = 1'b1;
      end
    end
  end
  assign ff_ready         = ff_owed & ~playback_pending & ~bin_frame;

  // The first frame of a bin and a held entry give P[b] itself, which leaves
  // at once because these frames may have waited for a read. Other frames
  // share one interpolator, x, y and rz in turn, shifted in from the top.
  assign ff_direct = frame_hold | (frame_step == 4'd0);

  assign interp_current = ({16{interp_phase[0]}} & entry_current[15:0]) |
                          ({16{interp_phase[1]}} & entry_current[31:16]) |
                          ({16{interp_phase[2]}} & entry_current[47:32]);
  assign interp_next    = ({16{interp_phase[0]}} & entry_next[15:0]) |
                          ({16{interp_phase[1]}} & entry_next[31:16]) |
                          ({16{interp_phase[2]}} & entry_next[47:32]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_phase <= 3'd0;
      ff_valid     <= 1'b0;
    end else begin
      interp_phase <= {interp_phase[1:0], ff_ready & ~ff_direct};
      ff_valid     <= (ff_ready & ff_direct) | interp_phase[2];
    end
  end

  always_ff @(posedge clk) begin
    if (ff_ready & ff_direct) begin
      ff_data <= entry_current;
    end else if (|interp_phase) begin
      ff_data <= {interpolate(interp_current, interp_next), ff_data[47:16]};
    end
  end

  // -------------------------------------------------------------------------
  // Busy
  // -------------------------------------------------------------------------

  logic unused_bits;

  assign unused_bits = ^{delivered_current[63:48], delivered_next[63:48], delivered_learn[63:48],
                         delivered_copy[63:48], product_x[23]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= bin_frame | bin_end | bin_scan_end | ff_owed | playback_want | learn_busy |
              (|learn_phase) | multiply_run | (|fold_phase) | (|sample_valid) |
              (|captured_valid) | end_owed | copy_busy | event_swap | event_overrun |
              (host_phase != HOST_IDLE) | mem_ack | ff_valid | (|interp_phase);
    end
  end

endmodule
