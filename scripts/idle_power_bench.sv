// Workload bench of tdi_top with a VCD dump over one window
`timescale 1ns/1ps

module idle_power_bench;

  tdi_tb bench ();

  // +window_from_ns, +window_to_ns and +window_vcd start the dump at the first time
  // and end the run at the second. Without them the bench runs to its own end.
  real from_ns;
  real to_ns;
  string vcd_file;

  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)
        && $value$plusargs("window_vcd=%s", vcd_file)) begin
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("WINDOW %0.1f %0.1f", from_ns, $realtime);
      $finish;
    end
  end

endmodule
