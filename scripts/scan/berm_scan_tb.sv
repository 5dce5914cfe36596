// ---------------------------------------------------------------------------
// berm_scan_tb.sv    Shift-mode pattern through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module berm_scan_tb;

  localparam int  CHAINS       = 8;
  localparam real SHIFT_PERIOD = 40.0;

  // Bits shifted past the longest chain, so every register holds pattern data
  localparam int  EXTRA_BITS   = 64;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic clk_comp = 1'b0;
  logic clk_fab  = 1'b0;

  always #(SHIFT_PERIOD / 2.0) clk_comp = ~clk_comp;
  always #(SHIFT_PERIOD / 2.0) clk_fab  = ~clk_fab;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic        rst_comp_n = 1'b1;
  logic        rst_fab_n  = 1'b1;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [7:0]  scan_in    = 8'd0;
  logic [7:0]  scan_out;

  logic        sns_ready;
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

  berm_sec dut (
    .clk_comp       (clk_comp),
    .clk_fab        (clk_fab),
    .rst_comp_n     (rst_comp_n),
    .rst_fab_n      (rst_fab_n),
    .sns_valid      (1'b0),
    .sns_ready      (sns_ready),
    .sns_tag        (4'd0),
    .sns_data       (32'd0),
    .seq_scan_start (1'b0),
    .seq_scan_end   (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (16'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .srv_valid      (srv_valid),
    .srv_tag        (srv_tag),
    .srv_data       (srv_data),
    .ff_valid       (ff_valid),
    .ff_data        (ff_data),
    .met_valid      (met_valid),
    .met_ready      (1'b0),
    .met_tag        (met_tag),
    .met_data       (met_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Chain settings
  // -------------------------------------------------------------------------

  int          length [CHAINS];
  bit          invert [CHAINS];
  int          bits   [CHAINS];
  int          longest;
  int          seed;
  longint unsigned random_state;

  function automatic bit random_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[40];
  endfunction

  // -------------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------------

  // A one walks across the chains, then a zero, then random bits, so a
  // swapped or shortened chain shows as a mismatch
  bit pattern [CHAINS][$];

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain].delete();
      for (int step = 0; step < CHAINS; step++)
        pattern[chain].push_back(step == chain);
      for (int step = 0; step < CHAINS; step++)
        pattern[chain].push_back(step != chain);
      while (pattern[chain].size() < bits[chain])
        pattern[chain].push_back(random_bit());
    end
  endtask

  // -------------------------------------------------------------------------
  // Shift and compare
  // -------------------------------------------------------------------------

  int mismatches [CHAINS];
  int unknown    [CHAINS];
  int first_bad  [CHAINS];
  int cycles;

  initial begin
    int          failed;
    int          index;
    logic        expected;

    // Settings
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]))
        $fatal(1, "SCAN FAIL: no +length_%0d", chain);
      name = $sformatf("invert_%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain]))
        invert[chain] = 1'b0;
      if (length[chain] < 1)
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
      if (length[chain] > longest)
        longest = length[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain]       = longest + EXTRA_BITS;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      first_bad[chain]  = -1;
    end
    make_patterns();
    cycles = longest + bits[0];

    // Cycle k drives bit k before its rising edge, and after that edge the
    // last register of a chain of length L holds bit k - L + 1
    @(negedge clk_comp);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (cycle < bits[chain]) ? pattern[chain][cycle] : random_bit();

      @(posedge clk_comp);
      @(negedge clk_comp);

      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - length[chain] + 1;
        if (index < 0 || index >= bits[chain])
          continue;
        expected = pattern[chain][index] ^ invert[chain];
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
        end else begin
          continue;
        end
        if (first_bad[chain] < 0) begin
          first_bad[chain] = index;
          $display("SCAN chain %0d: bit %0d came out as %b after %0d clocks, expected %b",
                   chain, index, scan_out[chain], length[chain], expected);
        end
      end
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = mismatches[chain] == 0 && unknown[chain] == 0;
      if (!good)
        failed++;
      $display("SCAN chain %0d length %0d bits %0d mismatches %0d unknown %0d first %0d %s",
               chain, length[chain], bits[chain], mismatches[chain], unknown[chain],
               first_bad[chain], good ? "PASS" : "FAIL");
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d chains", failed);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS: %0d chains, %0d shift clocks", CHAINS, cycles);
    end
    $finish;
  end

endmodule
