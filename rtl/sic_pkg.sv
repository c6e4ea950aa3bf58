// Shared sizes, tap layout and rounding helpers of the canceller.
package sic_pkg;

  localparam int TAPS = 96;
  localparam int ROW_TAPS = 12;
  localparam int ROWS = 8;

  // SIZES FROM THE LANE COUNT

  function automatic int slot_count(input int lanes);
    return (TAPS + lanes - 1) / lanes;
  endfunction

  // slots that one cache row (taps 12j to 12j+11) touches in one lane
  function automatic int window_slots(input int lanes);
    int widest;
    int span;
    widest = 1;
    for (int j = 0; j < ROWS; j++) begin
      span = (ROW_TAPS * j + ROW_TAPS - 1) / lanes - (ROW_TAPS * j) / lanes + 1;
      if (span > widest)
        widest = span;
    end
    return widest;
  endfunction

  // cycles between reload rows: one tap pair per lane and cycle
  function automatic int row_cycles(input int lanes);
    int taps_per_lane;
    taps_per_lane = (ROW_TAPS + lanes - 1) / lanes;
    if (taps_per_lane < 2)
      taps_per_lane = 2;
    return taps_per_lane;
  endfunction

  // TAP LAYOUT

  function automatic int tap_stream(input int tap);
    return tap / 24;
  endfunction

  function automatic int tap_layer(input int tap);
    return (tap % 24) / 6;
  endfunction

  function automatic int tap_delay(input int tap);
    return tap % 6;
  endfunction

  // The n-th tap (0 to 11) of cache row j that lane i holds, in tap order, or -1.
  function automatic int row_tap(input int lanes, input int lane, input int row, input int n);
    int found;
    found = 0;
    for (int k = 0; k < ROW_TAPS; k++) begin
      if ((ROW_TAPS * row + k) % lanes == lane) begin
        if (found == n)
          return k;
        found++;
      end
    end
    return -1;
  endfunction

  // ROUNDING AND SATURATION

  // sat8(RNE(x / 16)) of a 12-bit sample
  function automatic logic [7:0] round_sample(input logic [11:0] value);
    logic [7:0] quotient;
    logic up;
    quotient = value[11:4];
    up = value[3] & ((|value[2:0]) | value[4]);
    if (up && quotient == 8'h7f)
      return 8'h7f;
    return quotient + {7'd0, up};
  endfunction

  // sat8(RNE(e / 256)) of a 16-bit error
  function automatic logic [7:0] round_error(input logic [15:0] value);
    logic [7:0] quotient;
    logic up;
    quotient = value[15:8];
    up = value[7] & ((|value[6:0]) | value[8]);
    if (up && quotient == 8'h7f)
      return 8'h7f;
    return quotient + {7'd0, up};
  endfunction

  // RNE(p / 2^k) of a 17-bit gradient
  function automatic logic [16:0] round_step(input logic [16:0] value, input logic [3:0] step);
    logic signed [16:0] quotient;
    logic [16:0] below;
    logic half;
    logic sticky;
    quotient = signed'(value) >>> step;
    below = value & ((17'd1 << step) - 17'd1);
    half = (step != 4'd0) & value[step - 4'd1];
    sticky = |(below & ((17'd1 << (step - 4'd1)) - 17'd1));
    if (step == 4'd0)
      return value;
    return 17'(quotient) + {16'd0, half & (sticky | quotient[0])};
  endfunction

  function automatic logic [15:0] saturate_18(input logic [17:0] value);
    if (value[17] != value[16] || value[17] != value[15]) begin
      if (value[17])
        return 16'h8000;
      return 16'h7fff;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] saturate_20(input logic [19:0] value);
    if (value[19:15] != {5{value[19]}}) begin
      if (value[19])
        return 16'h8000;
      return 16'h7fff;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] saturate_24(input logic [23:0] value);
    if (value[23:15] != {9{value[23]}}) begin
      if (value[23])
        return 16'h8000;
      return 16'h7fff;
    end
    return value[15:0];
  endfunction

endpackage
