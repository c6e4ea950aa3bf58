// Simulation model of the 256x32 SRAM macro for the project's own runs.
// Writes replace the word, reads return the old word, and a cycle without ce leaves rd_out unknown.
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else
      rd_out <= 32'bx;
  end

endmodule
