// ---------------------------------------------------------------------------
// berm_power_dump.sv    Activity dump around the unchanged testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module berm_power_dump;

  berm_sec_tb u_bench ();

  // ---------------------------------------------------------------------------
  // Dump window
  // ---------------------------------------------------------------------------

  string  dump_file;
  longint dump_start_ns;
  longint dump_stop_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ns=%d", dump_start_ns))
        dump_start_ns = 0;
      if (!$value$plusargs("dump_stop_ns=%d", dump_stop_ns))
        dump_stop_ns = 0;

      $dumpfile(dump_file);
      #(dump_start_ns);
      $dumpvars(0, u_bench.dut);

      // Nothing after the window is measured, so the run ends there
      if (dump_stop_ns > dump_start_ns) begin
        #(dump_stop_ns - dump_start_ns);
        $dumpflush;
        $finish;
      end
    end
  end

endmodule
