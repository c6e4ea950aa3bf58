// Coefficient cache: twelve bank macros, their arbitration and the row buses to the lanes.
module sic_cache
  import sic_pkg::*;
#(
  parameter int LANES = 6,
  localparam int WINDOW = window_slots(LANES)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          sram_hold,

  input  logic                          even_enable,
  input  logic                          even_write,
  input  logic [7:0]                    even_address,
  input  logic                          odd_enable,
  input  logic                          odd_write,
  input  logic [7:0]                    odd_address,
  input  logic [2:0]                    write_row,
  input  logic                          wb_row_early,
  input  logic [2:0]                    wb_row_index,
  input  logic                          wb_row_bank,
  input  logic                          reload_valid,
  input  logic [2:0]                    reload_row,
  input  logic                          reload_bank,
  input  logic [15:0]                   reload_weight,
  input  logic                          switch_window,
  input  logic [1:0]                    switch_reads_open,
  input  logic                          switch_reads_end,
  input  logic                          active_bank,
  input  logic                          set_valid,
  input  logic                          active_bank_loading,

  input  logic                          coef_req,
  input  logic                          coef_we,
  input  logic [5:0]                    coef_beam,
  input  logic [2:0]                    coef_macro,
  input  logic [2:0]                    coef_word,
  input  logic [63:0]                   coef_wdata,
  output logic                          coef_rvalid,
  output logic [63:0]                   coef_rdata,
  output logic                          coef_drop,
  input  logic                          work_req,
  input  logic [6:0]                    work_tap,
  output logic                          work_rvalid,
  output logic [31:0]                   work_rdata,

  output logic                          lane_wake,
  output logic                          row_req,
  output logic [4:0]                    row_base,
  output logic                          row_bank,
  input  logic [LANES-1:0][WINDOW*32-1:0] row_data,
  output logic [LANES-1:0]              lane_reload_valid_a,
  output logic [LANES-1:0]              lane_reload_valid_b,
  output logic [LANES-1:0][4:0]         lane_reload_slot_a,
  output logic [LANES-1:0][4:0]         lane_reload_slot_b,
  output logic                          lane_reload_bank,
  output logic [15:0]                   lane_reload_weight,
  output logic [LANES-1:0][31:0]        lane_reload_even_a,
  output logic [LANES-1:0][31:0]        lane_reload_odd_a,
  output logic [LANES-1:0][31:0]        lane_reload_even_b,
  output logic [LANES-1:0][31:0]        lane_reload_odd_b
);

  // CLOCK GATE

  logic       waiting_valid;
  logic       read_pending;
  logic [1:0] work_count;
  logic       work_wake;
  logic       work_issued;
  logic       work_capture;
  logic       capture_active;
  logic       gclk;

  sic_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | switch_window | coef_req | waiting_valid | read_pending | coef_rvalid | coef_drop | work_req | work_wake | row_req | work_issued | work_capture | work_rvalid | capture_active),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  // CONFIGURATION ACCESS, ONE WAITING

  logic        waiting_we;
  logic        waiting_parity;
  logic [2:0]  waiting_macro;
  logic [7:0]  waiting_address;
  logic [63:0] waiting_data;
  logic [1:0]  waiting_switches;   // earlier switches still to finish their reload reads
  logic        accept;
  logic [1:0]  switches_ahead;
  logic        run_next;
  logic        run;
  logic        read_parity;
  logic [2:0]  read_macro;

  // The access keeps packet order with the switches: it runs in the edge after the last reload
  // read of every switch started before it, which the sequencer leaves free before the first
  // access of a later switch. The decision is registered, so the macro ports see a flop.
  assign accept = coef_req & ~(waiting_valid & ~run);
  assign switches_ahead = switch_reads_open - {1'b0, switch_reads_end};

  always_comb begin
    if (accept)
      run_next = switches_ahead == 2'd0;
    else
      run_next = waiting_valid & ~run & switch_reads_end & (waiting_switches == 2'd1);
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      waiting_valid <= 1'b0;
      run <= 1'b0;
      coef_drop <= 1'b0;
      read_pending <= 1'b0;
      coef_rvalid <= 1'b0;
    end else begin
      coef_drop <= coef_req & waiting_valid & ~run;
      run <= run_next;
      if (accept)
        waiting_valid <= 1'b1;
      else if (run)
        waiting_valid <= 1'b0;
      read_pending <= run & ~waiting_we;
      coef_rvalid <= read_pending;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      waiting_we <= coef_we;
      waiting_parity <= coef_beam[0];
      waiting_macro <= coef_macro;
      waiting_address <= {coef_beam[5:1], coef_word};
      waiting_data <= coef_wdata;
      waiting_switches <= switches_ahead;
    end else if (switch_reads_end && waiting_switches != 2'd0) begin
      waiting_switches <= waiting_switches - 2'd1;
    end
    if (run) begin
      read_parity <= waiting_parity;
      read_macro <= waiting_macro;
    end
  end

  // BANK MACROS

  logic [5:0][63:0] even_read;
  logic [5:0][63:0] odd_read;
  logic [5:0][63:0] write_back_data;

  for (genvar m = 0; m < 6; m++) begin : g_bank
    logic host_even;
    logic host_odd;

    assign host_even = run & ~waiting_parity & (waiting_macro == 3'(m));
    assign host_odd = run & waiting_parity & (waiting_macro == 3'(m));

    sic_sram_256x64 u_bank_even (
      .clk        (gclk),
      .scan_en    (scan_en),
      .hold       (sram_hold),
      .enable     (even_enable | host_even),
      .write      (even_write | (host_even & waiting_we)),
      .address    (run ? waiting_address : even_address),
      .write_data (run ? waiting_data : write_back_data[m]),
      .read_data  (even_read[m])
    );

    sic_sram_256x64 u_bank_odd (
      .clk        (gclk),
      .scan_en    (scan_en),
      .hold       (sram_hold),
      .enable     (odd_enable | host_odd),
      .write      (odd_write | (host_odd & waiting_we)),
      .address    (run ? waiting_address : odd_address),
      .write_data (run ? waiting_data : write_back_data[m]),
      .read_data  (odd_read[m])
    );
  end

  // Codes 6 and 7 read zeros, which keeps the index inside the array. The configuration port
  // refuses macros 6 and 7, so no request carries them.
  logic [7:0][63:0] even_words;
  logic [7:0][63:0] odd_words;

  assign even_words = {128'd0, even_read};
  assign odd_words = {128'd0, odd_read};

  always_ff @(posedge gclk) begin
    if (read_pending)
      coef_rdata <= read_parity ? odd_words[read_macro] : even_words[read_macro];
  end

  // WORK READS, TWO WAITING

  logic [1:0][6:0] work_queue;
  logic            work_issue;
  logic [6:0]      work_head;
  logic [2:0]      work_lane;
  logic            work_half;
  logic [2:0]      issued_lane;
  logic            issued_half;
  logic            issued_valid;
  logic [2:0]      capture_lane;
  logic            capture_half;
  logic            capture_valid;

  assign work_head = work_queue[0];
  // A wake registered one edge earlier keeps the lanes' clocks running for the row read. The
  // read also waits while a reload still writes rows into the active bank after its swap.
  assign work_issue = (work_count != 2'd0) & work_wake & ~wb_row_early & ~active_bank_loading;

  always_ff @(posedge gclk) begin
    if (rst) begin
      work_count <= 2'd0;
      work_issued <= 1'b0;
      work_wake <= 1'b0;
      work_capture <= 1'b0;
      work_rvalid <= 1'b0;
    end else begin
      work_count <= work_count + {1'b0, work_req} - {1'b0, work_issue};
      work_wake <= work_req | (work_count > 2'd1) | ((work_count == 2'd1) & ~work_issue);
      work_issued <= work_issue;
      work_capture <= work_issued;
      work_rvalid <= work_capture;
    end
  end

  always_ff @(posedge gclk) begin
    if (work_issue)
      work_queue[0] <= work_queue[1];
    if (work_req) begin
      if (work_count == 2'd0 || (work_count == 2'd1 && work_issue))
        work_queue[0] <= work_tap;
      else
        work_queue[1] <= work_tap;
    end
  end

  logic [4:0] work_slot;

  assign work_slot = 5'(work_head / 7'(LANES));

  always_comb begin
    work_lane = 3'(work_head % 7'(LANES));
    work_half = 1'b0;
    if (LANES == 6)
      work_half = work_slot[0];
  end

  // The lane registers its row one edge after the request. The valid bit of the set is taken
  // with the bank select, so a read returns the old or the new set whole.
  always_ff @(posedge gclk) begin
    if (work_issue) begin
      issued_lane <= work_lane;
      issued_half <= work_half;
      issued_valid <= set_valid;
    end
    if (work_issued) begin
      capture_lane <= issued_lane;
      capture_half <= issued_half;
      capture_valid <= issued_valid;
    end
  end

  // capture_lane is a remainder of LANES, so the bound changes no read and only keeps the
  // index inside row_data
  logic [2:0] read_lane;

  assign read_lane = (capture_lane < 3'(LANES)) ? capture_lane : 3'(LANES - 1);

  // a set that is not valid reads as zero
  always_ff @(posedge gclk) begin
    if (work_capture)
      work_rdata <= capture_valid ? row_data[read_lane][32*capture_half +: 32] : 32'd0;
  end

  // ROW REQUESTS TO THE LANES

  logic [4:0] wb_base;

  always_comb begin
    wb_base = 5'd0;
    for (int j = 0; j < ROWS; j++) begin
      if (wb_row_index == 3'(j))
        wb_base = 5'((ROW_TAPS * j) / LANES);
    end
  end

  always_ff @(posedge gclk) begin
    if (rst)
      row_req <= 1'b0;
    else
      row_req <= wb_row_early | work_issue;
  end

  always_ff @(posedge gclk) begin
    if (wb_row_early) begin
      row_base <= wb_base;
      row_bank <= wb_row_bank;
    end else if (work_issue) begin
      row_base <= (LANES == 6) ? {work_slot[4:1], 1'b0} : work_slot;
      row_bank <= active_bank;
    end
  end

  assign lane_wake = switch_window | work_wake;

  // WRITE-BACK AND RELOAD BUSES

  if (LANES == 6) begin : g_direct
    // lane m reloads from, and writes back to, its own two macros
    for (genvar m = 0; m < 6; m++) begin : g_lane
      assign write_back_data[m] = row_data[m];
      assign lane_reload_valid_a[m] = reload_valid;
      assign lane_reload_valid_b[m] = reload_valid;
      assign lane_reload_slot_a[m] = {1'b0, reload_row, 1'b0};
      assign lane_reload_slot_b[m] = {1'b0, reload_row, 1'b1};
      assign lane_reload_even_a[m] = even_read[m][31:0];
      assign lane_reload_odd_a[m] = odd_read[m][31:0];
      assign lane_reload_even_b[m] = even_read[m][63:32];
      assign lane_reload_odd_b[m] = odd_read[m][63:32];
    end

    assign lane_reload_bank = reload_bank;
    assign lane_reload_weight = reload_weight;
    assign capture_active = 1'b0;
  end else begin : g_select
    localparam int PAIRS = (row_cycles(LANES) + 1) / 2;

    // WRITE-BACK SELECT

    always_comb begin
      write_back_data = '0;
      for (int j = 0; j < ROWS; j++) begin
        if (write_row == 3'(j)) begin
          for (int k = 0; k < ROW_TAPS; k++) begin
            write_back_data[k % 6][32 * (k / 6) +: 32] = row_data[(ROW_TAPS * j + k) % LANES][32 * ((ROW_TAPS * j + k) / LANES - (ROW_TAPS * j) / LANES) +: 32];
          end
        end
      end
    end

    // RELOAD SELECT

    logic [5:0][63:0] capture_even;
    logic [5:0][63:0] capture_odd;
    logic [2:0]       capture_row;
    logic [2:0]       capture_pair;

    always_ff @(posedge gclk) begin
      if (rst)
        capture_active <= 1'b0;
      else if (reload_valid)
        capture_active <= 1'b1;
      else if (capture_pair == 3'(PAIRS - 1))
        capture_active <= 1'b0;
    end

    always_ff @(posedge gclk) begin
      if (reload_valid) begin
        capture_even <= even_read;
        capture_odd <= odd_read;
        capture_row <= reload_row;
        capture_pair <= 3'd0;
        lane_reload_bank <= reload_bank;
        lane_reload_weight <= reload_weight;
      end else if (capture_active) begin
        capture_pair <= capture_pair + 3'd1;
      end
    end

    always_comb begin
      lane_reload_valid_a = '0;
      lane_reload_valid_b = '0;
      lane_reload_slot_a = '0;
      lane_reload_slot_b = '0;
      lane_reload_even_a = '0;
      lane_reload_odd_a = '0;
      lane_reload_even_b = '0;
      lane_reload_odd_b = '0;
      for (int i = 0; i < LANES; i++) begin
        for (int j = 0; j < ROWS; j++) begin
          for (int q = 0; q < PAIRS; q++) begin
            int first;
            int second;
            first = row_tap(LANES, i, j, 2 * q);
            second = row_tap(LANES, i, j, 2 * q + 1);
            if (capture_active && capture_row == 3'(j) && capture_pair == 3'(q)) begin
              if (first >= 0) begin
                lane_reload_valid_a[i] = 1'b1;
                lane_reload_slot_a[i] = 5'((ROW_TAPS * j + first) / LANES);
                lane_reload_even_a[i] = capture_even[first % 6][32 * (first / 6) +: 32];
                lane_reload_odd_a[i] = capture_odd[first % 6][32 * (first / 6) +: 32];
              end
              if (second >= 0) begin
                lane_reload_valid_b[i] = 1'b1;
                lane_reload_slot_b[i] = 5'((ROW_TAPS * j + second) / LANES);
                lane_reload_even_b[i] = capture_even[second % 6][32 * (second / 6) +: 32];
                lane_reload_odd_b[i] = capture_odd[second % 6][32 * (second / 6) +: 32];
              end
            end
          end
        end
      end
    end
  end

endmodule
