`timescale 1ns/1ps

module power_harness;

  coastline_npu_tb bench ();

  // ACTIVITY WINDOW
  // With +dump_file, the design's activity from +dump_start_ns to +dump_end_ns is written, and
  // the run ends there. Without it, the bench runs alone.
  string dump_file;
  real dump_start_ns;
  real dump_end_ns;

  initial begin : window
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ns=%f", dump_start_ns) || !$value$plusargs("dump_end_ns=%f", dump_end_ns) ||
          dump_end_ns <= dump_start_ns) begin
        $display("POWER HARNESS: +dump_start_ns and +dump_end_ns must give a window");
        $finish;
      end
      #(dump_start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_end_ns - dump_start_ns);
      $dumpflush;
      $display("POWER HARNESS: window %0.3f to %0.3f ns written", dump_start_ns, dump_end_ns);
      $finish;
    end
  end

endmodule
