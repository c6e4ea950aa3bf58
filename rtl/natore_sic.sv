// Natore-SIC top level: port registers, reset synchroniser and the units of the canceller.
module natore_sic
  import sic_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_tvalid,
  input  logic [95:0]  tx_tdata,
  input  logic         rx_tvalid,
  input  logic [127:0] rx_tdata,
  output logic         cx_tvalid,
  output logic [127:0] cx_tdata,
  input  logic         cfg_tvalid,
  input  logic         cfg_tlast,
  input  logic [31:0]  cfg_tdata,
  output logic         sts_tvalid,
  output logic         sts_tlast,
  output logic [31:0]  sts_tdata,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int WINDOW = window_slots(LANES);
  localparam int HISTORY_BITS = (LANES == 6) ? 96 : 768;

  // LANE COUNT
  // Other lane counts elaborate but compute wrong results, so elaboration stops on them. A
  // simulator that only warns at elaboration (Verilator with -Wno-fatal) stops at time zero.
  if (LANES != 6) begin : g_lanes_unsupported
    $fatal(1, "natore_sic: LANES = %0d is not supported; only LANES = 6 has passed the testbench", LANES);
    initial $fatal(1, "natore_sic: LANES = %0d is not supported; only LANES = 6 has passed the testbench", LANES);
  end

  // RESET

  logic rst_n_sync;
  logic rst;
  logic accept;

  sic_sync u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // Beats are taken from the third edge after the synchroniser releases.
  always_ff @(posedge clk)
    accept <= ~rst;

  // SRAM HOLD
  // Every macro enable is held low after a scan shift until the first edge of the synchronised
  // reset, which clears the registers that the enables decode, and then for as long as the reset
  // lasts, so that no request registered from a beat at the edge that samples rst_n low reaches a
  // macro.
  logic scan_hold;
  logic sram_hold;

  sic_scan_hold u_scan_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .hold    (scan_hold)
  );

  assign sram_hold = scan_hold | rst;

  // PORT REGISTERS

  logic         tx_valid;
  logic [95:0]  tx_data;
  logic         rx_valid;
  logic [127:0] rx_data;
  logic         cfg_valid;
  logic         cfg_last;
  logic [31:0]  cfg_data;

  always_ff @(posedge clk) begin
    tx_valid <= tx_tvalid & accept & ~rst;
    rx_valid <= rx_tvalid & accept & ~rst;
    cfg_valid <= cfg_tvalid & accept & ~rst;
  end

  always_ff @(posedge clk) begin
    if (tx_tvalid)
      tx_data <= tx_tdata;
  end

  // The receive data register loads in every cycle. Its value is read only in the cycle after a
  // beat, beside rx_valid, and an enable from rx_tvalid to 128 registers did not fit the 233 ps
  // that the 1,500 MHz grade leaves inside the block.
  always_ff @(posedge clk) begin
    rx_data <= rx_tdata;
  end

  always_ff @(posedge clk) begin
    if (cfg_tvalid) begin
      cfg_last <= cfg_tlast;
      cfg_data <= cfg_tdata;
    end
  end

  assign scan_out = 16'd0;

  // CONFIGURATION

  logic [3:0]  step_k;
  logic [3:0]  stream_en;
  logic        lms_en;
  logic        wb_en;
  logic        beam_cmd;
  logic [7:0]  beam_id;
  logic        lut_req;
  logic        lut_we;
  logic [7:0]  lut_addr;
  logic [31:0] lut_wdata;
  logic        coef_req;
  logic        coef_we;
  logic [5:0]  coef_beam;
  logic [2:0]  coef_macro;
  logic [2:0]  coef_word;
  logic [63:0] coef_wdata;
  logic        work_req;
  logic [6:0]  work_tap;
  logic        lut_rvalid;
  logic [31:0] lut_rdata;
  logic        coef_rvalid;
  logic [63:0] coef_rdata;
  logic        coef_drop;
  logic        work_rvalid;
  logic [31:0] work_rdata;
  logic        ev_rx_overrun;
  logic        ev_rx_lost;
  logic        ev_tx_underflow;
  logic        ev_tx_overflow;
  logic        ev_beam_replaced;
  logic        ev_invalid_lookup;
  logic        ev_swap;
  logic [7:0]  swap_beam_id;
  logic        swap_valid;
  logic        switch_reads_end;
  logic [7:0]  active_beam_id;
  logic        set_valid;
  logic        switch_busy;
  logic        txq_run;

  sic_cfg u_cfg (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_last          (cfg_last),
    .cfg_data          (cfg_data),
    .sts_tvalid        (sts_tvalid),
    .sts_tlast         (sts_tlast),
    .sts_tdata         (sts_tdata),
    .step_k            (step_k),
    .stream_en         (stream_en),
    .lms_en            (lms_en),
    .wb_en             (wb_en),
    .beam_cmd          (beam_cmd),
    .beam_id           (beam_id),
    .lut_req           (lut_req),
    .lut_we            (lut_we),
    .lut_addr          (lut_addr),
    .lut_wdata         (lut_wdata),
    .coef_req          (coef_req),
    .coef_we           (coef_we),
    .coef_beam         (coef_beam),
    .coef_macro        (coef_macro),
    .coef_word         (coef_word),
    .coef_wdata        (coef_wdata),
    .work_req          (work_req),
    .work_tap          (work_tap),
    .lut_rvalid        (lut_rvalid),
    .lut_rdata         (lut_rdata),
    .coef_rvalid       (coef_rvalid),
    .coef_rdata        (coef_rdata),
    .coef_drop         (coef_drop),
    .work_rvalid       (work_rvalid),
    .work_rdata        (work_rdata),
    .ev_rx_overrun     (ev_rx_overrun),
    .ev_rx_lost        (ev_rx_lost),
    .ev_tx_underflow   (ev_tx_underflow),
    .ev_tx_overflow    (ev_tx_overflow),
    .ev_beam_replaced  (ev_beam_replaced),
    .ev_invalid_lookup (ev_invalid_lookup),
    .ev_swap           (ev_swap),
    .swap_beam_id      (swap_beam_id),
    .swap_valid        (swap_valid),
    .switch_reads_end  (switch_reads_end),
    .active_beam_id    (active_beam_id),
    .set_valid         (set_valid),
    .switch_busy       (switch_busy),
    .txq_run           (txq_run)
  );

  // BEAM LOOKUP

  logic        lookup_valid;
  logic [27:0] lookup_word;
  logic        lookup_good;

  sic_beam_lut u_lut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sram_hold    (sram_hold),
    .beam_cmd     (beam_cmd),
    .beam_id      (beam_id),
    .lut_req      (lut_req),
    .lut_we       (lut_we),
    .lut_addr     (lut_addr),
    .lut_wdata    (lut_wdata),
    .lut_rvalid   (lut_rvalid),
    .lut_rdata    (lut_rdata),
    .lookup_valid (lookup_valid),
    .lookup_word  (lookup_word),
    .lookup_good  (lookup_good)
  );

  // BEAM SWITCH

  logic        wb_en_delayed;
  logic        active_bank;
  logic        freeze;
  logic        swap;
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
  logic        active_bank_loading;

  sic_switch #(
    .LANES (LANES)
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
    .switch_reads_end  (switch_reads_end),
    .active_bank_loading (active_bank_loading)
  );

  // CACHE

  logic                              lane_wake;
  logic                              row_req;
  logic [4:0]                        row_base;
  logic                              row_bank;
  logic [LANES-1:0][WINDOW*32-1:0]   row_data;
  logic [LANES-1:0]                  lane_reload_valid_a;
  logic [LANES-1:0]                  lane_reload_valid_b;
  logic [LANES-1:0][4:0]             lane_reload_slot_a;
  logic [LANES-1:0][4:0]             lane_reload_slot_b;
  logic                              lane_reload_bank;
  logic [15:0]                       lane_reload_weight;
  logic [LANES-1:0][31:0]            lane_reload_even_a;
  logic [LANES-1:0][31:0]            lane_reload_odd_a;
  logic [LANES-1:0][31:0]            lane_reload_even_b;
  logic [LANES-1:0][31:0]            lane_reload_odd_b;

  sic_cache #(
    .LANES (LANES)
  ) u_cache (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .sram_hold           (sram_hold),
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
    .active_bank_loading (active_bank_loading),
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

  // RECEIVE PATH

  logic        pass_start;
  logic        sum_valid;
  logic [1:0]  sum_stream;
  logic        sum_parity;
  logic [33:0] sum_re;
  logic [33:0] sum_im;
  logic        error_valid;
  logic [1:0]  error_stream;
  logic        error_parity;
  logic [31:0] error_value;

  sic_rxpath #(
    .LANES (LANES)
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
    .error_valid   (error_valid),
    .error_stream  (error_stream),
    .error_parity  (error_parity),
    .error_value   (error_value),
    .cx_tvalid     (cx_tvalid),
    .cx_tdata      (cx_tdata),
    .ev_rx_overrun (ev_rx_overrun),
    .ev_rx_lost    (ev_rx_lost)
  );

  // TRANSMIT REFERENCE AND PASS CONTROL

  logic [LANES:0]       token_valid;
  logic [LANES:0][4:0]  token_slot;
  logic [LANES:0][3:0]  token_streams;
  logic [LANES:0]       token_bank;
  logic [LANES:0][3:0]  token_update;
  logic [LANES:0][3:0]  token_step;
  logic [LANES:0]       token_parity;
  logic [95:0]          sample;
  logic                 pass_busy;

  sic_txref #(
    .LANES (LANES)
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
    .sample          (sample),
    .pass_busy       (pass_busy),
    .ev_tx_underflow (ev_tx_underflow),
    .ev_tx_overflow  (ev_tx_overflow),
    .txq_run         (txq_run)
  );

  // LANES

  logic [LANES:0][HISTORY_BITS-1:0] history;
  logic [LANES:0][33:0]             sum_a_re;
  logic [LANES:0][33:0]             sum_a_im;
  logic [LANES:0][33:0]             sum_b_re;
  logic [LANES:0][33:0]             sum_b_im;
  logic [LANES-1:0]                 chain_a_valid;
  logic [LANES-1:0]                 chain_b_valid;
  logic [LANES-1:0][4:0]            chain_slot;
  logic [LANES-1:0]                 chain_parity;
  logic [63:0]                      error_bus;
  logic                             pass_wake;

  assign history[0] = HISTORY_BITS'(sample);
  assign sum_a_re[0] = '0;
  assign sum_a_im[0] = '0;
  assign sum_b_re[0] = '0;
  assign sum_b_im[0] = '0;
  assign pass_wake = pass_start | pass_busy;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    sic_lane #(
      .LANES (LANES),
      .INDEX (i)
    ) u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .wake              (pass_wake),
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
      .history_in        (history[i]),
      .history_out       (history[i+1]),
      .error_in          (error_bus),
      .sum_in_a_re       (sum_a_re[i]),
      .sum_in_a_im       (sum_a_im[i]),
      .sum_in_b_re       (sum_b_re[i]),
      .sum_in_b_im       (sum_b_im[i]),
      .sum_out_a_re      (sum_a_re[i+1]),
      .sum_out_a_im      (sum_a_im[i+1]),
      .sum_out_b_re      (sum_b_re[i+1]),
      .sum_out_b_im      (sum_b_im[i+1]),
      .sum_out_valid     (chain_a_valid[i]),
      .sum_out_b_valid   (chain_b_valid[i]),
      .sum_out_slot      (chain_slot[i]),
      .sum_out_parity    (chain_parity[i]),
      .row_req           (row_req),
      .row_base          (row_base),
      .row_bank          (row_bank),
      .row_data          (row_data[i]),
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

  // ACCUMULATOR

  sic_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .chain_a_valid (chain_a_valid[LANES-1]),
    .chain_b_valid (chain_b_valid[LANES-1]),
    .chain_slot    (chain_slot[LANES-1]),
    .chain_parity  (chain_parity[LANES-1]),
    .chain_a_re    (sum_a_re[LANES]),
    .chain_a_im    (sum_a_im[LANES]),
    .chain_b_re    (sum_b_re[LANES]),
    .chain_b_im    (sum_b_im[LANES]),
    .sum_valid     (sum_valid),
    .sum_stream    (sum_stream),
    .sum_parity    (sum_parity),
    .sum_re        (sum_re),
    .sum_im        (sum_im),
    .error_valid   (error_valid),
    .error_stream  (error_stream),
    .error_parity  (error_parity),
    .error_value   (error_value),
    .error_out     (error_bus)
  );

endmodule
