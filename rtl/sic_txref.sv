// Transmit reference queue and pass controller at the west end of the lane row.
module sic_txref
  import sic_pkg::*;
#(
  parameter int LANES = 6,
  localparam int SLOTS = slot_count(LANES)
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        tx_valid,
  input  logic [95:0] tx_data,
  input  logic        rx_valid,
  input  logic        pass_start,

  input  logic [3:0]  step_k,
  input  logic [3:0]  stream_en,
  input  logic        lms_en,
  input  logic        wb_en,
  output logic        wb_en_delayed,

  input  logic        active_bank,
  input  logic        set_valid,
  input  logic        freeze,
  input  logic        swap,

  output logic        token_valid,
  output logic [4:0]  token_slot,
  output logic [3:0]  token_streams,
  output logic        token_bank,
  output logic [3:0]  token_update,
  output logic [3:0]  token_step,
  output logic        token_parity,
  output logic [95:0] sample,
  output logic        pass_busy,

  output logic        ev_tx_underflow,
  output logic        ev_tx_overflow,
  output logic        txq_run
);

  // SETTINGS, ONE EDGE LATER

  // A packet whose last beat is taken at edge c changes the settings at c+1.
  // The delayed copy changes at c+2, so the snapshot that an rx beat at edge t
  // takes at t+1 sees the new value exactly for t >= c+2.
  logic [3:0] step_delayed;
  logic [3:0] streams_delayed;
  logic       lms_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_delayed <= 4'd0;
      streams_delayed <= 4'hf;
      lms_delayed <= 1'b0;
      wb_en_delayed <= 1'b0;
    end else begin
      step_delayed <= step_k;
      streams_delayed <= stream_en;
      lms_delayed <= lms_en;
      wb_en_delayed <= wb_en;
    end
  end

  // CLOCK GATE

  logic [5:0] busy_count;
  logic       gclk;

  assign pass_busy = busy_count != 6'd0;

  sic_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | tx_valid | rx_valid | pass_start | token_valid | pass_busy | swap | ev_tx_underflow | ev_tx_overflow),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  // PASS HISTORY

  logic       older_valid;      // pass m-1
  logic [3:0] older_streams;
  logic       older_same;
  logic       oldest_valid;     // pass m-2
  logic [3:0] oldest_streams;
  logic       oldest_same;

  // SNAPSHOT AT THE EDGE AFTER THE RX BEAT

  logic [3:0] snap_streams;
  logic [3:0] snap_enabled;
  logic       snap_bank;
  logic [3:0] snap_update;
  logic [3:0] snap_step;
  logic [3:0] update_next;

  assign update_next = streams_delayed & oldest_streams & {4{lms_delayed & set_valid & ~freeze & oldest_valid & oldest_same & ~swap}};

  always_ff @(posedge gclk) begin
    if (rx_valid) begin
      snap_streams <= streams_delayed & {4{set_valid}};
      snap_enabled <= streams_delayed;
      snap_bank <= active_bank;
      snap_update <= update_next;
      snap_step <= step_delayed;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      older_valid <= 1'b0;
      older_streams <= 4'd0;
      older_same <= 1'b0;
      oldest_valid <= 1'b0;
      oldest_streams <= 4'd0;
      oldest_same <= 1'b0;
    end else if (pass_start) begin
      older_valid <= 1'b1;
      older_streams <= snap_enabled;
      older_same <= ~swap;
      oldest_valid <= older_valid;
      oldest_streams <= older_streams;
      oldest_same <= older_same & ~swap;
    end else if (swap) begin
      older_same <= 1'b0;
      oldest_same <= 1'b0;
    end
  end

  // PASS LENGTH

  // A pass ends after the last slot that holds a tap of its highest enabled
  // stream, since later slots do no work; slot 0 always runs, as it moves
  // the transmit history. The lanes then sleep for the rest of the pass.
  logic [4:0] last_slot;
  logic [4:0] token_last;

  always_comb begin
    last_slot = 5'd0;
    for (int r = 0; r < 4; r++) begin
      if (snap_streams[r])
        last_slot = 5'((24 * (r + 1) + LANES - 1) / LANES - 1);
    end
  end

  // TOKEN FOR LANE 0

  always_ff @(posedge gclk) begin
    if (pass_start)
      token_last <= last_slot;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      token_valid <= 1'b0;
      token_slot <= 5'd0;
    end else if (pass_start) begin
      token_valid <= 1'b1;
      token_slot <= 5'd0;
    end else if (token_valid) begin
      token_valid <= token_slot != token_last;
      token_slot <= token_slot + 5'd1;
    end
  end

  logic parity;

  always_ff @(posedge gclk) begin
    if (rst)
      parity <= 1'b1;
    else if (pass_start)
      parity <= ~parity;
  end

  always_ff @(posedge gclk) begin
    if (pass_start) begin
      token_parity <= ~parity;
      token_streams <= snap_streams;
      token_bank <= snap_bank;
      token_update <= snap_update;
      token_step <= snap_step;
    end
  end

  // the lanes stay awake until the last lane has written its last update
  always_ff @(posedge gclk) begin
    if (rst)
      busy_count <= 6'd0;
    else if (pass_start)
      busy_count <= 6'(LANES + 4) + 6'(last_slot);
    else if (pass_busy)
      busy_count <= busy_count - 6'd1;
  end

  // TX QUEUE

  logic [3:0][95:0] entry;
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;
  logic       run;

  logic [1:0] read_after_pop;
  logic [2:0] count_after_pop;
  logic       run_after_pop;
  logic       take;
  logic [1:0] take_index;
  logic       underflow;
  logic       overflow;

  always_comb begin
    read_after_pop = read_pointer;
    count_after_pop = count;
    run_after_pop = run;
    take = 1'b0;
    take_index = read_pointer;
    underflow = 1'b0;
    if (pass_start) begin
      if (run) begin
        if (count != 3'd0) begin
          take = 1'b1;
          read_after_pop = read_pointer + 2'd1;
          count_after_pop = count - 3'd1;
        end else begin
          underflow = 1'b1;
          run_after_pop = 1'b0;
        end
      end else if (count >= 3'd2) begin
        take = 1'b1;
        take_index = write_pointer - 2'd2;
        read_after_pop = write_pointer - 2'd1;
        count_after_pop = 3'd1;
        run_after_pop = 1'b1;
      end
    end
  end

  assign overflow = tx_valid & (count_after_pop == 3'd4);

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
      run <= 1'b0;
    end else begin
      if (tx_valid) begin
        write_pointer <= write_pointer + 2'd1;
        if (overflow) begin
          read_pointer <= read_after_pop + 2'd1;
          count <= count_after_pop;
          run <= 1'b0;
        end else begin
          read_pointer <= read_after_pop;
          count <= count_after_pop + 3'd1;
          run <= run_after_pop;
        end
      end else begin
        read_pointer <= read_after_pop;
        count <= count_after_pop;
        run <= run_after_pop;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    always_ff @(posedge gclk) begin
      if (tx_valid && write_pointer == 2'(e))
        entry[e] <= tx_data;
    end
  end

  // the sample taken by the pass, or zero when it took none
  always_ff @(posedge gclk) begin
    if (pass_start)
      sample <= take ? entry[take_index] : 96'd0;
  end

  // EVENTS

  always_ff @(posedge gclk) begin
    if (rst) begin
      ev_tx_underflow <= 1'b0;
      ev_tx_overflow <= 1'b0;
    end else begin
      ev_tx_underflow <= underflow;
      ev_tx_overflow <= overflow;
    end
  end

  assign txq_run = run;

endmodule
