// Receive buffer, pass start, saturating subtraction and cx output register.
module sic_rxpath
  import sic_pkg::*;
#(
  parameter int LANES = 6,
  localparam int SLOTS = slot_count(LANES)
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  output logic         pass_start,

  input  logic         sum_valid,
  input  logic [1:0]   sum_stream,
  input  logic         sum_parity,
  input  logic [33:0]  sum_re,
  input  logic [33:0]  sum_im,
  output logic         error_valid,
  output logic [1:0]   error_stream,
  output logic         error_parity,
  output logic [31:0]  error_value,

  output logic         cx_tvalid,
  output logic [127:0] cx_tdata,

  output logic         ev_rx_overrun,
  output logic         ev_rx_lost
);

  localparam int DELAY = 34;   // the cx register loads 35 edges after the rx port register

  // CLOCK GATE

  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_lost;
  logic             operand_valid;
  logic             gclk;

  sic_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | rx_valid | (|delay_valid) | cx_tvalid | sum_valid | operand_valid | error_valid | ev_rx_overrun | ev_rx_lost | pass_start),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  // CLASSIFY THE BEAT

  logic [2:0] occupancy;
  logic [5:0] since_pass;
  logic       full;
  logic       starts;
  logic       lost;
  logic       overrun;
  logic       keep;
  logic       leave;

  assign full = occupancy == 3'd4;
  assign lost = rx_valid & full;
  assign starts = rx_valid & ~full & (since_pass >= 6'(SLOTS));
  assign overrun = rx_valid & ~full & (since_pass < 6'(SLOTS));
  assign keep = rx_valid & ~full;
  assign leave = delay_valid[DELAY-1] & ~delay_lost[DELAY-1];

  always_ff @(posedge gclk) begin
    if (rst) begin
      pass_start <= 1'b0;
      ev_rx_overrun <= 1'b0;
      ev_rx_lost <= 1'b0;
      since_pass <= 6'(SLOTS);
    end else begin
      pass_start <= starts;
      ev_rx_overrun <= overrun;
      ev_rx_lost <= lost;
      if (starts)
        since_pass <= 6'd1;
      else if (since_pass < 6'(SLOTS))
        since_pass <= since_pass + 6'd1;
    end
  end

  // BUFFER

  logic [3:0][127:0] entry;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic       pass_parity;
  logic [1:0] pass_entry_even;
  logic [1:0] pass_entry_odd;

  always_ff @(posedge gclk) begin
    if (rst) begin
      occupancy <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      pass_parity <= 1'b1;
    end else begin
      occupancy <= occupancy + {2'd0, keep} - {2'd0, leave};
      if (keep)
        write_pointer <= write_pointer + 2'd1;
      if (leave)
        read_pointer <= read_pointer + 2'd1;
      if (starts)
        pass_parity <= ~pass_parity;
    end
  end

  always_ff @(posedge gclk) begin
    if (starts && pass_parity)
      pass_entry_even <= write_pointer;
    if (starts && !pass_parity)
      pass_entry_odd <= write_pointer;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      delay_valid <= '0;
      delay_lost <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], rx_valid};
      delay_lost <= {delay_lost[DELAY-2:0], lost};
    end
  end

  // SUBTRACTION OPERANDS

  logic [1:0]  operand_entry;
  logic [1:0]  operand_stream;
  logic        operand_parity;
  logic [31:0] operand_rx;
  logic [33:0] operand_re;
  logic [33:0] operand_im;
  logic [1:0]  sum_entry;

  assign sum_entry = sum_parity ? pass_entry_odd : pass_entry_even;

  always_ff @(posedge gclk) begin
    if (rst)
      operand_valid <= 1'b0;
    else
      operand_valid <= sum_valid;
  end

  always_ff @(posedge gclk) begin
    if (sum_valid) begin
      operand_entry <= sum_entry;
      operand_stream <= sum_stream;
      operand_parity <= sum_parity;
      operand_rx <= entry[sum_entry][32*sum_stream +: 32];
      operand_re <= sum_re;
      operand_im <= sum_im;
    end
  end

  // CX = SAT16(RX - RNE(SUM / 2^11))

  logic [15:0] cancelled_re;
  logic [15:0] cancelled_im;

  always_comb begin
    logic up_re;
    logic up_im;
    up_re = operand_re[10] & ((|operand_re[9:0]) | operand_re[11]);
    up_im = operand_im[10] & ((|operand_im[9:0]) | operand_im[11]);
    cancelled_re = saturate_24({{8{operand_rx[15]}}, operand_rx[15:0]} - {operand_re[33], operand_re[33:11]} - {23'd0, up_re});
    cancelled_im = saturate_24({{8{operand_rx[31]}}, operand_rx[31:16]} - {operand_im[33], operand_im[33:11]} - {23'd0, up_im});
  end

  always_ff @(posedge gclk) begin
    if (rst)
      error_valid <= 1'b0;
    else
      error_valid <= operand_valid;
  end

  always_ff @(posedge gclk) begin
    if (operand_valid) begin
      error_stream <= operand_stream;
      error_parity <= operand_parity;
      error_value <= {cancelled_im, cancelled_re};
    end
  end

  // ENTRY WRITES

  for (genvar e = 0; e < 4; e++) begin : g_entry
    for (genvar r = 0; r < 4; r++) begin : g_stream
      logic take_rx;
      logic take_cx;

      assign take_rx = keep & (write_pointer == 2'(e));
      assign take_cx = operand_valid & (operand_entry == 2'(e)) & (operand_stream == 2'(r));

      always_ff @(posedge gclk) begin
        if (take_rx)
          entry[e][32*r +: 32] <= rx_data[32*r +: 32];
        else if (take_cx)
          entry[e][32*r +: 32] <= {cancelled_im, cancelled_re};
      end
    end
  end

  // CX PORT REGISTER

  always_ff @(posedge gclk) begin
    if (rst) begin
      cx_tvalid <= 1'b0;
      cx_tdata <= '0;
    end else begin
      cx_tvalid <= delay_valid[DELAY-1];
      if (leave)
        cx_tdata <= entry[read_pointer];
      else if (cx_tvalid)
        cx_tdata <= '0;
    end
  end

endmodule
