// ---------------------------------------------------------------------------
// berm_regs.sv    Register file and memory access port
// ---------------------------------------------------------------------------

module berm_regs #(
  parameter int LANES = 4
) (
  input  logic        clk_aon,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_fab,
  input  logic        clk_fab_slave,
  input  logic        rst_fab_n,
  input  logic        rst_fab_sync_n,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        fab_active,

  output logic [15:0] cfg_idle_holdoff,
  output logic [31:0] cfg_grid_origin_x,
  output logic [31:0] cfg_grid_origin_y,
  output logic [4:0]  cfg_grid_shift,
  output logic [2:0]  cfg_bin_size_log,
  output logic [3:0]  cfg_window_log,
  output logic        cfg_learn_enable,
  output logic [15:0] cfg_ilc_gain,
  output logic [8:0]  cfg_ilc_lead,
  output logic        cfg_playback_page,

  output logic [4:0]  mem_request,
  output logic [8:0]  mem_addr,
  output logic        mem_write,
  output logic [63:0] mem_wdata,
  input  logic [2:0]  mem_ack,
  input  logic [63:0] mem_rdata_coef,
  input  logic [63:0] mem_rdata_map,
  input  logic [63:0] mem_rdata_page,

  input  logic        event_frame,
  input  logic        event_abort,
  input  logic        event_drop,
  input  logic        event_span,
  input  logic        event_end_ignored,
  input  logic        event_bin_drop,
  input  logic        event_overrun,
  input  logic        event_swap,
  input  logic        status_scan_active,
  input  logic        status_copy_busy,
  input  logic        status_root_enable,

  output logic        wake,
  output logic        busy
);

  localparam int COUNTERS = 7;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_EXEC,
    ACCESS_MEMORY,
    ACCESS_ACK
  } access_state_t;

  // -------------------------------------------------------------------------
  // Fabric side
  // -------------------------------------------------------------------------

  logic        request;
  logic [13:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic [31:0] read_hold;
  logic        comp_ready;

  berm_ahb_slave u_slave (
    .clk_fab        (clk_fab),
    .clk_fab_slave  (clk_fab_slave),
    .rst_fab_n      (rst_fab_n),
    .rst_fab_sync_n (rst_fab_sync_n),
    .test_mode      (test_mode),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .fab_active     (fab_active),
    .comp_ready     (comp_ready),
    .request        (request),
    .hold_addr      (hold_addr),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .acknowledge    (acknowledge),
    .read_data      (read_hold)
  );

  // -------------------------------------------------------------------------
  // Always-on registers
  // -------------------------------------------------------------------------

  logic          request_sync;
  access_state_t state;

  berm_sync u_request_sync (
    .clk   (clk_aon),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      comp_ready <= 1'b0;
    end else begin
      comp_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_aon or negedge rst_n) begin
    if (!rst_n) begin
      wake <= 1'b0;
      busy <= 1'b0;
    end else begin
      wake <= request_sync | acknowledge;
      busy <= request_sync | (state != ACCESS_IDLE);
    end
  end

  // -------------------------------------------------------------------------
  // Access copy
  // -------------------------------------------------------------------------

  logic        start;
  logic [13:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;

  assign start = (state == ACCESS_IDLE) & request_sync;

  always_ff @(posedge clk) begin
    if (start) begin
      access_addr  <= hold_addr;
      access_write <= hold_write;
      access_wdata <= hold_wdata;
    end
  end

  // -------------------------------------------------------------------------
  // Access decode
  // -------------------------------------------------------------------------

  logic [3:0] region;
  logic [4:0] register_index;
  logic       upper_half;
  logic       is_register;
  logic       is_memory;
  logic [4:0] memory_select;

  assign region         = access_addr[13:10];
  assign register_index = access_addr[4:0];
  assign upper_half     = access_addr[0];
  assign is_register    = region == 4'h0;
  assign is_memory      = |memory_select;

  always_comb begin
    case (region)
      4'h1:    memory_select = 5'b00001;
      4'h2:    memory_select = 5'b00010;
      4'h3:    memory_select = 5'b00100;
      4'h4:    memory_select = 5'b01000;
      4'h5:    memory_select = 5'b10000;
      default: memory_select = 5'b00000;
    endcase
  end

  // -------------------------------------------------------------------------
  // Access sequence
  // -------------------------------------------------------------------------

  logic exec_valid;
  logic register_write;
  logic register_read;
  logic staging_write;
  logic memory_start;
  logic memory_done;
  logic dropped;

  assign exec_valid     = (state == ACCESS_EXEC) & request_sync;
  assign register_write = exec_valid & is_register & access_write;
  assign register_read  = exec_valid & is_register & ~access_write;
  assign staging_write  = exec_valid & is_memory & access_write & ~upper_half;
  assign memory_start   = exec_valid & is_memory & ~(access_write & ~upper_half);
  assign memory_done    = (state == ACCESS_MEMORY) & (|mem_ack);

  // A request that falls while the memory access is pending is still
  // completed towards the unit, but it is not acknowledged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= ACCESS_IDLE;
      acknowledge <= 1'b0;
      mem_request <= 5'b00000;
      dropped     <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (request_sync) begin
            state <= ACCESS_EXEC;
          end
        end
        ACCESS_EXEC: begin
          if (!request_sync) begin
            state <= ACCESS_IDLE;
          end else if (memory_start) begin
            mem_request <= memory_select;
            state       <= ACCESS_MEMORY;
          end else begin
            acknowledge <= 1'b1;
            state       <= ACCESS_ACK;
          end
        end
        ACCESS_MEMORY: begin
          if (!request_sync) begin
            dropped <= 1'b1;
          end
          if (memory_done) begin
            mem_request <= 5'b00000;
            dropped     <= 1'b0;
            if (request_sync & ~dropped) begin
              acknowledge <= 1'b1;
              state       <= ACCESS_ACK;
            end else begin
              state <= ACCESS_IDLE;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Memory port
  // -------------------------------------------------------------------------

  logic [31:0] staging;

  always_ff @(posedge clk) begin
    if (staging_write) begin
      staging <= access_wdata;
    end
  end

  assign mem_addr  = access_addr[9:1];
  assign mem_write = access_write;
  assign mem_wdata = {access_wdata, staging};

  // -------------------------------------------------------------------------
  // Configuration registers
  // -------------------------------------------------------------------------

  logic [15:0] write_holdoff;
  logic [2:0]  write_bin_size_log;
  logic [3:0]  write_window_log;
  logic [4:0]  write_grid_shift;

  always_comb begin
    write_holdoff      = (access_wdata[15:0] < 16'd16) ? 16'd16 : access_wdata[15:0];
    write_bin_size_log = (access_wdata[2:0] > 3'd4) ? 3'd4 : access_wdata[2:0];
    write_window_log   = (access_wdata[11:8] > 4'd9) ? 4'd9 : access_wdata[11:8];
    if (access_wdata[4:0] < 5'd8) begin
      write_grid_shift = 5'd8;
    end else if (access_wdata[4:0] > 5'd24) begin
      write_grid_shift = 5'd24;
    end else begin
      write_grid_shift = access_wdata[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_learn_enable <= 1'b0;
    end else if (register_write & (register_index == 5'd1)) begin
      cfg_learn_enable <= access_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_idle_holdoff <= 16'd256;
    end else if (register_write & (register_index == 5'd2)) begin
      cfg_idle_holdoff <= write_holdoff;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bin_size_log <= 3'd0;
      cfg_window_log   <= 4'd0;
    end else if (register_write & (register_index == 5'd3)) begin
      cfg_bin_size_log <= write_bin_size_log;
      cfg_window_log   <= write_window_log;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ilc_gain <= 16'd0;
    end else if (register_write & (register_index == 5'd4)) begin
      cfg_ilc_gain <= access_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ilc_lead <= 9'd0;
    end else if (register_write & (register_index == 5'd5)) begin
      cfg_ilc_lead <= access_wdata[8:0];
    end
  end

  // A register write in the cycle of a swap wins over the toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_playback_page <= 1'b0;
    end else if (register_write & (register_index == 5'd6)) begin
      cfg_playback_page <= access_wdata[0];
    end else if (event_swap) begin
      cfg_playback_page <= ~cfg_playback_page;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_grid_shift <= 5'd16;
    end else if (register_write & (register_index == 5'd7)) begin
      cfg_grid_shift <= write_grid_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_grid_origin_x <= 32'd0;
    end else if (register_write & (register_index == 5'd8)) begin
      cfg_grid_origin_x <= access_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_grid_origin_y <= 32'd0;
    end else if (register_write & (register_index == 5'd9)) begin
      cfg_grid_origin_y <= access_wdata;
    end
  end

  // -------------------------------------------------------------------------
  // Event counters
  // -------------------------------------------------------------------------

  logic [COUNTERS-1:0] counter_event;
  logic [15:0]         counter [COUNTERS];

  assign counter_event = {event_overrun, event_bin_drop, event_end_ignored, event_span,
                          event_drop, event_abort, event_frame};

  // A clearing write in the cycle of an event leaves the count at 1
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;
    logic saturated;

    assign clear     = register_write & (register_index == 5'(16 + i));
    assign saturated = &counter[i];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= 16'd0;
      end else if (clear) begin
        counter[i] <= {15'd0, counter_event[i]};
      end else if (counter_event[i] & ~saturated) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic [31:0] register_value;
  logic [63:0] memory_word;
  logic [31:0] memory_value;

  always_comb begin
    case (register_index)
      5'd0:    register_value = {16'hBE5C, 8'h01, 8'(LANES)};
      5'd1:    register_value = {31'd0, cfg_learn_enable};
      5'd2:    register_value = {16'd0, cfg_idle_holdoff};
      5'd3:    register_value = {20'd0, cfg_window_log, 5'd0, cfg_bin_size_log};
      5'd4:    register_value = {16'd0, cfg_ilc_gain};
      5'd5:    register_value = {23'd0, cfg_ilc_lead};
      5'd6:    register_value = {31'd0, cfg_playback_page};
      5'd7:    register_value = {27'd0, cfg_grid_shift};
      5'd8:    register_value = cfg_grid_origin_x;
      5'd9:    register_value = cfg_grid_origin_y;
      5'd10:   register_value = {29'd0, status_root_enable, status_copy_busy,
                                 status_scan_active};
      5'd16:   register_value = {16'd0, counter[0]};
      5'd17:   register_value = {16'd0, counter[1]};
      5'd18:   register_value = {16'd0, counter[2]};
      5'd19:   register_value = {16'd0, counter[3]};
      5'd20:   register_value = {16'd0, counter[4]};
      5'd21:   register_value = {16'd0, counter[5]};
      5'd22:   register_value = {16'd0, counter[6]};
      default: register_value = 32'd0;
    endcase
  end

  // Memory read data
  assign memory_word  = ({64{mem_ack[0]}} & mem_rdata_coef) |
                        ({64{mem_ack[1]}} & mem_rdata_map) |
                        ({64{mem_ack[2]}} & mem_rdata_page);
  assign memory_value = upper_half ? memory_word[63:32] : memory_word[31:0];

  always_ff @(posedge clk) begin
    if (register_read) begin
      read_hold <= register_value;
    end else if (memory_done & ~access_write) begin
      read_hold <= memory_value;
    end
  end

endmodule
