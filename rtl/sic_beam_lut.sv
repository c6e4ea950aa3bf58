// Beam lookup table: one read for each switch, and the LUT_WRITE and LUT_READ accesses.
module sic_beam_lut (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sram_hold,

  input  logic        beam_cmd,
  input  logic [7:0]  beam_id,
  input  logic        lut_req,
  input  logic        lut_we,
  input  logic [7:0]  lut_addr,
  input  logic [31:0] lut_wdata,
  output logic        lut_rvalid,
  output logic [31:0] lut_rdata,

  output logic        lookup_valid,
  output logic [27:0] lookup_word,    // bits 31:28 are only checked here
  output logic        lookup_good
);

  // CLOCK GATE

  // The command pulses of the configuration unit are register outputs and
  // open the gate for the macro access in the next edge, so a LUT_READ
  // returns two edges after its request.
  logic switch_read;
  logic host_read;
  logic word_for_switch;
  logic gclk;

  sic_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | beam_cmd | lut_req | switch_read | host_read | word_for_switch | lookup_valid | lut_rvalid),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  // MACRO

  logic [31:0] read_data;

  sic_sram_256x32 u_sram (
    .clk        (gclk),
    .scan_en    (scan_en),
    .hold       (sram_hold),
    .enable     (beam_cmd | lut_req),
    .write      (lut_req & lut_we & ~beam_cmd),
    .address    (beam_cmd ? beam_id : lut_addr),
    .write_data (lut_wdata),
    .read_data  (read_data)
  );

  // READ WORD

  logic [31:0] raw_word;

  always_ff @(posedge gclk) begin
    if (rst) begin
      switch_read <= 1'b0;
      host_read <= 1'b0;
      word_for_switch <= 1'b0;
      lut_rvalid <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      switch_read <= beam_cmd;
      host_read <= lut_req & ~lut_we & ~beam_cmd;
      word_for_switch <= switch_read;
      lut_rvalid <= host_read;
      lookup_valid <= word_for_switch;
    end
  end

  // the macro output is valid only in the cycle after the read
  always_ff @(posedge gclk) begin
    if (switch_read | host_read)
      raw_word <= read_data;
  end

  assign lut_rdata = raw_word;

  // GOOD WORD CHECK

  logic [2:0] check;
  logic       good;

  assign check = {^raw_word[28:26], ^raw_word[25:10], ^raw_word[9:0]};
  assign good = raw_word[28] & (raw_word[31:29] == check) & (raw_word[25:10] <= 16'h8000);

  always_ff @(posedge gclk) begin
    if (word_for_switch) begin
      lookup_word <= raw_word[27:0];
      lookup_good <= good;
    end
  end

endmodule
