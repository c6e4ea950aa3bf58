// One lane of the canceller row: tap banks, complex multiplier, LMS engine and interpolator.
module sic_lane
  import sic_pkg::*;
#(
  parameter int LANES = 6,
  parameter int INDEX = 0,
  localparam int SLOTS = slot_count(LANES),
  localparam int WINDOW = window_slots(LANES),
  localparam int HISTORY_BITS = (LANES == 6) ? 96 : 768,
  localparam bit TWO_SUMS = (24 % LANES) != 0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     wake,
  input  logic                     switch_wake,

  input  logic                     token_in_valid,
  input  logic [4:0]               token_in_slot,
  input  logic [3:0]               token_in_streams,
  input  logic                     token_in_bank,
  input  logic [3:0]               token_in_update,
  input  logic [3:0]               token_in_step,
  input  logic                     token_in_parity,
  output logic                     token_out_valid,
  output logic [4:0]               token_out_slot,
  output logic [3:0]               token_out_streams,
  output logic                     token_out_bank,
  output logic [3:0]               token_out_update,
  output logic [3:0]               token_out_step,
  output logic                     token_out_parity,

  input  logic [HISTORY_BITS-1:0]  history_in,
  output logic [HISTORY_BITS-1:0]  history_out,
  input  logic [63:0]              error_in,

  input  logic [33:0]              sum_in_a_re,
  input  logic [33:0]              sum_in_a_im,
  input  logic [33:0]              sum_in_b_re,
  input  logic [33:0]              sum_in_b_im,
  output logic [33:0]              sum_out_a_re,
  output logic [33:0]              sum_out_a_im,
  output logic [33:0]              sum_out_b_re,
  output logic [33:0]              sum_out_b_im,
  output logic                     sum_out_valid,
  output logic                     sum_out_b_valid,
  output logic [4:0]               sum_out_slot,
  output logic                     sum_out_parity,

  input  logic                     row_req,
  input  logic [4:0]               row_base,
  input  logic                     row_bank,
  output logic [WINDOW*32-1:0]     row_data,

  input  logic                     reload_valid_a,
  input  logic                     reload_valid_b,
  input  logic [4:0]               reload_slot_a,
  input  logic [4:0]               reload_slot_b,
  input  logic                     reload_bank,
  input  logic [15:0]              reload_weight,
  input  logic [31:0]              reload_even_a,
  input  logic [31:0]              reload_odd_a,
  input  logic [31:0]              reload_even_b,
  input  logic [31:0]              reload_odd_b
);

  // CLOCK GATES
  // The token gate opens for the whole pass window. The datapath gate opens only in the slots that
  // carry work for this lane, while a stage still holds work, and for beam switches, so that slots
  // of disabled streams clock none of the datapath. Its enable is not registered: it is the union
  // of the loads' own enables, which are timed against the gate.

  logic token_wake_q;
  logic switch_wake_q;
  logic token_clk;
  logic datapath_on;
  logic gclk;

  always_ff @(posedge clk) begin
    token_wake_q <= wake;
    switch_wake_q <= switch_wake;
  end

  sic_clock_gate u_gate (
    .clk       (clk),
    .enable    (token_wake_q | rst),
    .scan_en   (scan_en),
    .gated_clk (token_clk)
  );

  sic_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (datapath_on),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  // TOKEN

  logic       token_valid;
  logic [4:0] token_slot;
  logic [3:0] token_streams;
  logic       token_bank;
  logic [3:0] token_update;
  logic [3:0] token_step;
  logic       token_parity;
  logic       pass_arrives;

  assign pass_arrives = token_in_valid & (token_in_slot == 5'd0);

  always_ff @(posedge token_clk) begin
    if (rst)
      token_valid <= 1'b0;
    else
      token_valid <= token_in_valid;
  end

  always_ff @(posedge token_clk) begin
    if (token_in_valid) begin
      token_slot <= token_in_slot;
      token_streams <= token_in_streams;
      token_bank <= token_in_bank;
      token_update <= token_in_update;
      token_step <= token_in_step;
      token_parity <= token_in_parity;
    end
  end

  // nothing follows the last lane
  if (INDEX < LANES - 1) begin : g_token_on
    assign token_out_valid = token_valid;
    assign token_out_slot = token_slot;
    assign token_out_streams = token_streams;
    assign token_out_bank = token_bank;
    assign token_out_update = token_update;
    assign token_out_step = token_step;
    assign token_out_parity = token_parity;
  end else begin : g_token_end
    assign token_out_valid = 1'b0;
    assign token_out_slot = '0;
    assign token_out_streams = '0;
    assign token_out_bank = 1'b0;
    assign token_out_update = '0;
    assign token_out_step = '0;
    assign token_out_parity = 1'b0;
  end

  // SLOT TABLE

  logic       slot_tap;      // the slot holds a tap of this lane
  logic [1:0] slot_stream;
  logic [1:0] slot_layer;
  logic [2:0] slot_delay;
  logic [1:0] slot_first_stream;
  logic       slot_spans;    // the slot's taps over all lanes belong to two streams
  logic       slot_second;   // this lane's tap belongs to the second of them

  always_comb begin
    slot_tap = 1'b0;
    slot_stream = 2'd0;
    slot_layer = 2'd0;
    slot_delay = 3'd0;
    slot_first_stream = 2'd0;
    slot_spans = 1'b0;
    slot_second = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (token_slot == 5'(s)) begin
        slot_tap = (s * LANES + INDEX) < TAPS;
        slot_stream = 2'(tap_stream(s * LANES + INDEX));
        slot_layer = 2'(tap_layer(s * LANES + INDEX));
        slot_delay = 3'(tap_delay(s * LANES + INDEX));
        slot_first_stream = 2'(tap_stream(s * LANES));
        slot_spans = TWO_SUMS && (tap_stream(s * LANES) != tap_stream(s * LANES + LANES - 1)) && (s * LANES + LANES - 1) < TAPS;
        slot_second = TWO_SUMS && (tap_stream(s * LANES + INDEX) != tap_stream(s * LANES));
      end
    end
  end

  logic fetch_on;
  logic update_on;
  logic chain_a_on;
  logic chain_b_on;

  assign fetch_on = token_valid & slot_tap & token_streams[slot_stream];
  assign update_on = fetch_on & token_update[slot_stream];
  assign chain_a_on = token_valid & token_streams[slot_first_stream];
  assign chain_b_on = token_valid & slot_spans & token_streams[slot_first_stream + 2'd1];

  // TX HISTORY AND LMS OPERANDS

  logic [63:0] error_q;
  logic [23:0] x_operand;
  logic [15:0] x8_operand;

  always_ff @(posedge gclk) begin
    if (rst)
      error_q <= '0;
    else if (pass_arrives)
      error_q <= error_in;
  end

  if (LANES == 6) begin : g_history_lane
    logic [95:0] x_current;
    logic [95:0] x_forward;
    logic [63:0] x_rounded;    // x8 of the pass two back

    always_ff @(posedge gclk) begin
      if (rst) begin
        x_current <= '0;
        x_forward <= '0;
        x_rounded <= '0;
      end else if (pass_arrives) begin
        x_current <= history_in;
        x_forward <= x_current;
        for (int l = 0; l < 4; l++) begin
          x_rounded[16*l +: 8] <= round_sample(x_forward[24*l +: 12]);
          x_rounded[16*l+8 +: 8] <= round_sample(x_forward[24*l+12 +: 12]);
        end
      end
    end

    assign history_out = (INDEX < LANES - 1) ? x_forward : '0;
    assign x_operand = x_current[24*slot_layer +: 24];
    assign x8_operand = x_rounded[16*slot_layer +: 16];
  end else begin : g_history_full
    logic [767:0] history;     // X[l][d] for d = 0..7 at 96*d + 24*l

    always_ff @(posedge gclk) begin
      if (rst)
        history <= '0;
      else if (pass_arrives) begin
        if (INDEX == 0)
          history <= {history[671:0], history_in[95:0]};
        else
          history <= history_in;
      end
    end

    logic [23:0] x_old;
    logic [2:0]  old_delay;    // X(m-2)[l][d] is X(m)[l][d+2]

    assign old_delay = slot_delay + 3'd2;
    assign history_out = (INDEX < LANES - 1) ? history : '0;
    assign x_operand = history[96*slot_delay + 24*slot_layer +: 24];
    assign x_old = history[96*old_delay + 24*slot_layer +: 24];
    assign x8_operand = {round_sample(x_old[23:12]), round_sample(x_old[11:0])};
  end

  // TAP BANKS

  logic [SLOTS-1:0][31:0] bank_zero;
  logic [SLOTS-1:0][31:0] bank_one;

  logic        lms_write;
  logic [4:0]  lms_slot;
  logic        lms_bank;
  logic [31:0] lms_value;
  logic        fill_write_a;
  logic        fill_write_b;
  logic [4:0]  fill_slot_a;
  logic [4:0]  fill_slot_b;
  logic        fill_bank;
  logic [31:0] fill_value_a;
  logic [31:0] fill_value_b;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic hit_lms_zero;
    logic hit_lms_one;
    logic hit_a_zero;
    logic hit_a_one;
    logic hit_b_zero;
    logic hit_b_one;

    assign hit_lms_zero = lms_write & (lms_slot == 5'(s)) & ~lms_bank;
    assign hit_lms_one = lms_write & (lms_slot == 5'(s)) & lms_bank;
    assign hit_a_zero = fill_write_a & (fill_slot_a == 5'(s)) & ~fill_bank;
    assign hit_a_one = fill_write_a & (fill_slot_a == 5'(s)) & fill_bank;
    assign hit_b_zero = fill_write_b & (fill_slot_b == 5'(s)) & ~fill_bank;
    assign hit_b_one = fill_write_b & (fill_slot_b == 5'(s)) & fill_bank;

    if (LANES == 6) begin : g_paired
      // six lanes reload slot 2j from the low half of a word and 2j+1 from the high half
      logic [31:0] fill_value;
      logic        fill_zero;
      logic        fill_one;

      assign fill_value = (s % 2 == 0) ? fill_value_a : fill_value_b;
      assign fill_zero = (s % 2 == 0) ? hit_a_zero : hit_b_zero;
      assign fill_one = (s % 2 == 0) ? hit_a_one : hit_b_one;

      always_ff @(posedge gclk) begin
        if (fill_zero)
          bank_zero[s] <= fill_value;
        else if (hit_lms_zero)
          bank_zero[s] <= lms_value;
      end

      always_ff @(posedge gclk) begin
        if (fill_one)
          bank_one[s] <= fill_value;
        else if (hit_lms_one)
          bank_one[s] <= lms_value;
      end
    end else begin : g_any
      always_ff @(posedge gclk) begin
        if (hit_a_zero)
          bank_zero[s] <= fill_value_a;
        else if (hit_b_zero)
          bank_zero[s] <= fill_value_b;
        else if (hit_lms_zero)
          bank_zero[s] <= lms_value;
      end

      always_ff @(posedge gclk) begin
        if (hit_a_one)
          bank_one[s] <= fill_value_a;
        else if (hit_b_one)
          bank_one[s] <= fill_value_b;
        else if (hit_lms_one)
          bank_one[s] <= lms_value;
      end
    end
  end

  // FETCH

  logic        fetch_valid;
  logic        fetch_update;
  logic [31:0] w_operand;
  logic [23:0] x_fetched;
  logic        fetch_a_on;
  logic        fetch_b_on;
  logic        fetch_second;
  logic [4:0]  fetch_slot;
  logic        fetch_bank;
  logic [3:0]  fetch_step;
  logic [15:0] e8_fetched;
  logic [15:0] x8_fetched;

  always_ff @(posedge gclk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_update <= 1'b0;
      fetch_a_on <= 1'b0;
    end else begin
      fetch_valid <= fetch_on;
      fetch_update <= update_on;
      fetch_a_on <= chain_a_on;
    end
  end

  // A pass never reaches a slot past the last, so the index keeps only the bits that address a
  // slot. With 16 slots at L = 6 every read then stays inside the bank. Where the slot count is
  // not a power of two, the index is held at the last slot so that no read passes the end.
  localparam int SLOT_BITS = $clog2(SLOTS);
  logic [SLOT_BITS-1:0] fetch_index;

  if (SLOTS == 2 ** SLOT_BITS) begin : g_index_full
    assign fetch_index = SLOT_BITS'(token_slot);
  end else begin : g_index_held
    assign fetch_index = (token_slot < 5'(SLOTS)) ? SLOT_BITS'(token_slot) : SLOT_BITS'(SLOTS - 1);
  end

  always_ff @(posedge gclk) begin
    if (fetch_on) begin
      w_operand <= token_bank ? bank_one[fetch_index] : bank_zero[fetch_index];
      x_fetched <= x_operand;
      fetch_second <= slot_second;
    end
  end

  always_ff @(posedge gclk) begin
    if (update_on) begin
      e8_fetched <= error_q[16*slot_stream +: 16];
      x8_fetched <= x8_operand;
      fetch_slot <= token_slot;
      fetch_bank <= token_bank;
      fetch_step <= token_step;
    end
  end

  // MULTIPLY: PARTIAL PRODUCTS

  logic        product_valid;
  logic        product_a_on;
  logic        product_b_on;
  logic        product_second;
  logic signed [21:0] partial_ii_low;
  logic signed [21:0] partial_ii_high;
  logic signed [21:0] partial_qq_low;
  logic signed [21:0] partial_qq_high;
  logic signed [21:0] partial_iq_low;
  logic signed [21:0] partial_iq_high;
  logic signed [21:0] partial_qi_low;
  logic signed [21:0] partial_qi_high;

  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [6:0]  x_re_low;
  logic signed [5:0]  x_re_high;
  logic signed [6:0]  x_im_low;
  logic signed [5:0]  x_im_high;

  assign w_re = signed'(w_operand[15:0]);
  assign w_im = signed'(w_operand[31:16]);
  assign x_re_low = signed'({1'b0, x_fetched[5:0]});
  assign x_re_high = signed'(x_fetched[11:6]);
  assign x_im_low = signed'({1'b0, x_fetched[17:12]});
  assign x_im_high = signed'(x_fetched[23:18]);

  always_ff @(posedge gclk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_a_on <= 1'b0;
    end else begin
      product_valid <= fetch_valid;
      product_a_on <= fetch_a_on;
    end
  end

  always_ff @(posedge gclk) begin
    if (fetch_valid) begin
      partial_ii_low <= 22'(w_re * x_re_low);
      partial_ii_high <= 22'(w_re * x_re_high);
      partial_qq_low <= 22'(w_im * x_im_low);
      partial_qq_high <= 22'(w_im * x_im_high);
      partial_iq_low <= 22'(w_re * x_im_low);
      partial_iq_high <= 22'(w_re * x_im_high);
      partial_qi_low <= 22'(w_im * x_re_low);
      partial_qi_high <= 22'(w_im * x_re_high);
      product_second <= fetch_second;
    end
  end

  // MULTIPLY: COMPLEX SUM

  logic        complex_valid;
  logic        complex_a_on;
  logic        complex_b_on;
  logic        complex_second;
  logic signed [28:0] complex_re;
  logic signed [28:0] complex_im;

  always_ff @(posedge gclk) begin
    if (rst) begin
      complex_valid <= 1'b0;
      complex_a_on <= 1'b0;
    end else begin
      complex_valid <= product_valid;
      complex_a_on <= product_a_on;
    end
  end

  // SECOND SUM FLAGS

  if (TWO_SUMS) begin : g_second_flags
    always_ff @(posedge gclk) begin
      if (rst) begin
        fetch_b_on <= 1'b0;
        product_b_on <= 1'b0;
        complex_b_on <= 1'b0;
      end else begin
        fetch_b_on <= chain_b_on;
        product_b_on <= fetch_b_on;
        complex_b_on <= product_b_on;
      end
    end
  end else begin : g_single_flags
    assign fetch_b_on = 1'b0;
    assign product_b_on = 1'b0;
    assign complex_b_on = 1'b0;
  end

  always_ff @(posedge gclk) begin
    if (product_valid) begin
      complex_re <= 29'(partial_ii_low) + (29'(partial_ii_high) <<< 6) - 29'(partial_qq_low) - (29'(partial_qq_high) <<< 6);
      complex_im <= 29'(partial_iq_low) + (29'(partial_iq_high) <<< 6) + 29'(partial_qi_low) + (29'(partial_qi_high) <<< 6);
      complex_second <= product_second;
    end
  end

  // CHAIN ADD

  logic [33:0] own_re;
  logic [33:0] own_im;
  logic        own_to_a;
  logic        own_to_b;
  logic [33:0] chain_a_re;
  logic [33:0] chain_a_im;
  logic        chain_valid;
  logic        chain_b_valid;

  assign own_re = 34'(complex_re);
  assign own_im = 34'(complex_im);
  assign own_to_a = complex_valid & ~complex_second;
  assign own_to_b = complex_valid & complex_second;

  always_ff @(posedge gclk) begin
    if (complex_a_on) begin
      chain_a_re <= (INDEX == 0 ? 34'd0 : sum_in_a_re) + (own_to_a ? own_re : 34'd0);
      chain_a_im <= (INDEX == 0 ? 34'd0 : sum_in_a_im) + (own_to_a ? own_im : 34'd0);
    end
  end

  assign sum_out_a_re = chain_a_re;
  assign sum_out_a_im = chain_a_im;

  if (TWO_SUMS) begin : g_second_sum
    logic [33:0] chain_b_re;
    logic [33:0] chain_b_im;

    always_ff @(posedge gclk) begin
      if (complex_b_on) begin
        chain_b_re <= (INDEX == 0 ? 34'd0 : sum_in_b_re) + (own_to_b ? own_re : 34'd0);
        chain_b_im <= (INDEX == 0 ? 34'd0 : sum_in_b_im) + (own_to_b ? own_im : 34'd0);
      end
    end

    assign sum_out_b_re = chain_b_re;
    assign sum_out_b_im = chain_b_im;
  end else begin : g_single_sum
    assign sum_out_b_re = '0;
    assign sum_out_b_im = '0;
  end

  // CHAIN OUTPUT TAG
  // Only the accumulator after the last lane reads the valid flags, slot and parity of the chain, so
  // the other lanes build none of them. Their gate enable then has no chain_valid term. That is safe
  // because a chain sum needs no edge after its last load, and the next lane takes it at the next edge.

  if (INDEX == LANES - 1) begin : g_chain_tag
    logic [4:0] chain_slot_one;
    logic [4:0] chain_slot_two;
    logic [4:0] chain_slot_three;
    logic       chain_parity_one;
    logic       chain_parity_two;
    logic       chain_parity_three;

    always_ff @(posedge gclk) begin
      if (token_valid) begin
        chain_slot_one <= token_slot;
        chain_parity_one <= token_parity;
      end
      if (fetch_a_on | fetch_b_on) begin
        chain_slot_two <= chain_slot_one;
        chain_parity_two <= chain_parity_one;
      end
      if (product_a_on | product_b_on) begin
        chain_slot_three <= chain_slot_two;
        chain_parity_three <= chain_parity_two;
      end
    end

    always_ff @(posedge gclk) begin
      if (rst)
        chain_valid <= 1'b0;
      else
        chain_valid <= complex_a_on;
    end

    always_ff @(posedge gclk) begin
      if (complex_a_on | complex_b_on) begin
        sum_out_slot <= chain_slot_three;
        sum_out_parity <= chain_parity_three;
      end
    end

    if (TWO_SUMS) begin : g_second_valid
      always_ff @(posedge gclk) begin
        if (rst)
          chain_b_valid <= 1'b0;
        else
          chain_b_valid <= complex_b_on;
      end
    end else begin : g_single_valid
      assign chain_b_valid = 1'b0;
    end
  end else begin : g_chain_inner
    assign chain_valid = 1'b0;
    assign chain_b_valid = 1'b0;
    assign sum_out_slot = '0;
    assign sum_out_parity = 1'b0;
  end

  assign sum_out_valid = chain_valid;
  assign sum_out_b_valid = chain_b_valid;

  // LMS: GRADIENT PRODUCT

  logic        gradient_valid;
  logic [4:0]  gradient_slot;
  logic        gradient_bank;
  logic [3:0]  gradient_step;
  logic [31:0] gradient_w;
  logic [16:0] gradient_re;
  logic [16:0] gradient_im;

  logic signed [7:0] e_re;
  logic signed [7:0] e_im;
  logic signed [7:0] xs_re;
  logic signed [7:0] xs_im;

  assign e_re = signed'(e8_fetched[7:0]);
  assign e_im = signed'(e8_fetched[15:8]);
  assign xs_re = signed'(x8_fetched[7:0]);
  assign xs_im = signed'(x8_fetched[15:8]);

  always_ff @(posedge gclk) begin
    if (rst)
      gradient_valid <= 1'b0;
    else
      gradient_valid <= fetch_update;
  end

  always_ff @(posedge gclk) begin
    if (fetch_update) begin
      gradient_re <= 17'(e_re * xs_re) + 17'(e_im * xs_im);
      gradient_im <= 17'(e_im * xs_re) - 17'(e_re * xs_im);
      gradient_slot <= fetch_slot;
      gradient_bank <= fetch_bank;
      gradient_step <= fetch_step;
      gradient_w <= w_operand;
    end
  end

  // LMS: STEP AND ROUND

  logic        delta_valid;
  logic [4:0]  delta_slot;
  logic        delta_bank;
  logic [31:0] delta_w;
  logic [16:0] delta_re;
  logic [16:0] delta_im;

  always_ff @(posedge gclk) begin
    if (rst)
      delta_valid <= 1'b0;
    else
      delta_valid <= gradient_valid;
  end

  always_ff @(posedge gclk) begin
    if (gradient_valid) begin
      delta_re <= round_step(gradient_re, gradient_step);
      delta_im <= round_step(gradient_im, gradient_step);
      delta_slot <= gradient_slot;
      delta_bank <= gradient_bank;
      delta_w <= gradient_w;
    end
  end

  // LMS: ADD AND SATURATE INTO THE BANK

  assign lms_write = delta_valid;
  assign lms_slot = delta_slot;
  assign lms_bank = delta_bank;
  assign lms_value[15:0] = saturate_18({{2{delta_w[15]}}, delta_w[15:0]} + {delta_re[16], delta_re});
  assign lms_value[31:16] = saturate_18({{2{delta_w[31]}}, delta_w[31:16]} + {delta_im[16], delta_im});

  // ROW PORT

  if (LANES == 6) begin : g_row_pair
    logic [SLOTS/2-1:0][63:0] pairs_zero;
    logic [SLOTS/2-1:0][63:0] pairs_one;

    assign pairs_zero = bank_zero;
    assign pairs_one = bank_one;

    always_ff @(posedge gclk) begin
      if (row_req)
        row_data <= row_bank ? pairs_one[row_base[3:1]] : pairs_zero[row_base[3:1]];
    end
  end else begin : g_row_window
    // A window that runs past the last slot reads zeros there.
    always_ff @(posedge gclk) begin
      if (row_req) begin
        for (int w = 0; w < WINDOW; w++) begin
          logic [4:0] slot;
          slot = row_base + 5'(w);
          if (slot >= 5'(SLOTS))
            row_data[32*w +: 32] <= '0;
          else if (row_bank)
            row_data[32*w +: 32] <= bank_one[slot];
          else
            row_data[32*w +: 32] <= bank_zero[slot];
        end
      end
    end
  end

  // INTERPOLATOR: CAPTURE

  logic        capture_valid;
  logic        capture_a;
  logic        capture_b;
  logic [4:0]  capture_slot_a;
  logic [4:0]  capture_slot_b;
  logic        capture_bank;
  logic [15:0] capture_weight;
  logic [31:0] capture_even_a;
  logic [31:0] capture_odd_a;
  logic [31:0] capture_even_b;
  logic [31:0] capture_odd_b;

  always_ff @(posedge gclk) begin
    if (rst)
      capture_valid <= 1'b0;
    else
      capture_valid <= reload_valid_a | reload_valid_b;
  end

  always_ff @(posedge gclk) begin
    if (reload_valid_a | reload_valid_b) begin
      capture_a <= reload_valid_a;
      capture_b <= reload_valid_b;
      capture_slot_a <= reload_slot_a;
      capture_slot_b <= reload_slot_b;
      capture_bank <= reload_bank;
      capture_weight <= reload_weight;
      capture_even_a <= reload_even_a;
      capture_odd_a <= reload_odd_a;
      capture_even_b <= reload_even_b;
      capture_odd_b <= reload_odd_b;
    end
  end

  // INTERPOLATOR: DIFFERENCE

  logic        difference_valid;
  logic        difference_a;
  logic        difference_b;
  logic [4:0]  difference_slot_a;
  logic [4:0]  difference_slot_b;
  logic        difference_bank;
  logic [1:0][15:0] difference_weight;   // one copy per tap, for fan-out
  logic [3:0][16:0] difference;
  logic [3:0][15:0] difference_base;

  logic [3:0][15:0] capture_even;
  logic [3:0][15:0] capture_odd;

  assign capture_even = {capture_even_b, capture_even_a};
  assign capture_odd = {capture_odd_b, capture_odd_a};

  always_ff @(posedge gclk) begin
    if (rst)
      difference_valid <= 1'b0;
    else
      difference_valid <= capture_valid;
  end

  always_ff @(posedge gclk) begin
    if (capture_valid) begin
      difference_a <= capture_a;
      difference_b <= capture_b;
      difference_slot_a <= capture_slot_a;
      difference_slot_b <= capture_slot_b;
      difference_bank <= capture_bank;
      difference_weight[0] <= capture_weight;
      difference_weight[1] <= capture_weight;
      for (int c = 0; c < 4; c++) begin
        difference[c] <= {capture_odd[c][15], capture_odd[c]} - {capture_even[c][15], capture_even[c]};
        difference_base[c] <= capture_even[c];
      end
    end
  end

  // INTERPOLATOR: PARTIAL PRODUCTS

  logic        scale_valid;
  logic        scale_a;
  logic        scale_b;
  logic [4:0]  scale_slot_a;
  logic [4:0]  scale_slot_b;
  logic        scale_bank;
  logic [3:0][24:0] scale_low;
  logic [3:0][25:0] scale_high;    // a * d[16:9] + 64 * w_e
  logic [3:0]       scale_base_odd;

  always_ff @(posedge gclk) begin
    if (rst)
      scale_valid <= 1'b0;
    else
      scale_valid <= difference_valid;
  end

  always_ff @(posedge gclk) begin
    if (difference_valid) begin
      scale_a <= difference_a;
      scale_b <= difference_b;
      scale_slot_a <= difference_slot_a;
      scale_slot_b <= difference_slot_b;
      scale_bank <= difference_bank;
      for (int c = 0; c < 4; c++) begin
        scale_low[c] <= 25'({9'd0, difference_weight[c/2]} * {16'd0, difference[c][8:0]});
        scale_high[c] <= 26'(signed'({1'b0, difference_weight[c/2]}) * signed'(difference[c][16:9])) + {{4{difference_base[c][15]}}, difference_base[c], 6'd0};
        scale_base_odd[c] <= difference_base[c][0];
      end
    end
  end

  // INTERPOLATOR: PRODUCT

  logic        blend_valid;
  logic        blend_a;
  logic        blend_b;
  logic [4:0]  blend_slot_a;
  logic [4:0]  blend_slot_b;
  logic        blend_bank;
  logic [3:0][34:0] blend_total;   // w_e * 2^15 + a * (w_o - w_e)
  logic [3:0]       blend_base_odd;

  always_ff @(posedge gclk) begin
    if (rst)
      blend_valid <= 1'b0;
    else
      blend_valid <= scale_valid;
  end

  always_ff @(posedge gclk) begin
    if (scale_valid) begin
      blend_a <= scale_a;
      blend_b <= scale_b;
      blend_slot_a <= scale_slot_a;
      blend_slot_b <= scale_slot_b;
      blend_bank <= scale_bank;
      for (int c = 0; c < 4; c++) begin
        blend_total[c] <= {scale_high[c], 9'd0} + {10'd0, scale_low[c]};
        blend_base_odd[c] <= scale_base_odd[c];
      end
    end
  end

  // INTERPOLATOR: ROUND, ADD AND SATURATE INTO THE BANK

  logic [3:0][15:0] blend_value;

  // The tie goes to the even quotient of the product alone, whose lowest
  // bit is that of the total less that of w_e.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [19:0] quotient;
      logic        up;
      quotient = blend_total[c][34:15];
      up = blend_total[c][14] & ((|blend_total[c][13:0]) | (quotient[0] ^ blend_base_odd[c]));
      blend_value[c] = saturate_20(quotient + {19'd0, up});
    end
  end

  assign fill_write_a = blend_valid & blend_a;
  assign fill_write_b = blend_valid & blend_b;
  assign fill_slot_a = blend_slot_a;
  assign fill_slot_b = blend_slot_b;
  assign fill_bank = blend_bank;
  assign fill_value_a = {blend_value[1], blend_value[0]};
  assign fill_value_b = {blend_value[3], blend_value[2]};

  // DATAPATH GATE ENABLE

  logic slot_work;
  logic stages_busy;

  assign slot_work = fetch_on | chain_a_on | chain_b_on;
  assign stages_busy = fetch_valid | fetch_update | fetch_a_on | fetch_b_on
                     | product_valid | product_a_on | product_b_on
                     | complex_valid | complex_a_on | complex_b_on
                     | chain_valid | chain_b_valid | gradient_valid | delta_valid
                     | capture_valid | difference_valid | scale_valid | blend_valid;
  assign datapath_on = rst | switch_wake_q | pass_arrives | slot_work | stages_busy;

endmodule
