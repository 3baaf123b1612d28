// Dumps the partition under test over the power window.
`timescale 1ns/1ps
module power_window;

  real from_ns;
  real to_ns;
  string dump_file;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
        || !$value$plusargs("power_vcd=%s", dump_file)) begin
      $display("POWER WINDOW needs +power_from_ns, +power_to_ns and +power_vcd");
      $finish;
    end
    #(from_ns);
    $dumpfile(dump_file);
    // The second level holds the pins of every cell, by which the estimate
    // takes their activity.
    $dumpvars(2, nrfe_tb.dut.u_camera0);
    $display("POWER WINDOW opened at %0.1f ns", $realtime);
    #(to_ns - from_ns);
    $dumpoff;
    $display("POWER WINDOW closed at %0.1f ns", $realtime);
  end

endmodule
