// Runs the top-level testbench and dumps the design's activity over a window
`timescale 1ns/1ps

module power_window;

  rsc_tb bench ();

  real from_ns;
  real to_ns;
  string vcd;
  bit beat_seen;

  // marks the first beat offered on any receive port
  always @(posedge bench.clk) begin
    if (!beat_seen && bench.rx_tvalid != 4'd0) begin
      beat_seen = 1'b1;
      $display("POWER first beat at %0.1f ns", $realtime);
    end
  end

  // Without +power_vcd the bench runs to its own end. With it, the run ends
  // once the window is dumped.
  initial begin
    if ($value$plusargs("power_vcd=%s", vcd)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $fatal(1, "power window: +power_from_ns and +power_to_ns must give a window");
      end
      #(from_ns);
      $dumpfile(vcd);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER window %0.1f to %0.1f ns in %s", from_ns, to_ns, vcd);
      $finish;
    end
  end

endmodule
