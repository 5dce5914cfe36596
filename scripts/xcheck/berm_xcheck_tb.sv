// ---------------------------------------------------------------------------
// berm_xcheck_tb.sv    Unknown outputs after reset, from an X start
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module berm_xcheck_tb;

  localparam real         COMP_PERIOD = 8.333;
  localparam real         FAB_PERIOD  = 20.0;
  localparam logic [15:0] ADDRESS_ID  = 16'h0000;
  localparam logic [15:0] COEF_BASE   = 16'h1000;
  localparam int          COEF_WORDS  = 48;
  localparam int          IDLE_CYCLES = 400;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic clk_comp = 1'b0;
  logic clk_fab  = 1'b0;

  always #(COMP_PERIOD / 2.0) clk_comp = ~clk_comp;

  // Fabric edges are offset so that they never meet compute edges
  initial begin
    #3.0;
    forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  // Resets start unknown, like every register inside
  logic        rst_comp_n;
  logic        rst_fab_n;
  logic        sns_valid      = 1'b0;
  logic        sns_ready;
  logic [3:0]  sns_tag        = 4'd0;
  logic [31:0] sns_data       = 32'd0;
  logic        ahb_hsel       = 1'b0;
  logic [15:0] ahb_haddr      = 16'd0;
  logic [1:0]  ahb_htrans     = 2'b00;
  logic        ahb_hwrite     = 1'b0;
  logic [31:0] ahb_hwdata     = 32'd0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        srv_valid;
  logic [3:0]  srv_tag;
  logic [31:0] srv_data;
  logic        ff_valid;
  logic [47:0] ff_data;
  logic        met_valid;
  logic [1:0]  met_tag;
  logic [31:0] met_data;
  logic [7:0]  scan_out;

  berm_sec dut (
    .clk_comp       (clk_comp),
    .clk_fab        (clk_fab),
    .rst_comp_n     (rst_comp_n),
    .rst_fab_n      (rst_fab_n),
    .sns_valid      (sns_valid),
    .sns_ready      (sns_ready),
    .sns_tag        (sns_tag),
    .sns_data       (sns_data),
    .seq_scan_start (1'b0),
    .seq_scan_end   (1'b0),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .srv_valid      (srv_valid),
    .srv_tag        (srv_tag),
    .srv_data       (srv_data),
    .ff_valid       (ff_valid),
    .ff_data        (ff_data),
    .met_valid      (met_valid),
    .met_ready      (1'b1),
    .met_tag        (met_tag),
    .met_data       (met_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Bus ready comes from the slave in its own data phase, else a default slave
  logic data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  typedef enum int {
    SNS_READY, SRV_VALID, FF_VALID, MET_VALID, HREADYOUT, HRESP,
    SRV_WORD, FF_DATA, MET_WORD, HRDATA, OUTPUTS
  } output_t;

  string  output_name [OUTPUTS] = '{"sns_ready", "srv_valid", "ff_valid", "met_valid",
                                    "ahb_hreadyout", "ahb_hresp", "srv_tag/srv_data",
                                    "ff_data", "met_tag/met_data", "ahb_hrdata"};
  int     samples     [OUTPUTS];
  int     unknown     [OUTPUTS];
  bit     checking  = 1'b0;
  int     srv_words = 0;

  function automatic void sample(input output_t which, input bit is_unknown);
    samples[which]++;
    if (!is_unknown)
      return;
    if (unknown[which] == 0)
      $display("XCHECK %s unknown at %0.3f ns", output_name[which], $realtime);
    unknown[which]++;
  endfunction

  // Outputs are sampled mid-cycle, where every register output has settled
  always @(negedge clk_comp) begin
    if (checking) begin
      sample(SNS_READY, $isunknown(sns_ready));
      sample(SRV_VALID, $isunknown(srv_valid));
      sample(FF_VALID,  $isunknown(ff_valid));
      sample(MET_VALID, $isunknown(met_valid));
      if (srv_valid === 1'b1) begin
        sample(SRV_WORD, $isunknown({srv_tag, srv_data}));
        srv_words++;
      end
      if (ff_valid === 1'b1)
        sample(FF_DATA, $isunknown(ff_data));
      if (met_valid === 1'b1)
        sample(MET_WORD, $isunknown({met_tag, met_data}));
    end
  end

  always @(negedge clk_fab) begin
    if (checking) begin
      sample(HREADYOUT, $isunknown(ahb_hreadyout));
      sample(HRESP,     $isunknown(ahb_hresp));
    end
  end

  // -------------------------------------------------------------------------
  // Bus transfers
  // -------------------------------------------------------------------------

  int bus_errors = 0;

  // One single transfer, so the address phase never waits. Every decision is
  // taken at a falling edge, where the registered outputs of a zero-delay
  // netlist have settled.
  task automatic bus_transfer(input bit write, input logic [15:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata);
    int waits;

    // Address phase
    @(negedge clk_fab);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;

    // Data phase, which ends at the first rising edge with ahb_hreadyout high
    @(negedge clk_fab);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    data_phase = 1'b1;
    waits      = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 200) begin
      @(negedge clk_fab);
      waits++;
    end
    rdata = ahb_hrdata;
    if (!write && ahb_hresp === 1'b0)
      sample(HRDATA, $isunknown(ahb_hrdata));
    if (waits >= 200 || ahb_hresp !== 1'b0) begin
      bus_errors++;
      $display("XCHECK bus %s 0x%04h ended with hresp %b after %0d waits",
               write ? "write" : "read", address, ahb_hresp, waits);
    end

    @(negedge clk_fab);
    data_phase = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Sensor frame
  // -------------------------------------------------------------------------

  // A word is offered at a falling edge only while sns_ready is high, so it
  // is taken at the next rising edge
  task automatic send_frame();
    int tag;
    tag = 0;
    while (tag < 16) begin
      @(negedge clk_comp);
      sns_valid = sns_ready === 1'b1;
      if (sns_valid) begin
        sns_tag  = 4'(tag);
        sns_data = 32'(1000 * (tag + 1) - 7000);
        tag++;
      end
    end
    @(negedge clk_comp);
    sns_valid = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  // The run needs about 22 us, so a stuck handshake ends it here
  initial begin
    #100us;
    $display("XCHECK FAIL: time-out at %0.0f ns", $realtime);
    $error("time-out");
    $finish;
  end

  initial begin
    logic [31:0] id;
    logic [31:0] unused;
    int          unknown_at_start;
    int          failed;

    foreach (samples[which]) begin
      samples[which] = 0;
      unknown[which] = 0;
    end

    // Unknown start, then both resets
    #20.0;
    unknown_at_start = $countones({$isunknown(sns_ready), $isunknown(srv_valid), $isunknown(ff_valid),
                         $isunknown(met_valid), $isunknown(ahb_hreadyout), $isunknown(ahb_hresp)});
    $display("XCHECK %0d of 6 control outputs unknown before reset", unknown_at_start);
    rst_comp_n = 1'b0;
    rst_fab_n  = 1'b0;
    repeat (8) @(posedge clk_fab);

    // Release, with checks from here on
    @(posedge clk_comp);
    #1.0;
    rst_comp_n = 1'b1;
    rst_fab_n  = 1'b1;
    checking   = 1'b1;
    $display("XCHECK reset released at %0.3f ns", $realtime);

    // Compute-ready flag crosses to the fabric
    repeat (20) @(posedge clk_fab);
    bus_transfer(1'b0, ADDRESS_ID, 32'd0, id);
    $display("XCHECK ID register reads 0x%08h", id);

    // Coefficients, so that the frame reads known values from the macro
    for (int word = 0; word < COEF_WORDS; word++) begin
      bus_transfer(1'b1, COEF_BASE + 16'(8 * word), {16'(word + 1), 16'(word + 2)}, unused);
      bus_transfer(1'b1, COEF_BASE + 16'(8 * word + 4), {16'(word + 3), 16'(word + 4)}, unused);
    end

    send_frame();
    repeat (IDLE_CYCLES) @(posedge clk_comp);
    checking = 1'b0;

    // Report
    failed = 0;
    foreach (samples[which]) begin
      $display("XCHECK output %s samples %0d unknown %0d", output_name[which], samples[which],
               unknown[which]);
      if (unknown[which] != 0)
        failed++;
    end
    $display("XCHECK servo words %0d, bus errors %0d", srv_words, bus_errors);

    // A data check that never sampled has checked nothing
    if (samples[HRDATA] == 0 || samples[SRV_WORD] == 0) begin
      $display("XCHECK FAIL: read data or servo words never sampled");
      $error("data outputs not exercised");
    end else if (failed != 0 || bus_errors != 0) begin
      $display("XCHECK FAIL: %0d outputs unknown, %0d bus errors", failed, bus_errors);
      $error("unknown outputs after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
