// Beam lookup macro, 256 words of 32 bits.
module sic_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // The macro is held off during scan shift, and by hold after it and in reset. Its write strobe
  // needs no gate of its own, since the macro ignores it while ce is low.
  fakeram7_256x32 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable & ~scan_en & ~hold)
  );

endmodule
