// ---------------------------------------------------------------------------
// berm_metrics.sv    Moving average and moving standard deviation
// ---------------------------------------------------------------------------

module berm_metrics (
  input  logic        clk_aon,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        error_valid,
  input  logic        error_window,
  input  logic        error_first,
  input  logic [17:0] error_x,
  input  logic [17:0] error_y,
  input  logic [17:0] error_rz,
  input  logic        scan_close,

  input  logic [2:0]  cfg_bin_size_log,
  input  logic [3:0]  cfg_window_log,

  output logic        met_valid,
  input  logic        met_ready,
  output logic [1:0]  met_tag,
  output logic [31:0] met_data,

  output logic        bin_frame,
  output logic        bin_frame_first,
  output logic [3:0]  bin_frame_index,
  output logic [9:0]  bin_index,
  output logic        bin_end,
  output logic [21:0] bin_sum_x,
  output logic [21:0] bin_sum_y,
  output logic [21:0] bin_sum_rz,
  output logic [2:0]  bin_size_log,
  output logic        bin_scan_end,
  output logic [9:0]  bin_scan_bins,

  output logic        event_bin_drop,
  output logic        wake,
  output logic        busy
);

  // -------------------------------------------------------------------------
  // Scan control
  // -------------------------------------------------------------------------

  // A close is acted on two cycles late, so that its scan end follows the
  // bin end of a frame that reached the unit just before it.
  logic [1:0] close_delay;
  logic       close_now;

  logic       scan_open;
  logic [3:0] window_log;
  logic [3:0] frame_mask;
  logic [3:0] frame_count;
  logic [9:0] bin_count;
  logic [8:0] bin_serial;
  logic       first_owed;

  logic       end_scan;
  logic       start_scan;
  logic       open_after;
  logic       take_frame;

  logic [2:0] start_size_log;
  logic [3:0] start_window_log;
  logic [3:0] start_frame_mask;
  logic [3:0] frame_base;
  logic [9:0] bins_base;
  logic [8:0] serial_base;
  logic [3:0] mask_base;
  logic       bin_complete;
  logic [9:0] bins_plus_one;

  assign close_now  = close_delay[1];
  assign end_scan   = scan_open & (close_now | (error_valid & (error_first | ~error_window)));
  assign start_scan = error_valid & error_first;
  assign open_after = start_scan | (scan_open & ~end_scan);
  assign take_frame = error_valid & error_window & open_after;

  assign start_size_log   = (cfg_bin_size_log > 3'd4) ? 3'd4 : cfg_bin_size_log;
  assign start_window_log = (cfg_window_log > 4'd9) ? 4'd9 : cfg_window_log;
  assign start_frame_mask = 4'((5'd1 << start_size_log) - 5'd1);

  assign frame_base    = start_scan ? 4'd0 : frame_count;
  assign bins_base     = start_scan ? 10'd0 : bin_count;
  assign serial_base   = start_scan ? 9'd0 : bin_serial;
  assign mask_base     = start_scan ? start_frame_mask : frame_mask;
  assign bin_complete  = frame_base == mask_base;
  assign bins_plus_one = (bins_base == 10'd1023) ? 10'd1023 : bins_base + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_delay   <= 2'b00;
      scan_open     <= 1'b0;
      bin_size_log  <= 3'd0;
      window_log    <= 4'd0;
      frame_mask    <= 4'd0;
      frame_count   <= 4'd0;
      bin_count     <= 10'd0;
      bin_serial    <= 9'd0;
      first_owed    <= 1'b0;
      bin_scan_end  <= 1'b0;
      bin_scan_bins <= 10'd0;
    end else begin
      close_delay  <= {close_delay[0], scan_close};
      scan_open    <= open_after;
      bin_scan_end <= end_scan;

      if (end_scan) begin
        bin_scan_bins <= bin_count;
      end

      if (start_scan) begin
        bin_size_log <= start_size_log;
        window_log   <= start_window_log;
        frame_mask   <= start_frame_mask;
      end

      if (take_frame) begin
        frame_count <= bin_complete ? 4'd0 : frame_base + 4'd1;
        bin_count   <= bin_complete ? bins_plus_one : bins_base;
        bin_serial  <= bin_complete ? serial_base + 9'd1 : serial_base;
      end else if (start_scan) begin
        frame_count <= 4'd0;
        bin_count   <= 10'd0;
        bin_serial  <= 9'd0;
      end

      if (take_frame) begin
        first_owed <= 1'b0;
      end else if (start_scan) begin
        first_owed <= 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Frame stage
  // -------------------------------------------------------------------------

  logic               frame_taken;
  logic               frame_last;
  logic [8:0]         frame_serial;
  logic signed [17:0] sample_x;
  logic signed [17:0] sample_y;
  logic signed [17:0] sample_rz;
  logic [34:0]        square_x;
  logic [34:0]        square_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_taken     <= 1'b0;
      bin_frame_first <= 1'b0;
      bin_frame_index <= 4'd0;
      bin_index       <= 10'd0;
      frame_last      <= 1'b0;
      frame_serial    <= 9'd0;
    end else begin
      frame_taken <= take_frame;
      if (take_frame) begin
        bin_frame_first <= start_scan | first_owed;
        bin_frame_index <= frame_base;
        bin_index       <= bins_base;
        frame_last      <= bin_complete;
        frame_serial    <= serial_base;
      end
    end
  end

  // Squares are taken straight from the error former's registers
  always_ff @(posedge clk) begin
    if (take_frame) begin
      sample_x  <= error_x;
      sample_y  <= error_y;
      sample_rz <= error_rz;
      square_x  <= 35'($signed(error_x) * $signed(error_x));
      square_y  <= 35'($signed(error_y) * $signed(error_y));
    end
  end

  // -------------------------------------------------------------------------
  // Bin sums
  // -------------------------------------------------------------------------

  logic        bin_ready;
  logic [39:0] bin_square_x;
  logic [39:0] bin_square_y;
  logic        bin_restart;

  assign bin_restart = bin_frame_index == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_frame <= 1'b0;
      bin_ready <= 1'b0;
      bin_end   <= 1'b0;
    end else begin
      bin_frame <= frame_taken;
      bin_ready <= frame_taken & frame_last;
      bin_end   <= bin_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_taken) begin
      if (bin_restart) begin
        bin_sum_x    <= 22'(sample_x);
        bin_sum_y    <= 22'(sample_y);
        bin_sum_rz   <= 22'(sample_rz);
        bin_square_x <= 40'(square_x);
        bin_square_y <= 40'(square_y);
      end else begin
        bin_sum_x    <= bin_sum_x + 22'(sample_x);
        bin_sum_y    <= bin_sum_y + 22'(sample_y);
        bin_sum_rz   <= bin_sum_rz + 22'(sample_rz);
        bin_square_x <= bin_square_x + 40'(square_x);
        bin_square_y <= bin_square_y + 40'(square_y);
      end
    end
  end

  // -------------------------------------------------------------------------
  // History macros
  // -------------------------------------------------------------------------

  // The oldest slot is read in the cycle of bin_ready and the new bin is
  // written to the same slot in the next cycle (bin_end).
  logic        hist_enable;
  logic [8:0]  hist_slot_mask;
  logic [8:0]  hist_addr;
  logic [63:0] hist_wdata_x;
  logic [63:0] hist_wdata_y;
  logic [63:0] hist_rdata_x;
  logic [63:0] hist_rdata_y;
  logic [61:0] hist_old_x;
  logic [61:0] hist_old_y;

  assign hist_enable    = bin_ready | bin_end;
  assign hist_slot_mask = 9'((10'd1 << window_log) - 10'd1);
  assign hist_addr      = frame_serial & hist_slot_mask;
  assign hist_wdata_x   = {2'b00, bin_square_x, bin_sum_x};
  assign hist_wdata_y   = {2'b00, bin_square_y, bin_sum_y};

  berm_sram_512x64 u_hist_x (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (hist_enable),
    .write   (bin_end),
    .addr    (hist_addr),
    .wdata   (hist_wdata_x),
    .rdata   (hist_rdata_x)
  );

  berm_sram_512x64 u_hist_y (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (hist_enable),
    .write   (bin_end),
    .addr    (hist_addr),
    .wdata   (hist_wdata_y),
    .rdata   (hist_rdata_y)
  );

  always_ff @(posedge clk) begin
    if (bin_end) begin
      hist_old_x <= hist_rdata_x[61:0];
      hist_old_y <= hist_rdata_y[61:0];
    end
  end

  // -------------------------------------------------------------------------
  // Window sums
  // -------------------------------------------------------------------------

  logic               window_update;
  logic               window_fresh;
  logic [9:0]         bins_seen;
  logic [9:0]         window_bins;
  logic               window_full;
  logic [9:0]         seen_after;
  logic               window_emit;
  logic signed [30:0] window_sum_x;
  logic signed [30:0] window_sum_y;
  logic [48:0]        window_square_x;
  logic [48:0]        window_square_y;
  logic signed [30:0] keep_sum_x;
  logic signed [30:0] keep_sum_y;
  logic [48:0]        keep_square_x;
  logic [48:0]        keep_square_y;
  logic signed [30:0] drop_sum_x;
  logic signed [30:0] drop_sum_y;
  logic [48:0]        drop_square_x;
  logic [48:0]        drop_square_y;

  assign window_bins = 10'd1 << window_log;
  assign window_full = ~window_fresh & (bins_seen >= window_bins);
  assign seen_after  = window_fresh ? 10'd1 :
                       (bins_seen == 10'd512) ? 10'd512 : bins_seen + 10'd1;
  assign window_emit = seen_after >= window_bins;

  assign keep_sum_x    = window_fresh ? 31'sd0 : window_sum_x;
  assign keep_sum_y    = window_fresh ? 31'sd0 : window_sum_y;
  assign keep_square_x = window_fresh ? 49'd0 : window_square_x;
  assign keep_square_y = window_fresh ? 49'd0 : window_square_y;
  assign drop_sum_x    = window_full ? 31'($signed(hist_old_x[21:0])) : 31'sd0;
  assign drop_sum_y    = window_full ? 31'($signed(hist_old_y[21:0])) : 31'sd0;
  assign drop_square_x = window_full ? 49'(hist_old_x[61:22]) : 49'd0;
  assign drop_square_y = window_full ? 49'(hist_old_y[61:22]) : 49'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_update <= 1'b0;
      window_fresh  <= 1'b0;
      bins_seen     <= 10'd0;
    end else begin
      window_update <= bin_end;
      if (start_scan) begin
        window_fresh <= 1'b1;
      end else if (window_update) begin
        window_fresh <= 1'b0;
      end
      if (window_update) begin
        bins_seen <= seen_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_update) begin
      window_sum_x    <= keep_sum_x + 31'($signed(bin_sum_x)) - drop_sum_x;
      window_sum_y    <= keep_sum_y + 31'($signed(bin_sum_y)) - drop_sum_y;
      window_square_x <= keep_square_x + 49'(bin_square_x) - drop_square_x;
      window_square_y <= keep_square_y + 49'(bin_square_y) - drop_square_y;
    end
  end

  // -------------------------------------------------------------------------
  // Result queue
  // -------------------------------------------------------------------------

  // The window sums themselves hold the waiting bin, and the result stage
  // holds the bin in progress. A third bin replaces the waiting one.
  logic       result_busy;
  logic       waiting;
  logic [8:0] waiting_serial;
  logic [3:0] waiting_shift;
  logic       result_start;
  logic       waiting_lost;

  assign result_start = waiting & ~result_busy;
  assign waiting_lost = window_update & window_emit & waiting & ~result_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting        <= 1'b0;
      waiting_serial <= 9'd0;
      waiting_shift  <= 4'd0;
    end else begin
      if (window_update & window_emit) begin
        waiting        <= 1'b1;
        waiting_serial <= frame_serial;
        waiting_shift  <= {1'b0, bin_size_log} + window_log;
      end else if (result_start) begin
        waiting <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Moving average and squares
  // -------------------------------------------------------------------------

  logic [3:0]         result_shift;
  logic [8:0]         result_serial;
  logic [22:0]        average_x;
  logic [22:0]        average_y;
  logic [31:0]        half_weight;
  logic signed [31:0] rounded_x;
  logic signed [31:0] rounded_y;
  logic [30:0]        magnitude_x;
  logic [30:0]        magnitude_y;
  logic [61:0]        scaled_square_x;
  logic [61:0]        scaled_square_y;
  logic [63:0]        product_x;
  logic [63:0]        product_y;
  logic [35:0]        partial_x;
  logic [35:0]        partial_y;
  logic [3:0]         square_steps;
  logic               root_start;
  logic [61:0]        radicand_x;
  logic [61:0]        radicand_y;
  logic [30:0]        multiplicand_x;
  logic [30:0]        multiplicand_y;
  logic               root_done;

  assign half_weight = (waiting_shift == 4'd0) ? 32'd0 : 32'd1 << (waiting_shift - 4'd1);
  assign rounded_x   = (32'(window_sum_x) + $signed(half_weight)) >>> waiting_shift;
  assign rounded_y   = (32'(window_sum_y) + $signed(half_weight)) >>> waiting_shift;
  assign magnitude_x = window_sum_x[30] ? 31'(-window_sum_x) : 31'(window_sum_x);
  assign magnitude_y = window_sum_y[30] ? 31'(-window_sum_y) : 31'(window_sum_y);

  // Shift-add square, four multiplier bits a step
  assign partial_x = {4'd0, product_x[63:32]} + 36'(multiplicand_x * product_x[3:0]);
  assign partial_y = {4'd0, product_y[63:32]} + 36'(multiplicand_y * product_y[3:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_busy  <= 1'b0;
      square_steps <= 4'd0;
      root_start   <= 1'b0;
    end else begin
      if (result_start) begin
        result_busy <= 1'b1;
      end else if (root_done) begin
        result_busy <= 1'b0;
      end
      if (result_start) begin
        square_steps <= 4'd8;
      end else if (square_steps != 4'd0) begin
        square_steps <= square_steps - 4'd1;
      end
      root_start <= square_steps == 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_start) begin
      result_shift       <= waiting_shift;
      result_serial      <= waiting_serial;
      average_x          <= rounded_x[22:0];
      average_y          <= rounded_y[22:0];
      multiplicand_x <= magnitude_x;
      multiplicand_y <= magnitude_y;
      scaled_square_x    <= 62'(window_square_x) << waiting_shift;
      scaled_square_y    <= 62'(window_square_y) << waiting_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (result_start) begin
      product_x <= {33'd0, magnitude_x};
      product_y <= {33'd0, magnitude_y};
    end else if (square_steps != 4'd0) begin
      product_x <= {partial_x, product_x[31:4]};
      product_y <= {partial_y, product_y[31:4]};
    end
  end

  // -------------------------------------------------------------------------
  // Square roots
  // -------------------------------------------------------------------------

  logic        root_done_x;
  logic        root_done_y;
  logic [30:0] root_x;
  logic [30:0] root_y;
  logic [22:0] deviation_x;
  logic [22:0] deviation_y;

  assign radicand_x = scaled_square_x - product_x[61:0];
  assign radicand_y = scaled_square_y - product_y[61:0];

  berm_isqrt #(
    .WIDTH (62)
  ) u_root_x (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (root_start),
    .radicand (radicand_x),
    .done     (root_done_x),
    .root     (root_x)
  );

  berm_isqrt #(
    .WIDTH (62)
  ) u_root_y (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (root_start),
    .radicand (radicand_y),
    .done     (root_done_y),
    .root     (root_y)
  );

  assign root_done   = root_done_x & root_done_y;
  assign deviation_x = 23'(root_x >> result_shift);
  assign deviation_y = 23'(root_y >> result_shift);

  // -------------------------------------------------------------------------
  // Output FIFO
  // -------------------------------------------------------------------------

  // Eight bin slots of four words. A bin is written whole into a free slot,
  // which is the same as finding four free words.
  logic [3:0]  write_slot;
  logic [3:0]  read_slot;
  logic [1:0]  read_word;
  logic        fifo_full;
  logic        fifo_nonempty;
  logic        fifo_push;
  logic        fifo_full_drop;
  logic        fifo_pop;
  logic [8:0]  slot_serial [8];
  logic [22:0] slot_value  [8][4];
  logic [31:0] head_data;

  assign fifo_full      = (write_slot[2:0] == read_slot[2:0]) & (write_slot[3] != read_slot[3]);
  assign fifo_nonempty  = write_slot != read_slot;
  assign fifo_push      = root_done & ~fifo_full;
  assign fifo_full_drop = root_done & fifo_full;
  assign fifo_pop       = fifo_nonempty & (~met_valid | met_ready);
  assign head_data      = {slot_serial[read_slot[2:0]], slot_value[read_slot[2:0]][read_word]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 4'd0;
      read_slot  <= 4'd0;
      read_word  <= 2'd0;
    end else begin
      if (fifo_push) begin
        write_slot <= write_slot + 4'd1;
      end
      if (fifo_pop) begin
        read_word <= read_word + 2'd1;
        if (read_word == 2'd3) begin
          read_slot <= read_slot + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (fifo_push && write_slot[2:0] == 3'(slot)) begin
        slot_serial[slot]   <= result_serial;
        slot_value[slot][0] <= average_x;
        slot_value[slot][1] <= deviation_x;
        slot_value[slot][2] <= average_y;
        slot_value[slot][3] <= deviation_y;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output register on the always-on clock
  // -------------------------------------------------------------------------

  // The FIFO pointers move on the gated clock with the same pop. The unit is
  // busy whenever the FIFO holds a word, so its clock runs in every cycle in
  // which a pop can happen.
  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      met_valid <= 1'b0;
      met_tag   <= 2'd0;
      wake      <= 1'b0;
    end else begin
      if (fifo_pop) begin
        met_valid <= 1'b1;
        met_tag   <= read_word;
      end else if (met_ready) begin
        met_valid <= 1'b0;
      end
      wake <= (met_valid & met_ready) | fifo_nonempty;
    end
  end

  always_ff @(posedge clk_aon) begin
    if (fifo_pop) begin
      met_data <= head_data;
    end
  end

  // -------------------------------------------------------------------------
  // Events and busy
  // -------------------------------------------------------------------------

  logic drop_owed;
  logic busy_next;
  logic unused_bits;

  assign unused_bits = ^{hist_rdata_x[63:62], hist_rdata_y[63:62], rounded_x[31:23], rounded_y[31:23]};

  assign busy_next = (|close_delay) | scan_close | take_frame | frame_taken | bin_ready |
                     bin_end | window_update | waiting | result_busy | fifo_nonempty |
                     end_scan | waiting_lost | fifo_full_drop | drop_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_bin_drop <= 1'b0;
      drop_owed      <= 1'b0;
      busy           <= 1'b0;
    end else begin
      event_bin_drop <= waiting_lost | fifo_full_drop | drop_owed;
      drop_owed      <= waiting_lost & fifo_full_drop;
      busy           <= busy_next;
    end
  end

endmodule
