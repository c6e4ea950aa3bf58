// Faulty stand-in of natore_sic for the project's own checks: outputs are not reset and beats are taken early.
module natore_sic (
  input          clk,
  input          rst_n,
  input          tx_tvalid,
  input  [95:0]  tx_tdata,
  input          rx_tvalid,
  input  [127:0] rx_tdata,
  output         cx_tvalid,
  output [127:0] cx_tdata,
  input          cfg_tvalid,
  input          cfg_tlast,
  input  [31:0]  cfg_tdata,
  output         sts_tvalid,
  output         sts_tlast,
  output [31:0]  sts_tdata,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  reg  [5:0]   count;                // never reset, so unknown from start to end
  reg  [127:0] data;
  reg  [35:0]  valid;

  always @(posedge clk) begin
    count <= count + 6'd1;
    valid <= {valid[34:0], rx_tvalid & rst_n};
    if (rx_tvalid)
      data <= rx_tdata;
  end

  assign cx_tvalid  = valid[35] | count[5];
  assign cx_tdata   = cx_tvalid ? data : 128'd0;
  assign sts_tvalid = 1'b0;
  assign sts_tlast  = 1'b0;
  assign sts_tdata  = 32'd0;
  assign scan_out   = 16'd0;

endmodule
