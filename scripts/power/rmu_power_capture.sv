// Activity capture in the testbench
`timescale 1ns/1ps
module rmu_power_capture;

  real   from_ns;
  real   to_ns;
  string activity_file;

  // Dump the design between two times of the run, then stop
  // Without +power_file the bench runs alone, to print its window times. With it, the run is cut at the window's
  // end because nothing after it counts, and the bench's verdict comes from the sign-off runs.
  initial begin
    if ($value$plusargs("power_file=%s", activity_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("power: +power_file needs +power_from_ns and +power_to_ns");
        $finish;
      end
      #(from_ns);
      $display("power: activity from %.1f ns", $realtime);
      $dumpfile(activity_file);
      $dumpvars(0, rmu_tb.dut);
      #(to_ns - from_ns);
      $display("power: activity to %.1f ns", $realtime);
      $dumpflush;
      $finish;
    end
  end

endmodule

bind rmu_tb rmu_power_capture u_power_capture ();
