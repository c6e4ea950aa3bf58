// Per-stream sums of the lane chain and the LMS error registers at the east end of the row.
module sic_accum
  import sic_pkg::*;
#(
  parameter int LANES = 6,
  localparam int SLOTS = slot_count(LANES)
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        pass_start,

  input  logic        chain_a_valid,
  input  logic        chain_b_valid,
  input  logic [4:0]  chain_slot,
  input  logic        chain_parity,
  input  logic [33:0] chain_a_re,
  input  logic [33:0] chain_a_im,
  input  logic [33:0] chain_b_re,
  input  logic [33:0] chain_b_im,

  output logic        sum_valid,
  output logic [1:0]  sum_stream,
  output logic        sum_parity,
  output logic [33:0] sum_re,
  output logic [33:0] sum_im,

  input  logic        error_valid,
  input  logic [1:0]  error_stream,
  input  logic        error_parity,
  input  logic [31:0] error_value,
  output logic [63:0] error_out
);

  // CLOCK GATE

  logic gclk;

  sic_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | pass_start | chain_a_valid | chain_b_valid | sum_valid | error_valid),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  // SLOT TABLE

  logic       first_a;      // the slot opens the first stream of its taps
  logic       last_a;       // the slot closes it
  logic [1:0] stream_a;

  always_comb begin
    first_a = 1'b0;
    last_a = 1'b0;
    stream_a = 2'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (chain_slot == 5'(s)) begin
        stream_a = 2'(tap_stream(s * LANES));
        first_a = (s * LANES) % 24 == 0 || (s * LANES) / 24 != (s * LANES - 1) / 24;
        last_a = (s * LANES + LANES - 1) / 24 != (s * LANES) / 24 || (s * LANES + LANES) % 24 == 0 || s == SLOTS - 1;
      end
    end
  end

  // STREAM SUMS

  always_ff @(posedge gclk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= chain_a_valid & last_a;
  end

  if ((24 % LANES) == 0) begin : g_one_stream
    logic [33:0] total_re;
    logic [33:0] total_im;

    always_ff @(posedge gclk) begin
      if (chain_a_valid) begin
        total_re <= (first_a ? 34'd0 : total_re) + chain_a_re;
        total_im <= (first_a ? 34'd0 : total_im) + chain_a_im;
        sum_stream <= stream_a;
        sum_parity <= chain_parity;
      end
    end

    assign sum_re = total_re;
    assign sum_im = total_im;
  end else begin : g_two_streams
    // a slot can close one stream and open the next
    logic [3:0][33:0] total_re;
    logic [3:0][33:0] total_im;

    for (genvar r = 0; r < 4; r++) begin : g_stream
      always_ff @(posedge gclk) begin
        if (chain_a_valid && stream_a == 2'(r)) begin
          total_re[r] <= (first_a ? 34'd0 : total_re[r]) + chain_a_re;
          total_im[r] <= (first_a ? 34'd0 : total_im[r]) + chain_a_im;
        end else if (chain_b_valid && stream_a + 2'd1 == 2'(r)) begin
          total_re[r] <= chain_b_re;
          total_im[r] <= chain_b_im;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (chain_a_valid) begin
        sum_stream <= stream_a;
        sum_parity <= chain_parity;
      end
    end

    assign sum_re = total_re[sum_stream];
    assign sum_im = total_im[sum_stream];
  end

  // LMS ERROR, E8 OF THE LAST TWO PASSES

  // A pass m loads e8 of pass m-2 into each lane as its token arrives there.
  // At the minimum rx spacing (16 edges at six lanes) stream 3 of pass m-2
  // is written at t+31 (t its rx edge) and lane 0 loads it at t+35, four
  // edges later; pass m writes its own stream 0 at t+51, after lane 5 has
  // loaded at t+40.
  logic [1:0][63:0] error_bank;
  logic             pass_parity;

  always_ff @(posedge gclk) begin
    if (rst)
      pass_parity <= 1'b1;
    else if (pass_start)
      pass_parity <= ~pass_parity;
  end

  for (genvar p = 0; p < 2; p++) begin : g_error_bank
    for (genvar r = 0; r < 4; r++) begin : g_stream
      always_ff @(posedge gclk) begin
        if (rst)
          error_bank[p][16*r +: 16] <= 16'd0;
        else if (error_valid && error_parity == 1'(p) && error_stream == 2'(r))
          error_bank[p][16*r +: 16] <= {round_error(error_value[31:16]), round_error(error_value[15:0])};
      end
    end
  end

  assign error_out = error_bank[pass_parity];

endmodule
