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

  always_ff @(posedge clk) begin
    if (take_frame) begin
      sample_x  <= error_x;
      sample_y  <= error_y;
      sample_rz <= error_rz;
    end
  end

  // -------------------------------------------------------------------------
  // Bin sums
  // -------------------------------------------------------------------------

  logic        bin_ready;
  logic [39:0] bin_square_x;
  logic [39:0] bin_square_y;
  logic        bin_restart;
  logic [17:0] sample_size_x;
  logic [17:0] sample_size_y;
  logic [4:0]  square_count;
  logic        square_run;
  logic [17:0] multiplier_x;
  logic [17:0] multiplier_y;
  logic [34:0] addend_x;
  logic [34:0] addend_y;
  logic        bin_store;

  assign bin_restart   = bin_frame_index == 4'd0;
  assign sample_size_x = sample_x[17] ? 18'(-sample_x) : 18'(sample_x);
  assign sample_size_y = sample_y[17] ? 18'(-sample_y) : 18'(sample_y);
  assign square_run    = square_count != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_frame    <= 1'b0;
      bin_ready    <= 1'b0;
      bin_end      <= 1'b0;
      square_count <= 5'd0;
      bin_store    <= 1'b0;
    end else begin
      bin_frame <= frame_taken;
      bin_ready <= frame_taken & frame_last;
      bin_end   <= bin_ready;
      if (frame_taken) begin
        square_count <= 5'd18;
      end else if (square_run) begin
        square_count <= square_count - 5'd1;
      end
      bin_store <= (square_count == 5'd1) & frame_last;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_taken) begin
      if (bin_restart) begin
        bin_sum_x  <= 22'(sample_x);
        bin_sum_y  <= 22'(sample_y);
        bin_sum_rz <= 22'(sample_rz);
      end else begin
        bin_sum_x  <= bin_sum_x + 22'(sample_x);
        bin_sum_y  <= bin_sum_y + 22'(sample_y);
        bin_sum_rz <= bin_sum_rz + 22'(sample_rz);
      end
    end
  end

  // Squares are added one multiplier bit a cycle over the 18 cycles after
  // frame_taken, so S2 of a bin is complete at bin_store rather than at
  // bin_end. Frames are further apart than that.
  always_ff @(posedge clk) begin
    if (frame_taken) begin
      multiplier_x <= sample_size_x;
      multiplier_y <= sample_size_y;
      addend_x     <= 35'(sample_size_x);
      addend_y     <= 35'(sample_size_y);
    end else if (square_run) begin
      multiplier_x <= multiplier_x >> 1;
      multiplier_y <= multiplier_y >> 1;
      addend_x     <= addend_x << 1;
      addend_y     <= addend_y << 1;
    end

    if (frame_taken & bin_restart) begin
      bin_square_x <= 40'd0;
    end else if (square_run & multiplier_x[0]) begin
      bin_square_x <= bin_square_x + 40'(addend_x);
    end

    if (frame_taken & bin_restart) begin
      bin_square_y <= 40'd0;
    end else if (square_run & multiplier_y[0]) begin
      bin_square_y <= bin_square_y + 40'(addend_y);
    end
  end

  // -------------------------------------------------------------------------
  // History macros
  // -------------------------------------------------------------------------

  // The oldest slot is read in the cycle of bin_ready and captured at
  // bin_end. The new bin is written to the same slot once its squares are
  // complete (bin_store).
  logic        hist_enable;
  logic [8:0]  hist_slot_mask;
  logic [8:0]  hist_addr;
  logic [63:0] hist_wdata_x;
  logic [63:0] hist_wdata_y;
  logic [63:0] hist_rdata_x;
  logic [63:0] hist_rdata_y;
  logic [61:0] hist_old_x;
  logic [61:0] hist_old_y;

  assign hist_enable    = bin_ready | bin_store;
  assign hist_slot_mask = 9'((10'd1 << window_log) - 10'd1);
  assign hist_addr      = frame_serial & hist_slot_mask;
  assign hist_wdata_x   = {2'b00, bin_square_x, bin_sum_x};
  assign hist_wdata_y   = {2'b00, bin_square_y, bin_sum_y};

  berm_sram_512x64 u_hist_x (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (hist_enable),
    .write   (bin_store),
    .addr    (hist_addr),
    .wdata   (hist_wdata_x),
    .rdata   (hist_rdata_x)
  );

  berm_sram_512x64 u_hist_y (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (hist_enable),
    .write   (bin_store),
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
  logic               window_second;
  logic               drop_pending;
  logic               emit_pending;
  logic signed [30:0] operand_sum_x;
  logic signed [30:0] operand_sum_y;
  logic [48:0]        operand_square_x;
  logic [48:0]        operand_square_y;

  assign window_bins = 10'd1 << window_log;
  assign window_full = ~window_fresh & (bins_seen >= window_bins);
  assign seen_after  = window_fresh ? 10'd1 :
                       (bins_seen == 10'd512) ? 10'd512 : bins_seen + 10'd1;
  assign window_emit = seen_after >= window_bins;

  assign keep_sum_x    = window_fresh ? 31'sd0 : window_sum_x;
  assign keep_sum_y    = window_fresh ? 31'sd0 : window_sum_y;
  assign keep_square_x = window_fresh ? 49'd0 : window_square_x;
  assign keep_square_y = window_fresh ? 49'd0 : window_square_y;

  // The new bin is added in the update cycle and the oldest one subtracted in
  // the next (window_second), so each sum needs one adder
  assign operand_sum_x    = window_second ? ~31'($signed(hist_old_x[21:0])) : 31'($signed(bin_sum_x));
  assign operand_sum_y    = window_second ? ~31'($signed(hist_old_y[21:0])) : 31'($signed(bin_sum_y));
  assign operand_square_x = window_second ? ~49'(hist_old_x[61:22]) : 49'(bin_square_x);
  assign operand_square_y = window_second ? ~49'(hist_old_y[61:22]) : 49'(bin_square_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_update <= 1'b0;
      window_second <= 1'b0;
      drop_pending  <= 1'b0;
      emit_pending  <= 1'b0;
      window_fresh  <= 1'b0;
      bins_seen     <= 10'd0;
    end else begin
      window_update <= bin_store;
      window_second <= window_update;
      if (window_update) begin
        drop_pending <= window_full;
        emit_pending <= window_emit;
      end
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
    if (window_update | (window_second & drop_pending)) begin
      window_sum_x    <= keep_sum_x + operand_sum_x + 31'(window_second);
      window_sum_y    <= keep_sum_y + operand_sum_y + 31'(window_second);
      window_square_x <= keep_square_x + operand_square_x + 49'(window_second);
      window_square_y <= keep_square_y + operand_square_y + 49'(window_second);
    end
  end

  // -------------------------------------------------------------------------
  // Result queue
  // -------------------------------------------------------------------------

  // The window sums themselves hold the waiting bin, and the result stage
  // holds the bin in progress. A third bin replaces the waiting one. No
  // result starts in window_second, when the sums are half updated.
  logic       result_busy;
  logic       waiting;
  logic [8:0] waiting_serial;
  logic [3:0] waiting_shift;
  logic       result_start;
  logic       waiting_lost;

  assign result_start = waiting & ~result_busy & ~window_second;
  assign waiting_lost = window_update & window_emit & waiting & ~result_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting        <= 1'b0;
      waiting_serial <= 9'd0;
      waiting_shift  <= 4'd0;
    end else begin
      if (window_second & emit_pending) begin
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
  logic [17:0]        average_x;
  logic [17:0]        average_y;
  logic [3:0]         mean_steps;
  logic               mean_negative_x;
  logic               mean_negative_y;
  logic               mean_round_x;
  logic               mean_round_y;
  logic               mean_sticky_x;
  logic               mean_sticky_y;
  logic               mean_carry_x;
  logic               mean_carry_y;
  logic [30:0]        magnitude_x;
  logic [30:0]        magnitude_y;
  logic [48:0]        square_sum_x;
  logic [48:0]        square_sum_y;
  logic [63:0]        product_x;
  logic [63:0]        product_y;
  logic [33:0]        partial_x;
  logic [33:0]        partial_y;
  logic [3:0]         square_steps;
  logic               root_start;
  logic [30:0]        multiplicand_x;
  logic [30:0]        multiplicand_y;
  logic               root_done;

  assign magnitude_x = window_sum_x[30] ? 31'(-window_sum_x) : 31'(window_sum_x);
  assign magnitude_y = window_sum_y[30] ? 31'(-window_sum_y) : 31'(window_sum_y);

  // Shift-add square, three multiplier bits a step
  assign partial_x = {3'd0, product_x[63:33]} + 34'(multiplicand_x * product_x[2:0]);
  assign partial_y = {3'd0, product_y[63:33]} + 34'(multiplicand_y * product_y[2:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_busy  <= 1'b0;
      square_steps <= 4'd0;
      root_start   <= 1'b0;
      mean_steps   <= 4'd0;
    end else begin
      if (root_start) begin
        mean_steps <= result_shift;
      end else if (mean_steps != 4'd0) begin
        mean_steps <= mean_steps - 4'd1;
      end
      if (result_start) begin
        result_busy <= 1'b1;
      end else if (root_done) begin
        result_busy <= 1'b0;
      end
      if (result_start) begin
        square_steps <= 4'd11;
      end else if (square_steps != 4'd0) begin
        square_steps <= square_steps - 4'd1;
      end
      root_start <= square_steps == 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_start) begin
      result_shift   <= waiting_shift;
      result_serial  <= waiting_serial;
      square_sum_x   <= window_square_x;
      square_sum_y   <= window_square_y;
    end
  end

  // The mean is |S1| shifted right L times once the square no longer needs
  // it, rounded half up from the last bit shifted out and those before it
  always_ff @(posedge clk) begin
    if (result_start) begin
      multiplicand_x  <= magnitude_x;
      multiplicand_y  <= magnitude_y;
      mean_negative_x <= window_sum_x[30];
      mean_negative_y <= window_sum_y[30];
    end else if (mean_steps != 4'd0) begin
      multiplicand_x <= multiplicand_x >> 1;
      multiplicand_y <= multiplicand_y >> 1;
    end

    if (root_start) begin
      mean_round_x  <= 1'b0;
      mean_round_y  <= 1'b0;
      mean_sticky_x <= 1'b0;
      mean_sticky_y <= 1'b0;
    end else if (mean_steps != 4'd0) begin
      mean_round_x  <= multiplicand_x[0];
      mean_round_y  <= multiplicand_y[0];
      mean_sticky_x <= mean_sticky_x | mean_round_x;
      mean_sticky_y <= mean_sticky_y | mean_round_y;
    end
  end

  // A negative sum gives -(q + c) = ~q + !c, where c is set above one half
  assign mean_carry_x = mean_negative_x ? ~(mean_round_x & mean_sticky_x) : mean_round_x;
  assign mean_carry_y = mean_negative_y ? ~(mean_round_y & mean_sticky_y) : mean_round_y;
  assign average_x    = 18'(({19{mean_negative_x}} ^ {1'b0, multiplicand_x[17:0]}) + 19'(mean_carry_x));
  assign average_y    = 18'(({19{mean_negative_y}} ^ {1'b0, multiplicand_y[17:0]}) + 19'(mean_carry_y));

  always_ff @(posedge clk) begin
    if (result_start) begin
      product_x <= {33'd0, magnitude_x};
      product_y <= {33'd0, magnitude_y};
    end else if (square_steps != 4'd0) begin
      product_x <= {partial_x, product_x[32:3]};
      product_y <= {partial_y, product_y[32:3]};
    end
  end

  // -------------------------------------------------------------------------
  // Square roots
  // -------------------------------------------------------------------------

  logic        root_start_y;
  logic        root_done_x;
  logic        root_done_y;
  logic [61:0] root_product;
  logic [48:0] root_square;
  logic [12:0] low_mask;
  logic [47:0] quotient;
  logic        sticky;
  logic [47:0] reduced;
  logic [33:0] radicand;
  logic [16:0] deviation_x;
  logic [16:0] deviation_y;

  // With L = log2 N the deviation is isqrt((N * S2 - S1^2) >> 2L), which is
  // isqrt((S2 - ceil(S1^2 / N)) >> L). That radicand stays below 2^34, so
  // no shift follows the root. The y root starts one cycle after the x root
  // and shares the radicand logic.
  assign root_product = root_start_y ? product_y[61:0] : product_x[61:0];
  assign root_square  = root_start_y ? square_sum_y : square_sum_x;
  assign low_mask     = 13'((14'd1 << result_shift) - 14'd1);
  assign quotient     = 48'(root_product >> result_shift);
  assign sticky       = |(root_product[12:0] & low_mask);
  assign reduced      = 48'(root_square) - quotient - 48'(sticky);
  assign radicand     = 34'(reduced >> result_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_start_y <= 1'b0;
    end else begin
      root_start_y <= root_start;
    end
  end

  berm_isqrt #(
    .WIDTH (34)
  ) u_root_x (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (root_start),
    .radicand (radicand),
    .done     (root_done_x),
    .root     (deviation_x)
  );

  berm_isqrt #(
    .WIDTH (34)
  ) u_root_y (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (root_start_y),
    .radicand (radicand),
    .done     (root_done_y),
    .root     (deviation_y)
  );

  assign root_done = root_done_y;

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
  logic [8:0]  slot_serial    [8];
  logic [17:0] slot_average   [8][2];
  logic [16:0] slot_deviation [8][2];
  logic [17:0] head_average;
  logic [16:0] head_deviation;
  logic [22:0] head_value;
  logic [31:0] head_data;

  assign fifo_full      = (write_slot[2:0] == read_slot[2:0]) & (write_slot[3] != read_slot[3]);
  assign fifo_nonempty  = write_slot != read_slot;
  assign fifo_push      = root_done & ~fifo_full;
  assign fifo_full_drop = root_done & fifo_full;
  assign fifo_pop       = fifo_nonempty & (~met_valid | met_ready);

  // A mean fits 18 bits and a deviation 17, so the slots hold no more
  assign head_average   = slot_average[read_slot[2:0]][read_word[1]];
  assign head_deviation = slot_deviation[read_slot[2:0]][read_word[1]];
  assign head_value     = read_word[0] ? {6'd0, head_deviation} : 23'($signed(head_average));
  assign head_data      = {slot_serial[read_slot[2:0]], head_value};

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
        slot_serial[slot]       <= result_serial;
        slot_average[slot][0]   <= average_x;
        slot_deviation[slot][0] <= deviation_x;
        slot_average[slot][1]   <= average_y;
        slot_deviation[slot][1] <= deviation_y;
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

  assign unused_bits = ^{hist_rdata_x[63:62], hist_rdata_y[63:62], multiplicand_x[30:18], multiplicand_y[30:18],
                        product_x[63:62], product_y[63:62], root_square[48], root_done_x};

  assign busy_next = (|close_delay) | scan_close | take_frame | frame_taken | bin_ready |
                     bin_end | square_run | bin_store | window_update | window_second | waiting | result_busy | fifo_nonempty |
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
