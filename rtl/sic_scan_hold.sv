// Holds the SRAM macros off from a scan shift until the synchronised reset has cleared their requests.
module sic_scan_hold (
  input  logic clk,
  input  logic scan_en,
  input  logic rst,
  output logic hold
);

  // This flop is kept off the scan chains, so that a shift cannot leave it low. It is set in every
  // shift edge and cleared in the first edge of the synchronised reset, the edge that clears every
  // register from which a macro enable is decoded.
  logic shifted;

  always_ff @(posedge clk)
    shifted <= scan_en | (shifted & ~rst);

  assign hold = shifted;

endmodule
