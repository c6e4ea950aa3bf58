// Beam-switch sequencer: command queue, swap edges, freeze, write-back and reload schedule.
module sic_switch
  import sic_pkg::*;
#(
  parameter int LANES = 6,
  localparam int PERIOD = row_cycles(LANES),
  localparam int LAST_STEP = PERIOD * (ROWS - 1) + 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        beam_cmd,
  input  logic [7:0]  beam_id,
  input  logic        lookup_valid,
  input  logic [27:0] lookup_word,
  input  logic        lookup_good,
  input  logic        wb_en_delayed,

  output logic        active_bank,
  output logic        set_valid,
  output logic        freeze,
  output logic        swap,
  output logic [7:0]  active_beam_id,
  output logic        switch_busy,

  output logic        ev_swap,
  output logic [7:0]  swap_beam_id,
  output logic        swap_valid,
  output logic        ev_beam_replaced,
  output logic        ev_invalid_lookup,

  output logic        wb_row_early,
  output logic [2:0]  wb_row_index,
  output logic        wb_row_bank,
  output logic        even_enable,
  output logic        even_write,
  output logic [7:0]  even_address,
  output logic        odd_enable,
  output logic        odd_write,
  output logic [7:0]  odd_address,
  output logic [2:0]  write_row,
  output logic        reload_valid,
  output logic [2:0]  reload_row,
  output logic        reload_bank,
  output logic [15:0] reload_weight,
  output logic        switch_window,
  output logic [1:0]  switch_reads_open,
  output logic        switch_reads_end,
  output logic        active_bank_loading
);

  // Times are kept as the edges left until the swap: remaining = T - e in the
  // cycle before edge e, so an entry swaps at the edge where it reads zero.
  // A command taken at edge c is acted on at edge p = c + 2, where the
  // remaining count of a switch is T - c - 2.
  localparam logic [5:0] FULL_REMAINING = 6'd31;   // T = c + 34, one edge after p
  localparam logic [5:0] QUEUE_MINIMUM = 6'd10;    // T = c + 13
  localparam logic [5:0] QUEUE_AFTER_FULL = 6'd9;  // T = T_prev + 10
  localparam logic [5:0] QUEUE_AFTER_QUEUED = 6'd15; // T = T_prev + 16
  localparam logic [5:0] FULL_REPLACE = 6'd22;     // c <= S + 10
  localparam logic [5:0] QUEUE_REPLACE = 6'd11;    // c + 6 <= T - 7
  localparam logic [5:0] FULL_START = 6'd21;       // first reload read at S + 17
  localparam logic [5:0] QUEUE_START_HIGH = 6'd7;  // reads start at T - 3 or T - 2
  localparam logic [5:0] QUEUE_START_LOW = 6'd6;

  // the write-back enable in force for an rx beat at the command edge
  logic wb_en_command;

  always_ff @(posedge clk)
    wb_en_command <= wb_en_delayed;

  // CLOCK GATE

  logic [1:0] entry_valid;
  logic [1:0] engine_active;
  logic [2:0] tail_count;
  logic       gclk;

  sic_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | beam_cmd | lookup_valid | (|entry_valid) | (|engine_active) | (tail_count != 3'd0) | ev_swap | ev_beam_replaced),
    .scan_en   (scan_en),
    .gated_clk (gclk)
  );

  // ACTIVE SET

  logic [4:0] active_even_slot;
  logic [4:0] active_odd_slot;
  logic       active_wb_en;
  logic       active_wb_parity;

  // SWITCH ENTRIES

  logic            head;
  logic [1:0]      entry_full;
  logic [1:0][5:0] entry_remaining;
  logic [1:0][7:0] entry_beam;
  logic [1:0][4:0] entry_even_slot;
  logic [1:0][4:0] entry_odd_slot;
  logic [1:0][15:0] entry_weight;
  logic [1:0]      entry_wb_en;
  logic [1:0]      entry_wb_parity;
  logic [1:0]      entry_good;
  logic [1:0]      entry_bank;
  logic [1:0]      entry_started;
  logic [1:0]      entry_engine;
  logic [1:0]      entry_wb_due;
  logic [1:0]      entry_out_parity;
  logic [1:0][4:0] entry_out_slot;
  logic [1:0]      entry_out_bank;

  logic       count_two;
  logic       newest;
  logic       newest_valid;
  logic       head_swaps;
  logic       replace_full;
  logic       replace_queued;
  logic       replace;
  logic       create;
  logic       create_full;
  logic       create_slot;
  logic [5:0] create_remaining;
  logic       create_bank;
  logic [5:0] queued_remaining;

  assign count_two = entry_valid[0] & entry_valid[1];
  assign newest = count_two ? ~head : head;
  assign newest_valid = entry_valid[newest];
  assign head_swaps = entry_valid[head] & (entry_remaining[head] == 6'd0);

  assign replace_full = newest_valid & entry_full[newest] & (entry_remaining[newest] >= FULL_REPLACE);
  assign replace_queued = newest_valid & ~entry_full[newest] & (entry_remaining[newest] >= QUEUE_REPLACE);
  assign replace = beam_cmd & (replace_full | replace_queued);
  assign create = beam_cmd & ~replace;
  assign create_full = ~newest_valid & ~ev_swap;
  assign create_slot = newest_valid ? ~newest : head;

  // Behind a reload-only switch the gap is 16 edges, so that its reads end
  // with one edge free for a waiting cache access.
  logic [5:0] queue_gap;

  assign queue_gap = entry_full[newest] ? QUEUE_AFTER_FULL : QUEUE_AFTER_QUEUED;

  // A command acted on in the edge after a reload-only switch swapped still waits the gap behind it,
  // since that switch's engine reads for another 11 edges; the gap counts from the swap, one edge
  // back.
  logic after_queued_swap;

  assign after_queued_swap = ev_swap & ~entry_full[~head];

  always_comb begin
    if (!newest_valid && after_queued_swap)
      queued_remaining = QUEUE_AFTER_QUEUED - 6'd1;
    else if (!newest_valid)
      queued_remaining = QUEUE_MINIMUM;
    else if (entry_remaining[newest] + queue_gap > QUEUE_MINIMUM)
      queued_remaining = entry_remaining[newest] + queue_gap;
    else
      queued_remaining = QUEUE_MINIMUM;
  end

  assign create_remaining = create_full ? FULL_REMAINING : queued_remaining;
  assign create_bank = newest_valid ? ~entry_bank[newest] : ~active_bank;

  // lookup words arrive three edges after the command is acted on
  logic [2:0] lookup_pending;
  logic [2:0] lookup_slot;

  always_ff @(posedge gclk) begin
    if (rst)
      lookup_pending <= 3'd0;
    else
      lookup_pending <= {lookup_pending[1:0], beam_cmd};
  end

  always_ff @(posedge gclk) begin
    lookup_slot <= {lookup_slot[1:0], replace ? newest : create_slot};
  end

  logic lookup_load;
  logic lookup_target;

  assign lookup_load = lookup_valid & lookup_pending[2];
  assign lookup_target = lookup_slot[2];

  // ENGINE STARTS

  logic [1:0][4:0] engine_step;
  logic            engine_next;
  logic            start;
  logic            start_entry;
  logic            start_allowed_full;
  logic            start_allowed_queued;
  logic            other_quiet;

  // A reload-only switch may start while the other engine finishes, once its first read comes
  // two edges after the other's last one. The edge between is kept for a waiting cache access.
  assign other_quiet = ~engine_active[~engine_next] | (engine_step[~engine_next] >= 5'(LAST_STEP - 3));
  assign start_allowed_full = entry_valid[head] & entry_full[head] & ~entry_started[head] & (entry_remaining[head] == FULL_START) & ~engine_active[engine_next] & ~engine_active[~engine_next];
  assign start_allowed_queued = entry_valid[head] & ~entry_full[head] & ~entry_started[head] & (entry_remaining[head] <= QUEUE_START_HIGH) & (entry_remaining[head] >= QUEUE_START_LOW) & ~engine_active[engine_next] & other_quiet;
  assign start = start_allowed_full | start_allowed_queued;
  assign start_entry = head;

  // ENTRY REGISTERS

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic swaps_here;
    logic created_here;
    logic replaced_here;
    logic loaded_here;

    assign swaps_here = head_swaps & (head == 1'(k));
    assign created_here = create & (create_slot == 1'(k));
    assign replaced_here = replace & (newest == 1'(k));
    assign loaded_here = lookup_load & (lookup_target == 1'(k));

    always_ff @(posedge gclk) begin
      if (rst) begin
        entry_valid[k] <= 1'b0;
        entry_started[k] <= 1'b0;
      end else if (created_here) begin
        entry_valid[k] <= 1'b1;
        entry_started[k] <= 1'b0;
      end else begin
        if (swaps_here)
          entry_valid[k] <= 1'b0;
        if (start && start_entry == 1'(k))
          entry_started[k] <= 1'b1;
      end
    end

    always_ff @(posedge gclk) begin
      if (created_here) begin
        entry_full[k] <= create_full;
        entry_remaining[k] <= create_remaining;
        entry_bank[k] <= create_bank;
        entry_good[k] <= 1'b0;
        entry_wb_due[k] <= set_valid & wb_en_command & active_wb_en;
        entry_out_parity[k] <= active_wb_parity;
        entry_out_slot[k] <= active_wb_parity ? active_odd_slot : active_even_slot;
        entry_out_bank[k] <= active_bank;
      end else if (entry_valid[k]) begin
        entry_remaining[k] <= entry_remaining[k] - 6'd1;
      end
      if (created_here | replaced_here)
        entry_beam[k] <= beam_id;
      if (loaded_here) begin
        entry_even_slot[k] <= lookup_word[4:0];
        entry_odd_slot[k] <= lookup_word[9:5];
        entry_weight[k] <= lookup_word[25:10];
        entry_wb_en[k] <= lookup_word[26];
        entry_wb_parity[k] <= lookup_word[27];
        entry_good[k] <= lookup_good;
      end
      if (start && start_entry == 1'(k))
        entry_engine[k] <= engine_next;
    end
  end

  // SWAP

  always_ff @(posedge gclk) begin
    if (rst) begin
      active_bank <= 1'b0;
      set_valid <= 1'b0;
      active_beam_id <= 8'd0;
      active_even_slot <= 5'd0;
      active_odd_slot <= 5'd0;
      active_wb_en <= 1'b0;
      active_wb_parity <= 1'b0;
      head <= 1'b0;
      swap <= 1'b0;
      ev_swap <= 1'b0;
      swap_beam_id <= 8'd0;
      swap_valid <= 1'b0;
      ev_invalid_lookup <= 1'b0;
    end else begin
      swap <= head_swaps;
      ev_swap <= head_swaps;
      ev_invalid_lookup <= head_swaps & ~entry_good[head];
      if (head_swaps) begin
        active_bank <= entry_bank[head];
        set_valid <= entry_good[head];
        active_beam_id <= entry_beam[head];
        active_even_slot <= entry_even_slot[head];
        active_odd_slot <= entry_odd_slot[head];
        active_wb_en <= entry_wb_en[head];
        active_wb_parity <= entry_wb_parity[head];
        swap_beam_id <= entry_beam[head];
        swap_valid <= entry_good[head];
        head <= ~head;
      end
    end
  end

  // FREEZE AND EVENTS

  always_ff @(posedge gclk) begin
    if (rst) begin
      freeze <= 1'b0;
      ev_beam_replaced <= 1'b0;
    end else begin
      ev_beam_replaced <= replace;
      if (beam_cmd)
        freeze <= 1'b1;
      else if (head_swaps && !count_two)
        freeze <= 1'b0;
    end
  end

  assign switch_busy = |entry_valid;

  // RELOAD ENGINES

  logic [1:0][4:0]  engine_even_slot;
  logic [1:0][4:0]  engine_odd_slot;
  logic [1:0][15:0] engine_weight;
  logic [1:0]       engine_good;
  logic [1:0]       engine_bank;
  logic [1:0]       engine_wb_due;
  logic [1:0]       engine_out_parity;
  logic [1:0][4:0]  engine_out_slot;
  logic [1:0]       engine_out_bank;

  always_ff @(posedge gclk) begin
    if (rst)
      engine_next <= 1'b0;
    else if (start)
      engine_next <= ~engine_next;
  end

  for (genvar g = 0; g < 2; g++) begin : g_engine
    logic starts_here;
    logic lands_at_start;
    logic follows_lookup;

    assign starts_here = start & (engine_next == 1'(g));
    // A lookup that lands in the start edge of its own entry is taken from the lookup, since the
    // entry holds it only from that edge on.
    assign lands_at_start = starts_here & (start_entry == lookup_target);
    // a replacement that lands after the start still steers the reads
    assign follows_lookup = lookup_load & entry_valid[lookup_target] & (entry_started[lookup_target] & (entry_engine[lookup_target] == 1'(g)) | lands_at_start);

    always_ff @(posedge gclk) begin
      if (rst) begin
        engine_active[g] <= 1'b0;
        engine_step[g] <= 5'd0;
      end else if (starts_here) begin
        engine_active[g] <= 1'b1;
        engine_step[g] <= 5'd0;
      end else if (engine_active[g]) begin
        engine_active[g] <= engine_step[g] != 5'(LAST_STEP);
        engine_step[g] <= engine_step[g] + 5'd1;
      end
    end

    always_ff @(posedge gclk) begin
      if (starts_here) begin
        engine_bank[g] <= entry_bank[start_entry];
        engine_wb_due[g] <= entry_wb_due[start_entry] & entry_full[start_entry];
        engine_out_parity[g] <= entry_out_parity[start_entry];
        engine_out_slot[g] <= entry_out_slot[start_entry];
        engine_out_bank[g] <= entry_out_bank[start_entry];
      end
      if (follows_lookup) begin
        engine_even_slot[g] <= lookup_word[4:0];
        engine_odd_slot[g] <= lookup_word[9:5];
        engine_weight[g] <= lookup_word[25:10];
        engine_good[g] <= lookup_good;
      end else if (starts_here) begin
        engine_even_slot[g] <= entry_even_slot[start_entry];
        engine_odd_slot[g] <= entry_odd_slot[start_entry];
        engine_weight[g] <= entry_weight[start_entry];
        engine_good[g] <= entry_good[start_entry];
      end
    end
  end

  // ENGINE STEPS
  // step P*j     row request for the write-back of row j
  // step P*j+2   write of row j to the outgoing beam
  // step P*j+3   reload read of row j from both parities
  // step P*j+4   row j at the lanes' interpolators

  always_comb begin
    wb_row_early = 1'b0;
    wb_row_index = 3'd0;
    wb_row_bank = 1'b0;
    even_enable = 1'b0;
    even_write = 1'b0;
    even_address = 8'd0;
    odd_enable = 1'b0;
    odd_write = 1'b0;
    odd_address = 8'd0;
    write_row = 3'd0;
    reload_valid = 1'b0;
    reload_row = 3'd0;
    reload_bank = 1'b0;
    reload_weight = 16'd0;
    for (int g = 0; g < 2; g++) begin
      for (int j = 0; j < ROWS; j++) begin
        if (engine_active[g] && engine_wb_due[g] && engine_step[g] == 5'(PERIOD * j)) begin
          wb_row_early = 1'b1;
          wb_row_index = 3'(j);
          wb_row_bank = engine_out_bank[g];
        end
        if (engine_active[g] && engine_wb_due[g] && engine_step[g] == 5'(PERIOD * j + 2)) begin
          if (LANES != 6)
            write_row = 3'(j);    // read only by the write-back select of other lane counts
          if (engine_out_parity[g]) begin
            odd_enable = 1'b1;
            odd_write = 1'b1;
            odd_address = {engine_out_slot[g], 3'(j)};
          end else begin
            even_enable = 1'b1;
            even_write = 1'b1;
            even_address = {engine_out_slot[g], 3'(j)};
          end
        end
        if (engine_active[g] && engine_good[g] && engine_step[g] == 5'(PERIOD * j + 3)) begin
          even_enable = 1'b1;
          even_address = {engine_even_slot[g], 3'(j)};
          odd_enable = 1'b1;
          odd_address = {engine_odd_slot[g], 3'(j)};
        end
        if (engine_active[g] && engine_good[g] && engine_step[g] == 5'(PERIOD * j + 4)) begin
          reload_valid = 1'b1;
          reload_row = 3'(j);
          reload_bank = engine_bank[g];
          reload_weight = engine_weight[g];
        end
      end
    end
  end

  // WAKE AND OWNERSHIP

  // the lanes' interpolators write the last row six edges after its read
  always_ff @(posedge gclk) begin
    if (rst)
      tail_count <= 3'd0;
    else if (|engine_active)
      tail_count <= 3'd7;
    else if (tail_count != 3'd0)
      tail_count <= tail_count - 3'd1;
  end

  assign switch_window = (|entry_valid) | (|engine_active) | (tail_count != 3'd0);

  // RELOAD OF THE ACTIVE BANK

  // A bank counts as loading from the edge after its engine starts until seven edges after the
  // engine stops, which covers the last row's way into the lanes. A swap makes the bank active
  // while its rows still land, so work reads of that bank wait for this. The count never exceeds
  // tail_count, so the clock gate already runs for it.
  logic [1:0]      bank_reloading;
  logic [1:0][2:0] bank_tail;

  for (genvar b = 0; b < 2; b++) begin : g_bank_tail
    assign bank_reloading[b] = (engine_active[0] & (engine_bank[0] == 1'(b)))
                             | (engine_active[1] & (engine_bank[1] == 1'(b)));

    always_ff @(posedge gclk) begin
      if (rst)
        bank_tail[b] <= 3'd0;
      else if (bank_reloading[b])
        bank_tail[b] <= 3'd7;
      else if (bank_tail[b] != 3'd0)
        bank_tail[b] <= bank_tail[b] - 3'd1;
    end
  end

  assign active_bank_loading = (bank_tail[active_bank] != 3'd0);

  // RELOAD READS OUTSTANDING

  // switches started whose last reload read is still to come; they end in start order
  logic [1:0] last_read;

  for (genvar g = 0; g < 2; g++) begin : g_last_read
    assign last_read[g] = engine_active[g] & (engine_step[g] == 5'(LAST_STEP - 1));
  end

  assign switch_reads_end = |last_read;

  always_ff @(posedge gclk) begin
    if (rst)
      switch_reads_open <= 2'd0;
    else
      switch_reads_open <= switch_reads_open + {1'b0, create} - {1'b0, switch_reads_end};
  end

endmodule
