// ---------------------------------------------------------------------------
// berm_ahb_slave.sv    AHB-Lite slave and request side of the crossing
// ---------------------------------------------------------------------------

module berm_ahb_slave (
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

  input  logic        comp_ready,
  output logic        request,
  output logic [13:0] hold_addr,
  output logic        hold_write,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  localparam logic [2:0] RETRY_WAIT    = 3'd4;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  typedef enum logic [2:0] {
    SLAVE_START,
    SLAVE_IDLE,
    SLAVE_DATA,
    SLAVE_REQUEST,
    SLAVE_ERROR_FIRST,
    SLAVE_ERROR_LAST
  } slave_state_t;

  // -------------------------------------------------------------------------
  // Compute-ready flag
  // -------------------------------------------------------------------------

  logic ready_released;
  logic comp_ready_fab;

  // The flag clears the first pair asynchronously, so its output can fall
  // at any point of the cycle. The second pair takes that fall back onto
  // clk_fab before the slave uses it.
  logic release_reset_n;

  // In test mode the first pair takes the fabric reset instead, because the
  // flag is a scan flop and its shifting data would clear chain 7 at random.
  assign release_reset_n = test_mode ? rst_fab_n : comp_ready;

  berm_sync u_ready_release (
    .clk   (clk_fab),
    .rst_n (release_reset_n),
    .d     (1'b1),
    .q     (ready_released)
  );

  berm_sync u_ready_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (ready_released),
    .q     (comp_ready_fab)
  );

  // -------------------------------------------------------------------------
  // Acknowledge synchronizer
  // -------------------------------------------------------------------------

  logic ack_sync;

  // Resets high, so that after a fabric reset a request waits until the
  // compute side has really dropped its acknowledge.
  berm_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk_fab_slave),
    .rst_n (rst_fab_sync_n),
    .d     (acknowledge),
    .q     (ack_sync)
  );

  // -------------------------------------------------------------------------
  // Address decode
  // -------------------------------------------------------------------------

  slave_state_t state;
  logic        in_reset;
  logic        transfer;
  logic        address_phase;
  logic        size_ok;
  logic        address_mapped;
  logic        register_mapped;
  logic [4:0]  register_index;

  assign in_reset       = state == SLAVE_START;
  assign transfer       = (ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ);
  assign address_phase  = ahb_hsel & ahb_hready & transfer;
  assign size_ok        = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign register_index = ahb_haddr[6:2];

  always_comb begin
    register_mapped = (ahb_haddr[11:7] == 5'd0) &
                      ((register_index <= 5'd10) |
                       ((register_index >= 5'd16) & (register_index <= 5'd22)));
    case (ahb_haddr[15:12])
      4'h0:    address_mapped = register_mapped;
      4'h1:    address_mapped = ahb_haddr[11:9] == 3'd0;
      4'h2:    address_mapped = 1'b1;
      4'h3:    address_mapped = 1'b1;
      4'h4:    address_mapped = 1'b1;
      4'h5:    address_mapped = 1'b1;
      default: address_mapped = 1'b0;
    endcase
  end

  // -------------------------------------------------------------------------
  // Reset window
  // -------------------------------------------------------------------------

  logic reset_window;

  // Ungated and never reset, so that an address phase taken while the slave
  // is held in reset is not lost. The slave leaves SLAVE_START at its first
  // edge after release and answers such a transfer with ERROR.
  always_ff @(posedge clk_fab) begin
    if (in_reset) begin
      if (ahb_hready) begin
        reset_window <= ahb_hsel & transfer;
      end
    end else if (reset_window) begin
      reset_window <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Transfer state machine
  // -------------------------------------------------------------------------

  slave_state_t state_next;
  logic [2:0]   retry_count;
  logic [2:0]   retry_count_next;
  logic         request_allowed;
  logic         accept;
  logic         request_dropped;
  logic         request_next;
  logic         ready_next;
  logic         resp_next;
  logic         active_next;

  assign request_allowed = (retry_count == 3'd0) & ~ack_sync;

  always_comb begin
    state_next = state;
    accept     = 1'b0;
    case (state)
      SLAVE_START,
      SLAVE_IDLE,
      SLAVE_ERROR_LAST: begin
        if (in_reset & (reset_window | address_phase)) begin
          state_next = SLAVE_ERROR_FIRST;
        end else if (address_phase) begin
          accept     = size_ok & address_mapped & comp_ready_fab;
          state_next = accept ? SLAVE_DATA : SLAVE_ERROR_FIRST;
        end else begin
          state_next = SLAVE_IDLE;
        end
      end
      SLAVE_DATA: begin
        if (!comp_ready_fab) begin
          state_next = SLAVE_ERROR_FIRST;
        end else if (request_allowed) begin
          state_next = SLAVE_REQUEST;
        end
      end
      SLAVE_REQUEST: begin
        if (!comp_ready_fab) begin
          state_next = SLAVE_ERROR_FIRST;
        end else if (ack_sync) begin
          state_next = SLAVE_IDLE;
        end
      end
      SLAVE_ERROR_FIRST: begin
        state_next = SLAVE_ERROR_LAST;
      end
      default: begin
        state_next = SLAVE_IDLE;
      end
    endcase
  end

  assign request_dropped = (state == SLAVE_REQUEST) & (state_next == SLAVE_ERROR_FIRST);
  assign request_next    = state_next == SLAVE_REQUEST;
  assign ready_next      = (state_next == SLAVE_IDLE) | (state_next == SLAVE_ERROR_LAST);
  assign resp_next       = (state_next == SLAVE_ERROR_FIRST) | (state_next == SLAVE_ERROR_LAST);

  // A request dropped without its acknowledge may still have one in flight,
  // so the next request waits long enough for it to show on ack_sync.
  always_comb begin
    if (request_dropped) begin
      retry_count_next = RETRY_WAIT;
    end else if (retry_count != 3'd0) begin
      retry_count_next = retry_count - 3'd1;
    end else begin
      retry_count_next = retry_count;
    end
  end

  always_ff @(posedge clk_fab_slave or negedge rst_fab_sync_n) begin
    if (!rst_fab_sync_n) begin
      state         <= SLAVE_START;
      request       <= 1'b0;
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
      retry_count   <= RETRY_WAIT;
    end else begin
      state         <= state_next;
      request       <= request_next;
      ahb_hreadyout <= ready_next;
      ahb_hresp     <= resp_next;
      retry_count   <= retry_count_next;
    end
  end

  // -------------------------------------------------------------------------
  // Holding registers
  // -------------------------------------------------------------------------

  logic capture_wdata;
  logic capture_rdata;

  assign capture_wdata = (state == SLAVE_DATA) & request_next & hold_write;
  assign capture_rdata = (state == SLAVE_REQUEST) & (state_next == SLAVE_IDLE) & ~hold_write;

  always_ff @(posedge clk_fab_slave) begin
    if (accept) begin
      hold_addr  <= ahb_haddr[15:2];
      hold_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge clk_fab_slave) begin
    if (capture_wdata) begin
      hold_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk_fab_slave) begin
    if (capture_rdata) begin
      ahb_hrdata <= read_data;
    end
  end

  // -------------------------------------------------------------------------
  // Fabric gate enable
  // -------------------------------------------------------------------------

  assign active_next = (state_next != SLAVE_IDLE) | ack_sync | (retry_count_next != 3'd0);

  // Set in reset to give the slave its first edge after release
  always_ff @(posedge clk_fab or negedge rst_fab_sync_n) begin
    if (!rst_fab_sync_n) begin
      fab_active <= 1'b1;
    end else begin
      fab_active <= active_next;
    end
  end

endmodule
