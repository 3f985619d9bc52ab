// Testbench run with its activity dumped over one measured window
`timescale 1ns / 1ps

module isp_power_tb;
  isp_tb bench ();

  real begin_ns;
  real end_ns;
  string activity_file = "activity.saif";

  // The dump opens at the window's start and the run stops at its end, so the
  // toggle counts cover the window alone. The dump's duration and low times
  // still count from time zero, and the power script moves them to the
  // window. Without a window the bench runs whole and dumps nothing.
  initial begin
    if ($value$plusargs("window_begin_ns=%f", begin_ns) && $value$plusargs("window_end_ns=%f", end_ns)) begin
      void'($value$plusargs("activity=%s", activity_file));
      if (end_ns <= begin_ns) begin
        $fatal(1, "empty activity window %0.1f to %0.1f ns", begin_ns, end_ns);
      end
      #(begin_ns);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      $display("ACTIVITY begin %0d ns", longint'($realtime));
      #(end_ns - begin_ns);
      $display("ACTIVITY end %0d ns", longint'($realtime));
      $finish;
    end
  end
endmodule
