// Configuration unit: packet decoder, settings, status register and the sts reply port.
module sic_cfg (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_last,
  input  logic [31:0] cfg_data,
  output logic        sts_tvalid,
  output logic        sts_tlast,
  output logic [31:0] sts_tdata,
  output logic [3:0]  step_k,
  output logic [3:0]  stream_en,
  output logic        lms_en,
  output logic        wb_en,
  output logic        beam_cmd,
  output logic [7:0]  beam_id,
  output logic        lut_req,
  output logic        lut_we,
  output logic [7:0]  lut_addr,
  output logic [31:0] lut_wdata,
  output logic        coef_req,
  output logic        coef_we,
  output logic [5:0]  coef_beam,
  output logic [2:0]  coef_macro,
  output logic [2:0]  coef_word,
  output logic [63:0] coef_wdata,
  output logic        work_req,
  output logic [6:0]  work_tap,
  input  logic        lut_rvalid,
  input  logic [31:0] lut_rdata,
  input  logic        coef_rvalid,
  input  logic [63:0] coef_rdata,
  input  logic        coef_drop,
  input  logic        work_rvalid,
  input  logic [31:0] work_rdata,
  input  logic        ev_rx_overrun,
  input  logic        ev_rx_lost,
  input  logic        ev_tx_underflow,
  input  logic        ev_tx_overflow,
  input  logic        ev_beam_replaced,
  input  logic        ev_invalid_lookup,
  input  logic        ev_swap,
  input  logic [7:0]  swap_beam_id,
  input  logic        swap_valid,
  input  logic        switch_reads_end,
  input  logic [7:0]  active_beam_id,
  input  logic        set_valid,
  input  logic        switch_busy,
  input  logic        txq_run
);

  // OPCODES
  localparam logic [3:0] OP_BEAM = 4'h1;
  localparam logic [3:0] OP_STEP = 4'h2;
  localparam logic [3:0] OP_ENABLE = 4'h3;
  localparam logic [3:0] OP_LUT_WRITE = 4'h4;
  localparam logic [3:0] OP_LUT_READ = 4'h5;
  localparam logic [3:0] OP_COEF_WRITE = 4'h6;
  localparam logic [3:0] OP_COEF_READ = 4'h7;
  localparam logic [3:0] OP_WORK_READ = 4'h8;
  localparam logic [3:0] OP_STATUS_READ = 4'h9;

  // Sticky bit positions
  localparam int BAD_PACKET = 0;
  localparam int RX_OVERRUN = 1;
  localparam int TX_UNDERFLOW = 2;
  localparam int TX_OVERFLOW = 3;
  localparam int READ_DROP = 4;
  localparam int ACCESS_DROP = 5;
  localparam int BEAM_REPLACED = 6;
  localparam int LUT_REJECT = 7;
  localparam int INVALID_LOOKUP = 8;
  localparam int RX_LOST = 9;

  // PACKET FIELDS

  logic [3:0] opcode;
  logic [3:0] check_sum;
  logic       check_good;
  logic       beam_in_range;
  logic       macro_in_range;
  logic       tap_in_range;
  logic       arguments_good;
  logic       single_beat;

  assign opcode = cfg_data[31:28];

  // The check field is folded into the sum: all eight nibbles XOR to 4'b0101 on a good header.
  assign check_sum = (cfg_data[31:28] ^ cfg_data[27:24]) ^ (cfg_data[23:20] ^ cfg_data[19:16])
                   ^ (cfg_data[15:12] ^ cfg_data[11:8]) ^ (cfg_data[7:4] ^ cfg_data[3:0]);
  assign check_good = (check_sum == 4'b0101);

  assign beam_in_range = (cfg_data[7:6] == 2'b00);
  assign macro_in_range = !(cfg_data[10] && cfg_data[9]);
  assign tap_in_range = !(cfg_data[6] && cfg_data[5]);

  always_comb begin
    case (opcode)
      OP_COEF_WRITE,
      OP_COEF_READ:   arguments_good = beam_in_range && macro_in_range;
      OP_WORK_READ:   arguments_good = tap_in_range;
      default:        arguments_good = (opcode <= OP_STATUS_READ);
    endcase
  end

  assign single_beat = (opcode != OP_LUT_WRITE) && (opcode != OP_COEF_WRITE);

  // BEAT TRACKING

  logic [1:0]  beat_count;          // beats taken in the packet so far, saturating
  logic [7:0]  header_address;      // lookup address, or cached beam in bits 5:0
  logic [2:0]  header_macro;
  logic [2:0]  header_word;
  logic        header_lut_write;    // good LUT_WRITE header waiting for its word
  logic        header_coef_write;   // good COEF_WRITE header waiting for its taps
  logic [31:0] first_tap;           // beat 2 of COEF_WRITE

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 2'd0;
    end else if (cfg_valid) begin
      if (cfg_last) begin
        beat_count <= 2'd0;
      end else if (beat_count != 2'd3) begin
        beat_count <= beat_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_lut_write <= 1'b0;
      header_coef_write <= 1'b0;
    end else if (cfg_valid && !cfg_last && beat_count == 2'd0) begin
      header_lut_write <= check_good && (opcode == OP_LUT_WRITE);
      header_coef_write <= check_good && arguments_good && (opcode == OP_COEF_WRITE);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && !cfg_last && beat_count == 2'd0) begin
      header_address <= cfg_data[7:0];
      header_macro <= cfg_data[10:8];
      header_word <= cfg_data[14:12];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && !cfg_last && beat_count == 2'd1) begin
      first_tap <= cfg_data;
    end
  end

  // PACKET DECODE

  logic packet_end;
  logic single_good;
  logic lut_write_end;
  logic coef_write_end;
  logic packet_bad;
  logic lut_word_rejected;
  logic read_request;
  logic queue_full;
  logic read_accept;
  logic read_dropped;
  logic do_beam;
  logic do_step;
  logic do_enable;
  logic do_lut_write;
  logic do_lut_read;
  logic do_coef_write;
  logic do_coef_read;
  logic do_work_read;
  logic do_status_read;
  logic lut_rejected;
  logic status_clear;

  assign packet_end = cfg_valid && cfg_last;
  assign single_good = packet_end && (beat_count == 2'd0) && check_good && arguments_good && single_beat;
  assign lut_write_end = packet_end && (beat_count == 2'd1) && header_lut_write;
  assign coef_write_end = packet_end && (beat_count == 2'd2) && header_coef_write;
  assign packet_bad = packet_end && !single_good && !lut_write_end && !coef_write_end;

  // Write-back words must name exactly one cached beam: a = 0 for parity 0, a = 1.0 for parity 1.
  assign lut_word_rejected = cfg_data[26] && !((!cfg_data[27] && cfg_data[25:10] == 16'h0000)
                                            || (cfg_data[27] && cfg_data[25:10] == 16'h8000));

  assign read_request = single_good && (opcode == OP_LUT_READ || opcode == OP_COEF_READ
                                     || opcode == OP_WORK_READ || opcode == OP_STATUS_READ);
  assign read_accept = read_request && !queue_full;
  assign read_dropped = read_request && queue_full;

  assign do_beam = single_good && (opcode == OP_BEAM);
  assign do_step = single_good && (opcode == OP_STEP);
  assign do_enable = single_good && (opcode == OP_ENABLE);
  assign do_lut_write = lut_write_end && !lut_word_rejected;
  assign lut_rejected = lut_write_end && lut_word_rejected;
  assign do_lut_read = read_accept && (opcode == OP_LUT_READ);
  assign do_coef_write = coef_write_end;
  assign do_coef_read = read_accept && (opcode == OP_COEF_READ);
  assign do_work_read = read_accept && (opcode == OP_WORK_READ);
  assign do_status_read = read_accept && (opcode == OP_STATUS_READ);
  assign status_clear = do_status_read && cfg_data[0];

  // SETTINGS

  always_ff @(posedge clk) begin
    if (rst) begin
      step_k <= 4'd0;
    end else if (do_step) begin
      step_k <= cfg_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_en <= 4'hF;
      lms_en <= 1'b0;
      wb_en <= 1'b0;
    end else if (do_enable) begin
      stream_en <= cfg_data[3:0];
      lms_en <= cfg_data[4];
      wb_en <= cfg_data[5];
    end
  end

  // COMMAND AND ACCESS PULSES

  always_ff @(posedge clk) begin
    if (rst) begin
      beam_cmd <= 1'b0;
      lut_req <= 1'b0;
      coef_req <= 1'b0;
      work_req <= 1'b0;
    end else begin
      beam_cmd <= do_beam;
      lut_req <= do_lut_write || do_lut_read;
      coef_req <= do_coef_write || do_coef_read;
      work_req <= do_work_read;
    end
  end

  // Arguments hold until the next request of their kind.
  always_ff @(posedge clk) begin
    if (rst) begin
      beam_id <= 8'd0;
    end else if (do_beam) begin
      beam_id <= cfg_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lut_we <= 1'b0;
      lut_addr <= 8'd0;
    end else if (do_lut_write || do_lut_read) begin
      lut_we <= do_lut_write;
      lut_addr <= do_lut_write ? header_address : cfg_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lut_wdata <= 32'd0;
    end else if (do_lut_write) begin
      lut_wdata <= cfg_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_we <= 1'b0;
      coef_beam <= 6'd0;
      coef_macro <= 3'd0;
      coef_word <= 3'd0;
    end else if (do_coef_write) begin
      coef_we <= 1'b1;
      coef_beam <= header_address[5:0];
      coef_macro <= header_macro;
      coef_word <= header_word;
    end else if (do_coef_read) begin
      coef_we <= 1'b0;
      coef_beam <= cfg_data[5:0];
      coef_macro <= cfg_data[10:8];
      coef_word <= cfg_data[14:12];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_wdata <= 64'd0;
    end else if (do_coef_write) begin
      coef_wdata <= {cfg_data, first_tap};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      work_tap <= 7'd0;
    end else if (do_work_read) begin
      work_tap <= cfg_data[6:0];
    end
  end

  // EVENT CAPTURE

  // Every sticky source is registered once before it is counted, which keeps the decode and the
  // core's long event wires out of the counter paths.
  logic [9:0] event_bits;
  logic       swap_seen;
  logic [7:0] swap_beam;
  logic       swap_set_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_bits <= 10'd0;
    end else begin
      event_bits[BAD_PACKET] <= packet_bad;
      event_bits[RX_OVERRUN] <= ev_rx_overrun;
      event_bits[TX_UNDERFLOW] <= ev_tx_underflow;
      event_bits[TX_OVERFLOW] <= ev_tx_overflow;
      event_bits[READ_DROP] <= read_dropped;
      event_bits[ACCESS_DROP] <= coef_drop;
      event_bits[BEAM_REPLACED] <= ev_beam_replaced;
      event_bits[LUT_REJECT] <= lut_rejected;
      event_bits[INVALID_LOOKUP] <= ev_invalid_lookup;
      event_bits[RX_LOST] <= ev_rx_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_seen <= 1'b0;
    end else begin
      swap_seen <= ev_swap;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_swap) begin
      swap_beam <= swap_beam_id;
      swap_set_valid <= swap_valid;
    end
  end

  // STATUS REGISTER

  logic [9:0]  sticky;
  logic [15:0] rx_overrun_count;
  logic [15:0] tx_underflow_count;
  logic [15:0] tx_overflow_count;
  logic [15:0] bad_packet_count;
  logic [7:0]  read_drop_count;
  logic [7:0]  access_drop_count;
  logic [7:0]  beam_replaced_count;
  logic [7:0]  swap_count;
  logic        sticky_rise;

  // A clear keeps the events of its own edge, so none is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= 10'd0;
    end else if (status_clear) begin
      sticky <= event_bits;
    end else if (event_bits != 10'd0) begin
      sticky <= sticky | event_bits;
    end
  end

  assign sticky_rise = ((event_bits & ~sticky) != 10'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_overrun_count <= 16'd0;
    end else if (status_clear) begin
      rx_overrun_count <= {15'd0, event_bits[RX_OVERRUN]};
    end else if (event_bits[RX_OVERRUN] && rx_overrun_count != 16'hFFFF) begin
      rx_overrun_count <= rx_overrun_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_underflow_count <= 16'd0;
    end else if (status_clear) begin
      tx_underflow_count <= {15'd0, event_bits[TX_UNDERFLOW]};
    end else if (event_bits[TX_UNDERFLOW] && tx_underflow_count != 16'hFFFF) begin
      tx_underflow_count <= tx_underflow_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_overflow_count <= 16'd0;
    end else if (status_clear) begin
      tx_overflow_count <= {15'd0, event_bits[TX_OVERFLOW]};
    end else if (event_bits[TX_OVERFLOW] && tx_overflow_count != 16'hFFFF) begin
      tx_overflow_count <= tx_overflow_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_packet_count <= 16'd0;
    end else if (status_clear) begin
      bad_packet_count <= {15'd0, event_bits[BAD_PACKET]};
    end else if (event_bits[BAD_PACKET] && bad_packet_count != 16'hFFFF) begin
      bad_packet_count <= bad_packet_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_drop_count <= 8'd0;
    end else if (status_clear) begin
      read_drop_count <= {7'd0, event_bits[READ_DROP]};
    end else if (event_bits[READ_DROP] && read_drop_count != 8'hFF) begin
      read_drop_count <= read_drop_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_drop_count <= 8'd0;
    end else if (status_clear) begin
      access_drop_count <= {7'd0, event_bits[ACCESS_DROP]};
    end else if (event_bits[ACCESS_DROP] && access_drop_count != 8'hFF) begin
      access_drop_count <= access_drop_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beam_replaced_count <= 8'd0;
    end else if (status_clear) begin
      beam_replaced_count <= {7'd0, event_bits[BEAM_REPLACED]};
    end else if (event_bits[BEAM_REPLACED] && beam_replaced_count != 8'hFF) begin
      beam_replaced_count <= beam_replaced_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_count <= 8'd0;
    end else if (status_clear) begin
      swap_count <= {7'd0, swap_seen};
    end else if (swap_seen && swap_count != 8'hFF) begin
      swap_count <= swap_count + 8'd1;
    end
  end

  logic [127:0] status_words;

  assign status_words[31:0] = {5'd0, txq_run, switch_busy, set_valid, active_beam_id, 6'd0, sticky};
  assign status_words[63:32] = {tx_underflow_count, rx_overrun_count};
  assign status_words[95:64] = {bad_packet_count, tx_overflow_count};
  assign status_words[127:96] = {swap_count, beam_replaced_count, access_drop_count, read_drop_count};

  // EVENTS

  // The event's swap number wraps and is never cleared, unlike the saturating status counter.
  logic [3:0] swap_number;
  logic       switch_pending;
  logic [7:0] switch_beam;
  logic       switch_set_valid;
  logic       error_pending;
  logic       load_switch_event;
  logic       load_error_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_number <= 4'd0;
      switch_beam <= 8'd0;
      switch_set_valid <= 1'b0;
    end else if (swap_seen) begin
      swap_number <= swap_number + 4'd1;
      switch_beam <= swap_beam;
      switch_set_valid <= swap_set_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_pending <= 1'b0;
    end else if (swap_seen) begin
      switch_pending <= 1'b1;
    end else if (load_switch_event) begin
      switch_pending <= 1'b0;
    end
  end

  // A switch is done when its last reload read has passed and the cache access that waited for
  // it has run. Every switch ends its reads once, in swap order: a full switch before its swap,
  // a reload-only switch about eleven edges after it. The balance of read ends less swaps stays
  // within -1 to +1 (swaps are ten or more edges apart), and a negative balance holds the event
  // until the newest swap's reads have ended.
  logic       reads_end_seen;
  logic [1:0] reads_balance;
  logic       switch_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_end_seen <= 1'b0;
      reads_balance <= 2'd0;
    end else begin
      reads_end_seen <= switch_reads_end;
      reads_balance <= reads_balance + {1'b0, reads_end_seen} - {1'b0, swap_seen};
    end
  end

  assign switch_due = switch_pending & ~reads_balance[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      error_pending <= 1'b0;
    end else if (sticky_rise) begin
      error_pending <= 1'b1;
    end else if (load_error_event) begin
      error_pending <= 1'b0;
    end
  end

  // REPLY QUEUE

  // Two entries in request order, head first. An entry is held from its request until its
  // last beat is loaded into the sts register, also while its read data is outstanding.
  logic         head;
  logic [1:0]   slot_valid;
  logic [1:0]   slot_ready;
  logic [3:0]   slot_opcode [2];
  logic [23:0]  slot_argument [2];
  logic [127:0] slot_data [2];
  logic         allocate_slot;
  logic         request_slot;         // entry of the read issued at the last request edge
  logic         last_coef_read;       // newest cache access was a read
  logic         last_coef_slot;
  logic         drop_release;
  logic         reply_active;
  logic [1:0]   reply_beat;
  logic [1:0]   reply_last_beat;
  logic         reply_done;
  logic         load_header;
  logic         head_removed;
  logic         lut_target;
  logic         coef_target;
  logic         work_target;
  logic [1:0]   lut_fill;
  logic [1:0]   coef_fill;
  logic [1:0]   work_fill;

  assign queue_full = slot_valid[0] && slot_valid[1];
  assign allocate_slot = slot_valid[head] ? !head : head;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_slot <= 1'b0;
    end else if (read_accept) begin
      request_slot <= allocate_slot;
    end
  end

  // coef_drop answers the cache access whose coef_req pulse came in the cycle before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_coef_read <= 1'b0;
      last_coef_slot <= 1'b0;
    end else if (coef_req) begin
      last_coef_read <= !coef_we;
      last_coef_slot <= request_slot;
    end
  end

  assign drop_release = coef_drop && last_coef_read && slot_valid[last_coef_slot]
                     && !slot_ready[last_coef_slot] && (slot_opcode[last_coef_slot] == OP_COEF_READ);

  // Read data goes to the oldest entry of its kind that still waits for it.
  assign lut_target = (slot_valid[head] && !slot_ready[head] && slot_opcode[head] == OP_LUT_READ) ? head : !head;
  assign coef_target = (slot_valid[head] && !slot_ready[head] && slot_opcode[head] == OP_COEF_READ) ? head : !head;
  assign work_target = (slot_valid[head] && !slot_ready[head] && slot_opcode[head] == OP_WORK_READ) ? head : !head;

  always_comb begin
    case (slot_opcode[head])
      OP_COEF_READ:   reply_last_beat = 2'd1;
      OP_STATUS_READ: reply_last_beat = 2'd3;
      default:        reply_last_beat = 2'd0;
    endcase
  end

  assign reply_done = reply_active && (reply_beat == reply_last_beat);
  assign head_removed = reply_done || (drop_release && last_coef_slot == head);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
    end else if (head_removed) begin
      head <= !head;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic allocate;
    logic release_slot;

    assign allocate = read_accept && (allocate_slot == 1'(s));
    assign release_slot = (reply_done && head == 1'(s)) || (drop_release && last_coef_slot == 1'(s));
    assign lut_fill[s] = lut_rvalid && (lut_target == 1'(s)) && slot_valid[s] && !slot_ready[s]
                      && (slot_opcode[s] == OP_LUT_READ);
    assign coef_fill[s] = coef_rvalid && (coef_target == 1'(s)) && slot_valid[s] && !slot_ready[s]
                       && (slot_opcode[s] == OP_COEF_READ);
    assign work_fill[s] = work_rvalid && (work_target == 1'(s)) && slot_valid[s] && !slot_ready[s]
                       && (slot_opcode[s] == OP_WORK_READ);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[s] <= 1'b0;
      end else if (allocate) begin
        slot_valid[s] <= 1'b1;
      end else if (release_slot) begin
        slot_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_ready[s] <= 1'b0;
        slot_opcode[s] <= 4'd0;
      end else if (allocate) begin
        slot_ready[s] <= (opcode == OP_STATUS_READ);
        slot_opcode[s] <= opcode;
      end else if (lut_fill[s] || coef_fill[s] || work_fill[s]) begin
        slot_ready[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        slot_argument[s] <= cfg_data[23:0];
      end
    end

    // Status words are captured at the request's own edge.
    always_ff @(posedge clk) begin
      if (allocate && opcode == OP_STATUS_READ) begin
        slot_data[s] <= status_words;
      end else if (coef_fill[s]) begin
        slot_data[s][63:0] <= coef_rdata;
      end else if (lut_fill[s]) begin
        slot_data[s][31:0] <= lut_rdata;
      end else if (work_fill[s]) begin
        slot_data[s][31:0] <= work_rdata;
      end
    end
  end

  // STS PORT REGISTERS

  // Events go out whenever no reply is in the middle of its beats, ahead of a waiting reply. A
  // switch event that is not yet due lets error events and replies pass.
  assign load_switch_event = !reply_active && switch_due;
  assign load_error_event = !reply_active && !switch_due && error_pending;
  assign load_header = !reply_active && !switch_due && !error_pending
                    && slot_valid[head] && slot_ready[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_active <= 1'b0;
      reply_beat <= 2'd0;
    end else if (load_header) begin
      reply_active <= 1'b1;
      reply_beat <= 2'd0;
    end else if (reply_active) begin
      reply_active <= !reply_done;
      reply_beat <= reply_beat + 2'd1;
    end
  end

  // Data and tlast are loaded with zero whenever tvalid falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_tvalid <= 1'b0;
      sts_tlast <= 1'b0;
      sts_tdata <= 32'd0;
    end else if (reply_active) begin
      sts_tvalid <= 1'b1;
      sts_tlast <= reply_done;
      sts_tdata <= slot_data[head][32 * reply_beat +: 32];
    end else if (load_switch_event) begin
      sts_tvalid <= 1'b1;
      sts_tlast <= 1'b1;
      sts_tdata <= {4'hE, 12'd0, swap_number, 3'd0, switch_set_valid, switch_beam};
    end else if (load_error_event) begin
      sts_tvalid <= 1'b1;
      sts_tlast <= 1'b1;
      sts_tdata <= {4'hF, 12'd0, 6'd0, sticky};
    end else if (load_header) begin
      sts_tvalid <= 1'b1;
      sts_tlast <= 1'b0;
      sts_tdata <= {slot_opcode[head], 4'hA, slot_argument[head]};
    end else if (sts_tvalid) begin
      sts_tvalid <= 1'b0;
      sts_tlast <= 1'b0;
      sts_tdata <= 32'd0;
    end
  end

endmodule
