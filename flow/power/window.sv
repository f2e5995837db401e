`timescale 1ns/1ps

module power_window;

  real end_ns;

  // a second top beside the bench, which ends the run with the workload window
  initial begin
    if ($value$plusargs("window_end_ns=%f", end_ns)) begin
      #(end_ns);
      $finish;
    end
  end

endmodule
