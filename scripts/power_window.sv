// Ends a bench run at the close of its power window, so the activity covers the window alone.
`timescale 1ns/1ps

module power_window;

  real to_ns;

  initial begin
    if (!$value$plusargs("window_to_ns=%f", to_ns)) begin
      $display("WINDOW ERROR no +window_to_ns");
      $finish(0);
    end
    #(to_ns);
    $display("WINDOW END %0.1f ns", $realtime);
    $finish(0);
  end

endmodule
