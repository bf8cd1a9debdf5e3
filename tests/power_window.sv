// Activity window of the power check

`timescale 1ns/1ps

module power_window;

  real to_ns;

  // End the run where the bench's steady-state window closes, so that the activity stops there.
  initial begin
    if ($value$plusargs("activity_to_ns=%f", to_ns)) begin
      #(to_ns);
      $display("power: activity window closed at %0t", $realtime);
      $finish;
    end
  end

endmodule
