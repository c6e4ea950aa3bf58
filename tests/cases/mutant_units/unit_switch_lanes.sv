// Switch sequencer, cache and lane 5, with the pass control and the token path of lanes 0 to 4 that time them, as in the top.
module unit_switch_lanes
  import sic_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // configuration and lookup
  input  logic [3:0]          step_k,
  input  logic [3:0]          stream_en,
  input  logic                lms_en,
  input  logic                wb_en,
  input  logic                beam_cmd,
  input  logic [7:0]          beam_id,
  input  logic                lookup_valid,
  input  logic [27:0]         lookup_word,
  input  logic                lookup_good,
  input  logic                coef_req,
  input  logic                coef_we,
  input  logic [5:0]          coef_beam,
  input  logic [2:0]          coef_macro,
  input  logic [2:0]          coef_word,
  input  logic [63:0]         coef_wdata,
  input  logic                work_req,
  input  logic [6:0]          work_tap,

  // port registers and accumulator
  input  logic                tx_valid,
  input  logic [95:0]         tx_data,
  input  logic                rx_valid,
  input  logic [127:0]        rx_data,
  input  logic                sum_valid,
  input  logic [1:0]          sum_stream,
  input  logic                sum_parity,
  input  logic [33:0]         sum_re,
  input  logic [33:0]         sum_im,
  input  logic [63:0]         error_bus,

  // data of lanes 0 to 4
  input  logic [95:0]         history_in,
  input  logic [33:0]         sum_in_a_re,
  input  logic [33:0]         sum_in_a_im,
  input  logic [4:0][63:0]    row_data_other,

  // switch sequencer
  output logic                active_bank,
  output logic                set_valid,
  output logic                freeze,
  output logic                swap,
  output logic [7:0]          active_beam_id,
  output logic                switch_busy,
  output logic                ev_swap,
  output logic [7:0]          swap_beam_id,
  output logic                swap_valid,
  output logic                ev_beam_replaced,
  output logic                ev_invalid_lookup,

  // cache
  output logic                coef_rvalid,
  output logic [63:0]         coef_rdata,
  output logic                coef_drop,
  output logic                work_rvalid,
  output logic [31:0]         work_rdata,
  output logic                lane_wake,
  output logic                row_req,
  output logic [4:0]          row_base,
  output logic                row_bank,
  output logic [5:0]          lane_reload_valid_a,
  output logic [5:0]          lane_reload_valid_b,
  output logic [5:0][4:0]     lane_reload_slot_a,
  output logic [5:0][4:0]     lane_reload_slot_b,
  output logic                lane_reload_bank,
  output logic [15:0]         lane_reload_weight,
  output logic [5:0][31:0]    lane_reload_even_a,
  output logic [5:0][31:0]    lane_reload_odd_a,
  output logic [5:0][31:0]    lane_reload_even_b,
  output logic [5:0][31:0]    lane_reload_odd_b,

  // lane 5
  output logic [33:0]         sum_out_a_re,
  output logic [33:0]         sum_out_a_im,
  output logic                sum_out_valid,
  output logic [4:0]          sum_out_slot,
  output logic                sum_out_parity
);

  // BEAM SWITCH

  logic        wb_en_delayed;
  logic        wb_row_early;
  logic [2:0]  wb_row_index;
  logic        wb_row_bank;
  logic        even_enable;
  logic        even_write;
  logic [7:0]  even_address;
  logic        odd_enable;
  logic        odd_write;
  logic [7:0]  odd_address;
  logic [2:0]  write_row;
  logic        reload_valid;
  logic [2:0]  reload_row;
  logic        reload_bank;
  logic [15:0] reload_weight;
  logic        switch_window;
  logic [1:0]  switch_reads_open;
  logic        switch_reads_end;

  sic_switch #(
    .LANES (6)
  ) u_switch (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .beam_cmd          (beam_cmd),
    .beam_id           (beam_id),
    .lookup_valid      (lookup_valid),
    .lookup_word       (lookup_word),
    .lookup_good       (lookup_good),
    .wb_en_delayed     (wb_en_delayed),
    .active_bank       (active_bank),
    .set_valid         (set_valid),
    .freeze            (freeze),
    .swap              (swap),
    .active_beam_id    (active_beam_id),
    .switch_busy       (switch_busy),
    .ev_swap           (ev_swap),
    .swap_beam_id      (swap_beam_id),
    .swap_valid        (swap_valid),
    .ev_beam_replaced  (ev_beam_replaced),
    .ev_invalid_lookup (ev_invalid_lookup),
    .wb_row_early      (wb_row_early),
    .wb_row_index      (wb_row_index),
    .wb_row_bank       (wb_row_bank),
    .even_enable       (even_enable),
    .even_write        (even_write),
    .even_address      (even_address),
    .odd_enable        (odd_enable),
    .odd_write         (odd_write),
    .odd_address       (odd_address),
    .write_row         (write_row),
    .reload_valid      (reload_valid),
    .reload_row        (reload_row),
    .reload_bank       (reload_bank),
    .reload_weight     (reload_weight),
    .switch_window     (switch_window),
    .switch_reads_open (switch_reads_open),
    .switch_reads_end  (switch_reads_end)
  );

  // CACHE

  logic [5:0][63:0] row_data;

  sic_cache #(
    .LANES (6)
  ) u_cache (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .even_enable         (even_enable),
    .even_write          (even_write),
    .even_address        (even_address),
    .odd_enable          (odd_enable),
    .odd_write           (odd_write),
    .odd_address         (odd_address),
    .write_row           (write_row),
    .wb_row_early        (wb_row_early),
    .wb_row_index        (wb_row_index),
    .wb_row_bank         (wb_row_bank),
    .reload_valid        (reload_valid),
    .reload_row          (reload_row),
    .reload_bank         (reload_bank),
    .reload_weight       (reload_weight),
    .switch_window       (switch_window),
    .switch_reads_open   (switch_reads_open),
    .switch_reads_end    (switch_reads_end),
    .active_bank         (active_bank),
    .set_valid           (set_valid),
    .coef_req            (coef_req),
    .coef_we             (coef_we),
    .coef_beam           (coef_beam),
    .coef_macro          (coef_macro),
    .coef_word           (coef_word),
    .coef_wdata          (coef_wdata),
    .coef_rvalid         (coef_rvalid),
    .coef_rdata          (coef_rdata),
    .coef_drop           (coef_drop),
    .work_req            (work_req),
    .work_tap            (work_tap),
    .work_rvalid         (work_rvalid),
    .work_rdata          (work_rdata),
    .lane_wake           (lane_wake),
    .row_req             (row_req),
    .row_base            (row_base),
    .row_bank            (row_bank),
    .row_data            (row_data),
    .lane_reload_valid_a (lane_reload_valid_a),
    .lane_reload_valid_b (lane_reload_valid_b),
    .lane_reload_slot_a  (lane_reload_slot_a),
    .lane_reload_slot_b  (lane_reload_slot_b),
    .lane_reload_bank    (lane_reload_bank),
    .lane_reload_weight  (lane_reload_weight),
    .lane_reload_even_a  (lane_reload_even_a),
    .lane_reload_odd_a   (lane_reload_odd_a),
    .lane_reload_even_b  (lane_reload_even_b),
    .lane_reload_odd_b   (lane_reload_odd_b)
  );

  assign row_data[4:0] = row_data_other;

  // RECEIVE PASS START

  logic pass_start;

  sic_rxpath #(
    .LANES (6)
  ) u_rxpath (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .pass_start    (pass_start),
    .sum_valid     (sum_valid),
    .sum_stream    (sum_stream),
    .sum_parity    (sum_parity),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .error_valid   (),
    .error_stream  (),
    .error_parity  (),
    .error_value   (),
    .cx_tvalid     (),
    .cx_tdata      (),
    .ev_rx_overrun (),
    .ev_rx_lost    ()
  );

  // TRANSMIT REFERENCE AND PASS CONTROL

  logic [6:0]      token_valid;
  logic [6:0][4:0] token_slot;
  logic [6:0][3:0] token_streams;
  logic [6:0]      token_bank;
  logic [6:0][3:0] token_update;
  logic [6:0][3:0] token_step;
  logic [6:0]      token_parity;
  logic            pass_busy;

  sic_txref #(
    .LANES (6)
  ) u_txref (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .rx_valid        (rx_valid),
    .pass_start      (pass_start),
    .step_k          (step_k),
    .stream_en       (stream_en),
    .lms_en          (lms_en),
    .wb_en           (wb_en),
    .wb_en_delayed   (wb_en_delayed),
    .active_bank     (active_bank),
    .set_valid       (set_valid),
    .freeze          (freeze),
    .swap            (swap),
    .token_valid     (token_valid[0]),
    .token_slot      (token_slot[0]),
    .token_streams   (token_streams[0]),
    .token_bank      (token_bank[0]),
    .token_update    (token_update[0]),
    .token_step      (token_step[0]),
    .token_parity    (token_parity[0]),
    .sample          (),
    .pass_busy       (pass_busy),
    .ev_tx_underflow (),
    .ev_tx_overflow  (),
    .txq_run         ()
  );

  // LANES
  // Lanes 0 to 4 carry the token to lane 5; their data outputs go nowhere here.

  for (genvar i = 0; i < 5; i++) begin : g_lane
    sic_lane #(
      .LANES (6),
      .INDEX (i)
    ) u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .wake              (pass_start | pass_busy),
      .switch_wake       (lane_wake),
      .token_in_valid    (token_valid[i]),
      .token_in_slot     (token_slot[i]),
      .token_in_streams  (token_streams[i]),
      .token_in_bank     (token_bank[i]),
      .token_in_update   (token_update[i]),
      .token_in_step     (token_step[i]),
      .token_in_parity   (token_parity[i]),
      .token_out_valid   (token_valid[i+1]),
      .token_out_slot    (token_slot[i+1]),
      .token_out_streams (token_streams[i+1]),
      .token_out_bank    (token_bank[i+1]),
      .token_out_update  (token_update[i+1]),
      .token_out_step    (token_step[i+1]),
      .token_out_parity  (token_parity[i+1]),
      .history_in        (history_in),
      .history_out       (),
      .error_in          (error_bus),
      .sum_in_a_re       (sum_in_a_re),
      .sum_in_a_im       (sum_in_a_im),
      .sum_in_b_re       (34'd0),
      .sum_in_b_im       (34'd0),
      .sum_out_a_re      (),
      .sum_out_a_im      (),
      .sum_out_b_re      (),
      .sum_out_b_im      (),
      .sum_out_valid     (),
      .sum_out_b_valid   (),
      .sum_out_slot      (),
      .sum_out_parity    (),
      .row_req           (row_req),
      .row_base          (row_base),
      .row_bank          (row_bank),
      .row_data          (),
      .reload_valid_a    (lane_reload_valid_a[i]),
      .reload_valid_b    (lane_reload_valid_b[i]),
      .reload_slot_a     (lane_reload_slot_a[i]),
      .reload_slot_b     (lane_reload_slot_b[i]),
      .reload_bank       (lane_reload_bank),
      .reload_weight     (lane_reload_weight),
      .reload_even_a     (lane_reload_even_a[i]),
      .reload_odd_a      (lane_reload_odd_a[i]),
      .reload_even_b     (lane_reload_even_b[i]),
      .reload_odd_b      (lane_reload_odd_b[i])
    );
  end

  sic_lane #(
    .LANES (6),
    .INDEX (5)
  ) u_last_lane (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .wake              (pass_start | pass_busy),
    .switch_wake       (lane_wake),
    .token_in_valid    (token_valid[5]),
    .token_in_slot     (token_slot[5]),
    .token_in_streams  (token_streams[5]),
    .token_in_bank     (token_bank[5]),
    .token_in_update   (token_update[5]),
    .token_in_step     (token_step[5]),
    .token_in_parity   (token_parity[5]),
    .token_out_valid   (),
    .token_out_slot    (),
    .token_out_streams (),
    .token_out_bank    (),
    .token_out_update  (),
    .token_out_step    (),
    .token_out_parity  (),
    .history_in        (history_in),
    .history_out       (),
    .error_in          (error_bus),
    .sum_in_a_re       (sum_in_a_re),
    .sum_in_a_im       (sum_in_a_im),
    .sum_in_b_re       (34'd0),
    .sum_in_b_im       (34'd0),
    .sum_out_a_re      (sum_out_a_re),
    .sum_out_a_im      (sum_out_a_im),
    .sum_out_b_re      (),
    .sum_out_b_im      (),
    .sum_out_valid     (sum_out_valid),
    .sum_out_b_valid   (),
    .sum_out_slot      (sum_out_slot),
    .sum_out_parity    (sum_out_parity),
    .row_req           (row_req),
    .row_base          (row_base),
    .row_bank          (row_bank),
    .row_data          (row_data[5]),
    .reload_valid_a    (lane_reload_valid_a[5]),
    .reload_valid_b    (lane_reload_valid_b[5]),
    .reload_slot_a     (lane_reload_slot_a[5]),
    .reload_slot_b     (lane_reload_slot_b[5]),
    .reload_bank       (lane_reload_bank),
    .reload_weight     (lane_reload_weight),
    .reload_even_a     (lane_reload_even_a[5]),
    .reload_odd_a      (lane_reload_odd_a[5]),
    .reload_even_b     (lane_reload_even_b[5]),
    .reload_odd_b      (lane_reload_odd_b[5])
  );

endmodule
