// ---------------------------------------------------------------------------
// berm_sec.sv    Stage error compensator top level
// ---------------------------------------------------------------------------

module berm_sec #(
  parameter int LANES = 4
) (
  input  logic        clk_comp,
  input  logic        clk_fab,
  input  logic        rst_comp_n,
  input  logic        rst_fab_n,

  // Sensor stream
  input  logic        sns_valid,
  output logic        sns_ready,
  input  logic [3:0]  sns_tag,
  input  logic [31:0] sns_data,

  // Sequencer strobes
  input  logic        seq_scan_start,
  input  logic        seq_scan_end,

  // AHB-Lite slave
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

  // Servo stream
  output logic        srv_valid,
  output logic [3:0]  srv_tag,
  output logic [31:0] srv_data,

  // Feedforward
  output logic        ff_valid,
  output logic [47:0] ff_data,

  // Metrics stream
  output logic        met_valid,
  input  logic        met_ready,
  output logic [1:0]  met_tag,
  output logic [31:0] met_data,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic clk_ingress;
  logic clk_fusion;
  logic clk_error;
  logic clk_regs;
  logic clk_grid;
  logic clk_metrics;
  logic clk_ilc;
  logic clk_fab_slave;
  logic rst_n;
  logic rst_fab_sync_n;

  // -------------------------------------------------------------------------
  // Unit signals
  // -------------------------------------------------------------------------

  // Strobe flags
  logic        strobe_start;
  logic        strobe_end;
  logic        strobe_take;

  // Frame buffer to fusion
  logic [1:0]  bank_written;
  logic [9:0]  bank_count;
  logic [1:0]  bank_window;
  logic [1:0]  bank_first;
  logic [1:0]  bank_stale;
  logic        bank_abort;
  logic        bank_abort_index;
  logic        bank_done;
  logic        stale_abort;
  logic        read_bank;
  logic [3:0]  read_tag;
  logic [31:0] read_word;

  // Grid corrections
  logic [127:0] correction;
  logic        correction_ready;
  logic        correction_request;
  logic        correction_taken;
  logic [31:0] position_x;
  logic [31:0] position_y;

  // Fusion to error former
  logic        coord_done;
  logic        coord_window;
  logic        coord_first;
  logic [191:0] coord_pair;

  // Error former
  logic        error_valid;
  logic        error_window;
  logic        error_first;
  logic [17:0] error_x;
  logic [17:0] error_y;
  logic [17:0] error_rz;

  // Scan window
  logic        scan_active;
  logic        scan_close;
  logic        pipe_idle;

  // Metrics to ILC
  logic        bin_frame;
  logic        bin_frame_first;
  logic [3:0]  bin_frame_index;
  logic [9:0]  bin_index;
  logic        bin_end;
  logic [21:0] bin_sum_x;
  logic [21:0] bin_sum_y;
  logic [21:0] bin_sum_rz;
  logic [2:0]  bin_size_log;
  logic        bin_scan_end;
  logic [9:0]  bin_scan_bins;

  // Configuration
  logic [15:0] cfg_idle_holdoff;
  logic [31:0] cfg_grid_origin_x;
  logic [31:0] cfg_grid_origin_y;
  logic [4:0]  cfg_grid_shift;
  logic [2:0]  cfg_bin_size_log;
  logic [3:0]  cfg_window_log;
  logic        cfg_learn_enable;
  logic [15:0] cfg_ilc_gain;
  logic [8:0]  cfg_ilc_lead;
  logic        cfg_playback_page;

  // Memory access from the register file
  logic [4:0]  mem_request;
  logic [8:0]  mem_addr;
  logic        mem_write;
  logic [63:0] mem_wdata;
  logic        mem_ack_coef;
  logic        mem_ack_map;
  logic        mem_ack_page;
  logic [63:0] mem_rdata_coef;
  logic [63:0] mem_rdata_map;
  logic [63:0] mem_rdata_page;

  // Events counted in the register file
  logic        event_frame;
  logic        event_abort;
  logic        event_drop;
  logic        event_span;
  logic        event_end_ignored;
  logic        event_bin_drop;
  logic        event_overrun;
  logic        event_swap;
  logic        ilc_copy_busy;

  // Wake and busy terms, each from a register
  logic        ingress_wake;
  logic        ingress_busy;
  logic        fusion_busy;
  logic        error_busy;
  logic        grid_busy;
  logic        metrics_wake;
  logic        metrics_busy;
  logic        ilc_busy;
  logic        regs_wake;
  logic        regs_busy;
  logic        fab_active;
  logic        root_enable;

  // -------------------------------------------------------------------------
  // Gate enables
  // -------------------------------------------------------------------------

  // Every term is a register output, so each enable has a full period
  logic enable_ingress;
  logic enable_fusion;
  logic enable_error;
  logic enable_regs;
  logic enable_grid;
  logic enable_metrics;
  logic enable_ilc;
  logic any_event;

  assign any_event      = event_frame | event_abort | event_drop | event_span |
                          event_end_ignored | event_bin_drop | event_overrun | event_swap;
  assign enable_ingress = ingress_wake | ingress_busy | bank_done | stale_abort;
  assign enable_fusion  = fusion_busy | (|bank_written) | bank_abort | mem_request[0] |
                          error_valid;
  assign enable_error   = error_busy | coord_done;
  assign enable_regs    = regs_busy | any_event | mem_ack_coef | mem_ack_map | mem_ack_page;
  assign enable_grid    = scan_active | grid_busy | correction_request | correction_taken |
                          mem_request[1] | mem_request[2];
  assign enable_metrics = scan_active | metrics_busy | error_valid | scan_close;
  assign enable_ilc     = scan_active | ilc_busy | bin_frame | bin_end | bin_scan_end |
                          mem_request[3] | mem_request[4];
  assign pipe_idle      = ~fusion_busy & ~error_busy;

  berm_clock u_clock (
    .clk_comp          (clk_comp),
    .clk_fab           (clk_fab),
    .rst_comp_n        (rst_comp_n),
    .rst_fab_n         (rst_fab_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .seq_scan_start    (seq_scan_start),
    .seq_scan_end      (seq_scan_end),
    .strobe_start      (strobe_start),
    .strobe_end        (strobe_end),
    .strobe_take       (strobe_take),
    .idle_holdoff      (cfg_idle_holdoff),
    .wake_terms        ({ingress_wake, ingress_busy, fusion_busy, error_busy, grid_busy,
                         metrics_wake, metrics_busy, ilc_busy, regs_wake, regs_busy}),
    .enable_ingress    (enable_ingress),
    .enable_fusion     (enable_fusion),
    .enable_error      (enable_error),
    .enable_regs       (enable_regs),
    .enable_grid       (enable_grid),
    .enable_metrics    (enable_metrics),
    .enable_ilc        (enable_ilc),
    .ahb_hsel          (ahb_hsel),
    .fab_active        (fab_active),
    .clk_ingress       (clk_ingress),
    .clk_fusion        (clk_fusion),
    .clk_error         (clk_error),
    .clk_regs          (clk_regs),
    .clk_grid          (clk_grid),
    .clk_metrics       (clk_metrics),
    .clk_ilc           (clk_ilc),
    .clk_fab_slave     (clk_fab_slave),
    .rst_n             (rst_n),
    .rst_fab_sync_n    (rst_fab_sync_n),
    .root_enable       (root_enable)
  );

  // -------------------------------------------------------------------------
  // Units
  // -------------------------------------------------------------------------

  berm_ingress u_ingress (
    .clk_aon           (clk_comp),
    .clk               (clk_ingress),
    .rst_n             (rst_n),
    .sns_valid         (sns_valid),
    .sns_ready         (sns_ready),
    .sns_tag           (sns_tag),
    .sns_data          (sns_data),
    .strobe_start      (strobe_start),
    .strobe_end        (strobe_end),
    .strobe_take       (strobe_take),
    .bank_written      (bank_written),
    .bank_count        (bank_count),
    .bank_window       (bank_window),
    .bank_first        (bank_first),
    .bank_stale        (bank_stale),
    .bank_abort        (bank_abort),
    .bank_abort_index  (bank_abort_index),
    .bank_done         (bank_done),
    .stale_abort       (stale_abort),
    .read_bank         (read_bank),
    .read_tag          (read_tag),
    .read_word         (read_word),
    .correction        (correction),
    .scan_active       (scan_active),
    .scan_close        (scan_close),
    .pipe_idle         (pipe_idle),
    .event_abort       (event_abort),
    .event_drop        (event_drop),
    .event_span        (event_span),
    .event_end_ignored (event_end_ignored),
    .wake              (ingress_wake),
    .busy              (ingress_busy)
  );

  berm_fusion #(
    .LANES (LANES)
  ) u_fusion (
    .clk                (clk_fusion),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bank_written       (bank_written),
    .bank_count         (bank_count),
    .bank_window        (bank_window),
    .bank_first         (bank_first),
    .bank_stale         (bank_stale),
    .bank_abort         (bank_abort),
    .bank_abort_index   (bank_abort_index),
    .bank_done          (bank_done),
    .stale_abort        (stale_abort),
    .read_bank          (read_bank),
    .read_tag           (read_tag),
    .read_word          (read_word),
    .correction_ready   (correction_ready),
    .correction_request (correction_request),
    .correction_taken   (correction_taken),
    .position_x         (position_x),
    .position_y         (position_y),
    .coord_done         (coord_done),
    .coord_window       (coord_window),
    .coord_first        (coord_first),
    .coord_pair         (coord_pair),
    .error_valid        (error_valid),
    .error_x            (error_x),
    .error_y            (error_y),
    .error_rz           (error_rz),
    .srv_valid          (srv_valid),
    .srv_tag            (srv_tag),
    .srv_data           (srv_data),
    .mem_request        (mem_request[0]),
    .mem_addr           (mem_addr[5:0]),
    .mem_write          (mem_write),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack_coef),
    .mem_rdata          (mem_rdata_coef),
    .event_frame        (event_frame),
    .busy               (fusion_busy)
  );

  berm_error u_error (
    .clk           (clk_error),
    .rst_n         (rst_n),
    .coord_done    (coord_done),
    .coord_window  (coord_window),
    .coord_first   (coord_first),
    .coord_pair    (coord_pair),
    .error_valid   (error_valid),
    .error_window  (error_window),
    .error_first   (error_first),
    .error_x       (error_x),
    .error_y       (error_y),
    .error_rz      (error_rz),
    .busy          (error_busy)
  );

  berm_grid u_grid (
    .clk                (clk_grid),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .correction_request (correction_request),
    .correction_taken   (correction_taken),
    .correction_ready   (correction_ready),
    .correction         (correction),
    .position_x         (position_x),
    .position_y         (position_y),
    .origin_x           (cfg_grid_origin_x),
    .origin_y           (cfg_grid_origin_y),
    .grid_shift         (cfg_grid_shift),
    .mem_request        (mem_request[2:1]),
    .mem_addr           (mem_addr),
    .mem_write          (mem_write),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack_map),
    .mem_rdata          (mem_rdata_map),
    .busy               (grid_busy)
  );

  berm_metrics u_metrics (
    .clk_aon         (clk_comp),
    .clk             (clk_metrics),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .error_valid     (error_valid),
    .error_window    (error_window),
    .error_first     (error_first),
    .error_x         (error_x),
    .error_y         (error_y),
    .error_rz        (error_rz),
    .scan_close      (scan_close),
    .cfg_bin_size_log (cfg_bin_size_log),
    .cfg_window_log  (cfg_window_log),
    .met_valid       (met_valid),
    .met_ready       (met_ready),
    .met_tag         (met_tag),
    .met_data        (met_data),
    .bin_frame       (bin_frame),
    .bin_frame_first (bin_frame_first),
    .bin_frame_index (bin_frame_index),
    .bin_index       (bin_index),
    .bin_end         (bin_end),
    .bin_sum_x       (bin_sum_x),
    .bin_sum_y       (bin_sum_y),
    .bin_sum_rz      (bin_sum_rz),
    .bin_size_log    (bin_size_log),
    .bin_scan_end    (bin_scan_end),
    .bin_scan_bins   (bin_scan_bins),
    .event_bin_drop  (event_bin_drop),
    .wake            (metrics_wake),
    .busy            (metrics_busy)
  );

  berm_ilc u_ilc (
    .clk              (clk_ilc),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bin_frame        (bin_frame),
    .bin_frame_first  (bin_frame_first),
    .bin_frame_index  (bin_frame_index),
    .bin_index        (bin_index),
    .bin_end          (bin_end),
    .bin_sum_x        (bin_sum_x),
    .bin_sum_y        (bin_sum_y),
    .bin_sum_rz       (bin_sum_rz),
    .bin_size_log     (bin_size_log),
    .bin_scan_end     (bin_scan_end),
    .bin_scan_bins    (bin_scan_bins),
    .cfg_learn_enable (cfg_learn_enable),
    .cfg_gain         (cfg_ilc_gain),
    .cfg_lead         (cfg_ilc_lead),
    .cfg_playback_page (cfg_playback_page),
    .ff_valid         (ff_valid),
    .ff_data          (ff_data),
    .mem_request      (mem_request[4:3]),
    .mem_addr         (mem_addr),
    .mem_write        (mem_write),
    .mem_wdata        (mem_wdata),
    .mem_ack          (mem_ack_page),
    .mem_rdata        (mem_rdata_page),
    .event_overrun    (event_overrun),
    .event_swap       (event_swap),
    .copy_busy        (ilc_copy_busy),
    .busy             (ilc_busy)
  );

  berm_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_aon            (clk_comp),
    .clk                (clk_regs),
    .rst_n              (rst_n),
    .clk_fab            (clk_fab),
    .clk_fab_slave      (clk_fab_slave),
    .rst_fab_n          (rst_fab_n),
    .rst_fab_sync_n     (rst_fab_sync_n),
    .test_mode          (test_mode),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .fab_active         (fab_active),
    .cfg_idle_holdoff   (cfg_idle_holdoff),
    .cfg_grid_origin_x  (cfg_grid_origin_x),
    .cfg_grid_origin_y  (cfg_grid_origin_y),
    .cfg_grid_shift     (cfg_grid_shift),
    .cfg_bin_size_log   (cfg_bin_size_log),
    .cfg_window_log     (cfg_window_log),
    .cfg_learn_enable   (cfg_learn_enable),
    .cfg_ilc_gain       (cfg_ilc_gain),
    .cfg_ilc_lead       (cfg_ilc_lead),
    .cfg_playback_page  (cfg_playback_page),
    .mem_request        (mem_request),
    .mem_addr           (mem_addr),
    .mem_write          (mem_write),
    .mem_wdata          (mem_wdata),
    .mem_ack            ({mem_ack_page, mem_ack_map, mem_ack_coef}),
    .mem_rdata_coef     (mem_rdata_coef),
    .mem_rdata_map      (mem_rdata_map),
    .mem_rdata_page     (mem_rdata_page),
    .event_frame        (event_frame),
    .event_abort        (event_abort),
    .event_drop         (event_drop),
    .event_span         (event_span),
    .event_end_ignored  (event_end_ignored),
    .event_bin_drop     (event_bin_drop),
    .event_overrun      (event_overrun),
    .event_swap         (event_swap),
    .status_scan_active (scan_active),
    .status_copy_busy   (ilc_copy_busy),
    .status_root_enable (root_enable),
    .wake               (regs_wake),
    .busy               (regs_busy)
  );

  // -------------------------------------------------------------------------
  // Scan ports
  // -------------------------------------------------------------------------

  // Chains are stitched after placement, which rewires scan_out
  assign scan_out = 8'd0;

`ifndef SYNTHESIS
  // -------------------------------------------------------------------------
  // Power intent
  // -------------------------------------------------------------------------

  // The grid gate is open inside a scan window, while the grid is busy, for a
  // correction and for a bus access to a map, and at no other time
  a_grid_gate_needed: assert property (@(posedge clk_comp)
      scan_active || grid_busy || correction_request || correction_taken || (|mem_request[2:1])
      |-> enable_grid)
    else $error("grid gate closed in a cycle that needs it");

  a_grid_gate_idle: assert property (@(posedge clk_comp)
      enable_grid
      |-> scan_active || grid_busy || correction_request || correction_taken || (|mem_request[2:1]))
    else $error("grid gate open in a cycle that needs no grid clock");
`endif

endmodule
