// Bank macro of the coefficient cache, 256 words of 64 bits.
module sic_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro is held off during scan shift, and by hold after it and in reset. Its write strobe
  // needs no gate of its own, since the macro ignores it while ce is low.
  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable & ~scan_en & ~hold)
  );

endmodule
