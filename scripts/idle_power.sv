`timescale 1ns/1ps

module idle_power_bench;

  rtu_tb bench();

  // The simulator's SAIF writer counts a spurious toggle on every bit that is
  // high when recording starts, and books the time before it as low. Both
  // runs of a window start recording at the same time and stop at its two
  // edges, so that their difference is the window and the start cancels.
  real from_ns;
  real cut_ns;
  string saif;

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_cut_ns=%f", cut_ns)
        && $value$plusargs("power_saif=%s", saif)) begin
      #(from_ns);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      #(cut_ns - from_ns);
      $display("POWER CUT %0.3f", $realtime);
      $finish;
    end
  end

endmodule
