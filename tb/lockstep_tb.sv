// Lockstep testbench: the current RTL and release 2.0's RTL, driven alike and compared port by port.
`timescale 1ns/1ps

module lockstep_tb;

  localparam int STIM_DEPTH    = 1 << 16;
  localparam int DEFAULT_EDGES = 100000;
  localparam int NEVER         = 32'h7fffffff;
  localparam int RING          = 64;        // rx beats kept for the cx figures
  localparam int L_CX          = 36;
  localparam int PASS_EDGES    = 16;
  localparam int MIN_RESET     = 8;
  localparam int SWITCH_EDGES  = 36;
  localparam int SPACING_RANGE = 40;

  localparam logic [3:0] KIND_RST = 4'd1;
  localparam logic [3:0] KIND_TX  = 4'd2;
  localparam logic [3:0] KIND_RX  = 4'd3;
  localparam logic [3:0] KIND_CFG = 4'd4;

  localparam logic [3:0] OP_NOP         = 4'h0;
  localparam logic [3:0] OP_BEAM        = 4'h1;
  localparam logic [3:0] OP_STEP        = 4'h2;
  localparam logic [3:0] OP_ENABLE      = 4'h3;
  localparam logic [3:0] OP_LUT_WRITE   = 4'h4;
  localparam logic [3:0] OP_LUT_READ    = 4'h5;
  localparam logic [3:0] OP_COEF_WRITE  = 4'h6;
  localparam logic [3:0] OP_COEF_READ   = 4'h7;
  localparam logic [3:0] OP_WORK_READ   = 4'h8;
  localparam logic [3:0] OP_STATUS_READ = 4'h9;

  // SHARED INPUTS
  logic         clk;
  logic         rst_n;
  logic         tx_tvalid;
  logic [95:0]  tx_tdata;
  logic         rx_tvalid;
  logic [127:0] rx_tdata;
  logic         cfg_tvalid;
  logic         cfg_tlast;
  logic [31:0]  cfg_tdata;
  logic         scan_en;
  logic [15:0]  scan_in;

  // OUTPUTS OF THE CURRENT RTL
  logic         current_cx_tvalid;
  logic [127:0] current_cx_tdata;
  logic         current_sts_tvalid;
  logic         current_sts_tlast;
  logic [31:0]  current_sts_tdata;
  logic [15:0]  current_scan_out;

  // OUTPUTS OF RELEASE 2.0
  logic         release_cx_tvalid;
  logic [127:0] release_cx_tdata;
  logic         release_sts_tvalid;
  logic         release_sts_tlast;
  logic [31:0]  release_sts_tdata;
  logic [15:0]  release_scan_out;

  natore_sic current (
    .clk        (clk),
    .rst_n      (rst_n),
    .tx_tvalid  (tx_tvalid),
    .tx_tdata   (tx_tdata),
    .rx_tvalid  (rx_tvalid),
    .rx_tdata   (rx_tdata),
    .cx_tvalid  (current_cx_tvalid),
    .cx_tdata   (current_cx_tdata),
    .cfg_tvalid (cfg_tvalid),
    .cfg_tlast  (cfg_tlast),
    .cfg_tdata  (cfg_tdata),
    .sts_tvalid (current_sts_tvalid),
    .sts_tlast  (current_sts_tlast),
    .sts_tdata  (current_sts_tdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (current_scan_out)
  );

  r20_natore_sic reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .tx_tvalid  (tx_tvalid),
    .tx_tdata   (tx_tdata),
    .rx_tvalid  (rx_tvalid),
    .rx_tdata   (rx_tdata),
    .cx_tvalid  (release_cx_tvalid),
    .cx_tdata   (release_cx_tdata),
    .cfg_tvalid (cfg_tvalid),
    .cfg_tlast  (cfg_tlast),
    .cfg_tdata  (cfg_tdata),
    .sts_tvalid (release_sts_tvalid),
    .sts_tlast  (release_sts_tlast),
    .sts_tdata  (release_sts_tdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (release_scan_out)
  );

  // RUN STATE
  string run_name;
  string test_name;
  real   period_ns;
  int    seed;
  bit    case_mode;
  int    end_edge;
  int    edge_no;
  int    compare_from;
  int    compared_edges;
  int    mismatches;
  bit    stopped;

  // $finish ends the run at the end of the time step, so the caller returns and the loop stops.
  task automatic stop(input string reason);
    $display("%s", reason);
    $display("LOCKSTEP FAIL");
    stopped = 1'b1;
    $finish(0);
  endtask

  // CASE FILES
  logic [31:0]  params [16];
  logic [167:0] stim   [STIM_DEPTH];
  int           n_stim;
  int           stim_index;

  // FIGURES FROM THE PORTS
  int           rx_beats;
  int           tx_beats;
  int           cfg_beats;
  int           resets;
  int           scan_episodes;
  int           cx_beats;
  int           cancelled_beats;
  int           sts_beats;
  int           switch_events;
  int           valid_switch_events;
  int           error_events;
  logic [15:0]  sticky_seen;       // error bits that error events carried
  logic [3:0]   saturated;         // 8-bit counters of status word 3 read at their limit
  logic [3:0]   reply_opcode;
  int           reply_beat;
  int           reply_count [16];
  bit           in_reply;
  logic [127:0] rx_sent  [RING];
  bit           rx_taken [RING];

  // RANDOM NUMBERS
  // xorshift64, so that a seed gives the same traffic in every simulator
  logic [63:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic int between(input int low, input int high);
    return low + below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  function automatic logic [15:0] sample16(input int level);
    int value;
    case (level)
      0:       value = int'(next_random());
      1:       value = between(-4096, 4095);
      default: value = between(-300, 300);
    endcase
    return 16'(value);
  endfunction

  function automatic logic [11:0] sample12(input int level);
    int value;
    case (level)
      0:       value = between(-2048, 2047);
      1:       value = between(-700, 700);
      default: value = between(-40, 40);
    endcase
    return 12'(value);
  endfunction

  // A tap of macro m is a tap of delay m, so its size falls with m as a leakage channel's does.
  function automatic logic [31:0] random_tap(input int macro);
    int size;
    if (chance(5))
      return next_random();
    size = 2600 >> macro;
    return {16'(between(-size, size)), 16'(between(-size, size))};
  endfunction

  // PACKETS

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [23:0] argument);
    logic [3:0] check;
    check = opcode ^ argument[3:0] ^ argument[7:4] ^ argument[11:8] ^ argument[15:12] ^ argument[19:16]
            ^ argument[23:20] ^ 4'b0101;
    return {opcode, check, argument};
  endfunction

  function automatic logic [31:0] lookup_word(input logic [4:0] even_slot, input logic [4:0] odd_slot,
                                              input logic [15:0] weight, input bit wb_enable,
                                              input bit wb_parity, input bit valid);
    logic [31:0] word;
    word = {3'b000, valid, wb_parity, wb_enable, weight, odd_slot, even_slot};
    word[31:29] = {^word[28:26], ^word[25:10], ^word[9:0]};
    return word;
  endfunction

  function automatic bit lookup_good(input logic [31:0] word);
    return word[28] && word[31:29] == {^word[28:26], ^word[25:10], ^word[9:0]} && word[25:10] <= 16'h8000;
  endfunction

  // A good word, often one that writes back (a = 0 to the even beam, a = 1.0 to the odd one).
  function automatic logic [31:0] good_lookup_word();
    case (below(4))
      0:       return lookup_word(5'(below(32)), 5'(below(32)), 16'h0000, 1'b1, 1'b0, 1'b1);
      1:       return lookup_word(5'(below(32)), 5'(below(32)), 16'h8000, 1'b1, 1'b1, 1'b1);
      default: return lookup_word(5'(below(32)), 5'(below(32)), 16'(below(32'h8001)), 1'b0, 1'(below(2)), 1'b1);
    endcase
  endfunction

  // Rejected (write-back with a mixed weight), not valid, a bad check or a weight above 1.0.
  function automatic logic [31:0] bad_lookup_word();
    logic [31:0] word;
    case (below(4))
      0:       word = lookup_word(5'(below(32)), 5'(below(32)), 16'(between(1, 32'h7fff)), 1'b1, 1'(below(2)), 1'b1);
      1:       word = lookup_word(5'(below(32)), 5'(below(32)), 16'(below(32'h8001)), 1'b0, 1'b0, 1'b0);
      2: begin
        word = lookup_word(5'(below(32)), 5'(below(32)), 16'(below(32'h8001)), 1'b0, 1'b0, 1'b1);
        word[31:29] = ~word[31:29];
      end
      default: word = lookup_word(5'(below(32)), 5'(below(32)), 16'(between(32'h8001, 32'hffff)), 1'b0, 1'b0, 1'b1);
    endcase
    return word;
  endfunction

  // MEMORY PRELOAD
  // The SRAMs are not reset. Random runs fill both designs' macros with the same random contents,
  // so that a beam nobody wrote still reloads real taps, and some lookup words are good. The fill
  // waits until the first reset has cleared the control state, because from a random start state
  // the macros are written with random data in the edges before that.
  localparam int PRELOAD_EDGE = 5;
  logic [31:0] lut_image  [256];
  logic [63:0] bank_image [2][6][256];
  event        preload;

  for (genvar m = 0; m < 6; m++) begin : g_preload
    initial begin
      @(preload);
      for (int a = 0; a < 256; a++) begin
        current.u_cache.g_bank[m].u_bank_even.u_ram.mem[a]  = bank_image[0][m][a];
        current.u_cache.g_bank[m].u_bank_odd.u_ram.mem[a]   = bank_image[1][m][a];
        reference.u_cache.g_bank[m].u_bank_even.u_ram.mem[a] = bank_image[0][m][a];
        reference.u_cache.g_bank[m].u_bank_odd.u_ram.mem[a]  = bank_image[1][m][a];
      end
    end
  end

  initial begin
    @(preload);
    for (int a = 0; a < 256; a++) begin
      current.u_lut.u_sram.u_ram.mem[a]   = lut_image[a];
      reference.u_lut.u_sram.u_ram.mem[a] = lut_image[a];
    end
  end

  // SRAM HOLD IN RELEASE 2.0
  // The current RTL holds every macro off from a scan shift until the first edge of the
  // synchronised reset, and while that reset lasts (specification, Reset). Release 2.0 still wrote
  // its macros in those edges, from requests that the reset was clearing. Each such write is undone
  // in release 2.0's array before the next edge, so both designs keep the same SRAM contents and
  // every port is still compared exactly. The hold is rebuilt here from scan_en and release 2.0's
  // synchronised reset. The macro pins are read a quarter period after the falling edge, once the
  // inputs of the next edge are driven, and the preload edge is left alone.
  bit   release_shifted;
  bit   release_hold;
  int   undone_writes;
  event hold_check;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    release_hold = edge_no > PRELOAD_EDGE && (release_shifted || reference.rst === 1'b1);
    -> hold_check;
    release_shifted = scan_en === 1'b1 || (release_shifted && reference.rst !== 1'b1);
  end

  for (genvar m = 0; m < 6; m++) begin : g_hold
    bit         even_undo;
    bit         odd_undo;
    logic [7:0] even_address;
    logic [7:0] odd_address;
    logic [63:0] even_word;
    logic [63:0] odd_word;

    always @(hold_check) begin
      if (even_undo)
        reference.u_cache.g_bank[m].u_bank_even.u_ram.mem[even_address] = even_word;
      if (odd_undo)
        reference.u_cache.g_bank[m].u_bank_odd.u_ram.mem[odd_address] = odd_word;
      even_undo = release_hold && reference.u_cache.g_bank[m].u_bank_even.u_ram.ce_in === 1'b1
                  && reference.u_cache.g_bank[m].u_bank_even.u_ram.we_in === 1'b1
                  && !$isunknown(reference.u_cache.g_bank[m].u_bank_even.u_ram.addr_in);
      odd_undo  = release_hold && reference.u_cache.g_bank[m].u_bank_odd.u_ram.ce_in === 1'b1
                  && reference.u_cache.g_bank[m].u_bank_odd.u_ram.we_in === 1'b1
                  && !$isunknown(reference.u_cache.g_bank[m].u_bank_odd.u_ram.addr_in);
      if (even_undo) begin
        even_address = reference.u_cache.g_bank[m].u_bank_even.u_ram.addr_in;
        even_word    = reference.u_cache.g_bank[m].u_bank_even.u_ram.mem[even_address];
        undone_writes++;
      end
      if (odd_undo) begin
        odd_address = reference.u_cache.g_bank[m].u_bank_odd.u_ram.addr_in;
        odd_word    = reference.u_cache.g_bank[m].u_bank_odd.u_ram.mem[odd_address];
        undone_writes++;
      end
    end
  end

  bit          lut_undo;
  logic [7:0]  lut_address;
  logic [31:0] lut_word;

  always @(hold_check) begin
    if (lut_undo)
      reference.u_lut.u_sram.u_ram.mem[lut_address] = lut_word;
    lut_undo = release_hold && reference.u_lut.u_sram.u_ram.ce_in === 1'b1
               && reference.u_lut.u_sram.u_ram.we_in === 1'b1 && !$isunknown(reference.u_lut.u_sram.u_ram.addr_in);
    if (lut_undo) begin
      lut_address = reference.u_lut.u_sram.u_ram.addr_in;
      lut_word    = reference.u_lut.u_sram.u_ram.mem[lut_address];
      undone_writes++;
    end
  end

  // RANDOM TRAFFIC STATE
  typedef enum int {PHASE_FULL, PHASE_FAST, PHASE_STRESS, PHASE_IDLE, PHASE_TX_GAPS} phase_t;
  localparam int AIM_NONE   = 0;
  localparam int AIM_PACKET = 1;
  localparam int AIM_SWITCH = 2;

  phase_t      phase;
  int          phase_end;
  int          rx_gap_low;
  int          rx_gap_high;
  int          overrun_percent;
  int          rx_level;
  int          tx_level;
  int          rx_next;
  int          tx_next;
  int          cfg_next;
  int          reset_start;
  int          reset_end;
  int          scan_start;
  int          burst_left;
  logic [32:0] cfg_queue [$];      // {tlast, data}
  int          packet_beats_left;
  bit          lut_good  [256];    // as the host wrote it, to aim BEAM commands
  int          last_pass;
  int          last_beam;
  int          last_release;
  int          reset_aim;          // AIM_*: what the next reset is moved into
  int          last_read;          // edge of the last read request sent
  int          work_aim;           // edge of a WORK_READ aimed after a swap
  int          aimed_reads;
  int          held_reads;
  int          clear_percent;      // of STATUS_READs that clear, per reset

  // coverage of the random traffic
  int packets_sent [16];
  int malformed_sent;
  int overrun_beats;
  int cut_packets;
  int ignored_beats;               // at the second edge after a release
  int first_beats;                 // at the third, the first that is taken
  bit reset_pass_phase   [PASS_EDGES];
  bit reset_switch_phase [SWITCH_EDGES + 1];
  bit beam_spacing       [SPACING_RANGE + 1];
  int reset_in_switch;

  task automatic push_packet(input logic [31:0] beats [], input bit counted);
    for (int n = 0; n < beats.size(); n++)
      cfg_queue.push_back({n == beats.size() - 1, beats[n]});
    if (counted)
      packets_sent[beats[0][31:28]]++;
  endtask

  task automatic push_single(input logic [3:0] opcode, input logic [23:0] argument);
    logic [31:0] beats [];
    beats = new [1];
    beats[0] = header(opcode, argument);
    push_packet(beats, 1'b1);
  endtask

  task automatic push_lut_write(input logic [7:0] address, input logic [31:0] word);
    logic [31:0] beats [];
    beats = new [2];
    beats[0] = header(OP_LUT_WRITE, {16'd0, address});
    beats[1] = word;
    push_packet(beats, 1'b1);
    lut_good[address] = lookup_good(word)
                        && !(word[26] && !((word[25:10] == 16'h0 && !word[27]) || (word[25:10] == 16'h8000 && word[27])));
  endtask

  task automatic push_coef_write(input int beam, input int macro, input int word);
    logic [31:0] beats [];
    beats = new [3];
    beats[0] = header(OP_COEF_WRITE, {9'd0, 3'(word), 1'b0, 3'(macro), 8'(beam)});
    beats[1] = random_tap(macro);
    beats[2] = random_tap(macro);
    push_packet(beats, 1'b1);
  endtask

  function automatic logic [7:0] beam_target();
    int picked;
    if (chance(80))
      for (int attempt = 0; attempt < 64; attempt++) begin
        picked = below(256);
        if (lut_good[picked])
          return 8'(picked);
      end
    return 8'(below(256));
  endfunction

  task automatic push_malformed();
    logic [31:0] beats [];
    logic [3:0]  opcode;
    int          flipped;
    malformed_sent++;
    case (below(5))
      0: begin
        // check field off by one bit
        beats = new [1];
        beats[0] = header(4'(below(10)), 24'(next_random()));
        flipped = 24 + below(4);
        beats[0][flipped] = ~beats[0][flipped];
      end
      1: begin
        // a one-beat opcode with a data beat, or a write cut short
        opcode = chance(50) ? OP_BEAM : OP_LUT_READ;
        beats = new [2];
        beats[0] = header(opcode, 24'(below(256)));
        beats[1] = next_random();
        if (chance(50)) begin
          beats = new [1];
          beats[0] = header(chance(50) ? OP_LUT_WRITE : OP_COEF_WRITE, 24'(below(64)));
        end
      end
      2: begin
        beats = new [1];
        beats[0] = header(4'(between(10, 15)), 24'(next_random()));
      end
      3: begin
        // beam over 63, macro over 5, tap over 95
        beats = new [1];
        case (below(3))
          0:       beats[0] = header(OP_COEF_READ, {9'd0, 3'(below(8)), 1'b0, 3'(below(6)), 8'(between(64, 255))});
          1:       beats[0] = header(OP_COEF_READ, {9'd0, 3'(below(8)), 1'b0, 3'(between(6, 7)), 8'(below(64))});
          default: beats[0] = header(OP_WORK_READ, 24'(between(96, 127)));
        endcase
      end
      default: begin
        // three beats for a two-beat write
        beats = new [3];
        beats[0] = header(OP_LUT_WRITE, 24'(below(256)));
        beats[1] = good_lookup_word();
        beats[2] = next_random();
      end
    endcase
    push_packet(beats, 1'b0);
  endtask

  task automatic push_enable();
    logic [3:0] streams;
    streams = chance(60) ? 4'hF : 4'(below(16));
    push_single(OP_ENABLE, {18'd0, 1'(chance(60)), 1'(chance(90)), streams});
  endtask

  // The set-up a host gives after a reset: streams, LMS and step, lookup words, and a beam.
  task automatic push_setup();
    logic [7:0] address;
    push_enable();
    push_single(OP_STEP, 24'(between(3, 11)));
    for (int n = between(2, 6); n > 0; n--) begin
      address = 8'(below(256));
      push_lut_write(address, good_lookup_word());
    end
    push_single(OP_BEAM, {16'd0, address});
  endtask

  task automatic push_random_packet();
    int pick;
    if (burst_left > 0) begin
      burst_left--;
      push_single(OP_BEAM, {16'd0, beam_target()});
      return;
    end
    pick = below(100);
    if (pick < 12) begin
      push_single(OP_BEAM, {16'd0, beam_target()});
      if (chance(35))
        burst_left = between(1, 2);
    end else if (pick < 16)
      push_single(OP_STEP, 24'(chance(85) ? between(2, 12) : below(16)));
    else if (pick < 21)
      push_enable();
    else if (pick < 35)
      push_lut_write(8'(below(256)), chance(75) ? good_lookup_word() : bad_lookup_word());
    else if (pick < 40)
      push_single(OP_LUT_READ, 24'(below(256)));
    else if (pick < 54)
      push_coef_write(below(64), below(6), below(8));
    else if (pick < 61)
      push_single(OP_COEF_READ, {9'd0, 3'(below(8)), 1'b0, 3'(below(6)), 8'(below(64))});
    else if (pick < 71)
      push_single(OP_WORK_READ, 24'(below(96)));
    else if (pick < 79)
      push_single(OP_STATUS_READ, 24'(chance(clear_percent)));
    else if (pick < 84)
      push_single(OP_NOP, 24'(next_random()));
    else if (pick < 92)
      push_malformed();
    else begin
      // a read right behind the previous packet, to fill the reply queue
      if (chance(50))
        push_single(OP_STATUS_READ, 24'(chance(clear_percent)));
      else
        push_single(OP_COEF_READ, {9'd0, 3'(below(8)), 1'b0, 3'(below(6)), 8'(below(64))});
      push_single(OP_WORK_READ, 24'(below(96)));
    end
  endtask

  function automatic int packet_gap();
    if (burst_left > 0)
      return below(SPACING_RANGE);
    case (below(10))
      0, 1, 2: return below(4);
      3, 4, 5, 6, 7: return between(4, 120);
      default: return between(120, 900);
    endcase
  endfunction

  task automatic new_phase(input int e);
    phase     = phase_t'(below(5));
    rx_next   = e + between(1, 30);
    tx_next   = e + between(1, 30);
    phase_end = e + between(500, 6000);
    rx_level  = below(3);
    tx_level  = below(3);
    overrun_percent = 0;
    case (phase)
      PHASE_FULL:   begin rx_gap_low = 21; rx_gap_high = 23; end
      PHASE_FAST:   begin rx_gap_low = 16; rx_gap_high = 18; overrun_percent = 3; end
      PHASE_STRESS: begin rx_gap_low = 12; rx_gap_high = 40; overrun_percent = 25; end
      PHASE_IDLE:   begin rx_gap_low = 16; rx_gap_high = 16; end
      default:      begin rx_gap_low = 16; rx_gap_high = 26; overrun_percent = 2; end
    endcase
  endtask

  task automatic schedule_reset(input int r);
    int span;
    // A long stretch without a reset or a clear lets the 8-bit counters saturate.
    case (below(40))
      0:               span = between(200000, 400000);
      1, 2, 3, 4, 5:   span = between(20, 400);      // within the set-up and its first switch
      default:         span = between(1500, 12000);
    endcase
    clear_percent = (span > 100000 || chance(30)) ? 0 : 30;
    reset_start = r + span;
    reset_end   = reset_start + (chance(40) ? MIN_RESET : between(MIN_RESET, 24));
    case (below(10))
      0, 1, 2: reset_aim = AIM_SWITCH;
      3, 4:    reset_aim = AIM_PACKET;
      default: reset_aim = AIM_NONE;
    endcase
    if (span > 100000)
      reset_aim = AIM_NONE;
    scan_start  = NEVER;
    if (chance(15)) begin
      scan_start = reset_start - between(10, 200);
      if (scan_start <= r)
        scan_start = r + 1;
    end
  endtask

  // The next reset moves to edge start, once the set-up after the last one is through.
  task automatic aim_reset(input int e, input int aim, input int start);
    int length;
    if (reset_aim != aim || !rst_n || e < last_release + 100 || start >= reset_start)
      return;
    length      = reset_end - reset_start;
    reset_start = start;
    reset_end   = start + length;
    scan_start  = NEVER;
    reset_aim   = AIM_NONE;
  endtask

  // READ REQUESTS NEAR A SWITCH
  // While a switch is in progress, and for SWITCH_QUIET edges after a swap, the interface leaves
  // the time of switch-done events and WORK_READ replies free within its bounds, and that time
  // decides whether a read request finds the reply queue full. There a read request goes out only
  // once both designs have answered every earlier one, as from a host that keeps the interface's
  // rule, so that both take it. Elsewhere reads go out at any time and fill the queue.
  localparam int SWITCH_QUIET = 26;      // T_B + 25, the end of the longest WORK_READ wait

  function automatic bit read_held(input int e);
    if (e < compare_from)
      return 1'b0;
    if (reference.u_switch.switch_busy !== 1'b1 && e - last_swap > SWITCH_QUIET)
      return 1'b0;
    return reference.u_cfg.slot_valid !== 2'b00 || release_replying || current_replying
           || completed_replies[0] != completed_replies[1] || e - last_read <= 3;
  endfunction

  task automatic random_init();
    for (int m = 0; m < 6; m++)
      for (int a = 0; a < 256; a++) begin
        bank_image[0][m][a] = {random_tap(m), random_tap(m)};
        bank_image[1][m][a] = {random_tap(m), random_tap(m)};
      end
    for (int a = 0; a < 256; a++) begin
      case (below(4))
        0:       lut_image[a] = next_random();
        1:       lut_image[a] = bad_lookup_word();
        default: lut_image[a] = good_lookup_word();
      endcase
      lut_good[a] = lookup_good(lut_image[a]);
    end
    new_phase(1);
    reset_start = 1;
    reset_end   = 1 + between(MIN_RESET, 16);
    scan_start  = NEVER;
    cfg_next    = between(1, 30);
    reset_aim   = AIM_NONE;
    clear_percent = 30;
    burst_left  = 0;
    packet_beats_left = 0;
    last_pass    = -1000;
    last_beam    = -1000;
    last_release = -1000;
  endtask

  // One edge of random traffic. Inputs that carry no beat take random data now and then, since
  // their bits must not reach the outputs either.
  task automatic drive_random(input int e);
    int gap;

    // RESET AND SCAN
    scan_en = (e >= scan_start && e < reset_start);
    if (chance(50))
      scan_in = 16'(next_random());
    if (e == scan_start) begin
      scan_episodes++;
      compare_from = NEVER;
    end
    rst_n = !(e >= reset_start && e < reset_end);
    if (e == reset_start) begin
      resets++;
      if (compare_from == NEVER)
        compare_from = e + 3;
      if (e - last_beam <= SWITCH_EDGES) begin
        reset_switch_phase[e - last_beam] = 1'b1;
        reset_in_switch++;
      end

      // A packet on the wire is cut. Now and then its rest follows after the release, as from a
      // host that does not resend it, or packets go on in the reset.
      if (packet_beats_left > 0) begin
        cut_packets++;
        while (cfg_queue.size() > packet_beats_left)
          void'(cfg_queue.pop_back());
        if (chance(60)) begin
          cfg_queue.delete();
          packet_beats_left = 0;
        end
      end else
        cfg_queue.delete();
      if (packet_beats_left > 0 || chance(50))
        cfg_next = reset_end + between(1, 4);
    end
    if (e == reset_end) begin
      if (cfg_queue.size() == 0 && cfg_next <= e)
        cfg_next = e + between(1, 5);
      push_setup();
      rx_next  = e + between(1, 6);
      tx_next  = e + between(1, 6);
      last_release = e;
      last_pass = -1000;
      last_beam = -1000;
      schedule_reset(e);
    end
    if (e >= phase_end)
      new_phase(e);

    // TX
    tx_tvalid = 1'b0;
    if (e >= tx_next && phase != PHASE_IDLE) begin
      tx_tvalid = 1'b1;
      for (int l = 0; l < 4; l++)
        tx_tdata[24*l +: 24] = {sample12(tx_level), sample12(tx_level)};
      tx_beats++;
      gap = between(rx_gap_low, rx_gap_high);
      if (phase == PHASE_TX_GAPS && chance(8))
        gap = between(1, 3);
      else if (phase == PHASE_TX_GAPS && chance(5))
        gap = between(60, 400);
      tx_next = e + gap;
    end else if (chance(50))
      tx_tdata = {next_random(), next_random(), next_random()};

    // RX
    rx_tvalid = 1'b0;
    if (e >= rx_next && phase != PHASE_IDLE) begin
      rx_tvalid = 1'b1;
      for (int r = 0; r < 4; r++)
        rx_tdata[32*r +: 32] = {sample16(rx_level), sample16(rx_level)};
      rx_beats++;
      if (e - last_pass >= PASS_EDGES)
        last_pass = e;
      else
        overrun_beats++;
      gap = chance(overrun_percent) ? between(1, PASS_EDGES - 1) : between(rx_gap_low, rx_gap_high);
      rx_next = e + gap;
    end else if (chance(50))
      rx_tdata = {next_random(), next_random(), next_random(), next_random()};
    rx_taken[e % RING] = rx_tvalid;
    rx_sent[e % RING]  = rx_tdata;
    if (e == reset_start && e - last_pass < PASS_EDGES)
      reset_pass_phase[e - last_pass] = 1'b1;

    // CFG
    cfg_tvalid = 1'b0;
    // now and then a WORK_READ in the edges after a swap, while the reload's rows still land
    if (e >= compare_from && last_swap == e && chance(50))
      work_aim = e + below(18);
    if (cfg_queue.size() == 0 && e == work_aim) begin
      push_single(OP_WORK_READ, 24'(below(96)));
      packet_beats_left = 0;
      aimed_reads++;
    end
    if (cfg_queue.size() == 0 && e >= cfg_next - 1) begin
      push_random_packet();
      packet_beats_left = 0;
    end
    if (e >= cfg_next && cfg_queue.size() > 0 && packet_beats_left == 0 && cfg_queue[0][32]
        && cfg_queue[0][31:28] inside {OP_LUT_READ, OP_COEF_READ, OP_WORK_READ, OP_STATUS_READ} && read_held(e)) begin
      held_reads++;
      cfg_next = e + 1;
    end
    if (e >= cfg_next && cfg_queue.size() > 0) begin
      logic [32:0] beat;
      bit          first;
      beat  = cfg_queue.pop_front();
      if (packet_beats_left == 0 && beat[32]
          && beat[31:28] inside {OP_LUT_READ, OP_COEF_READ, OP_WORK_READ, OP_STATUS_READ})
        last_read = e;
      first = packet_beats_left == 0;
      if (first) begin
        packet_beats_left = 1;
        if (!beat[32])
          foreach (cfg_queue[n]) begin
            packet_beats_left++;
            if (cfg_queue[n][32])
              break;
          end
      end
      packet_beats_left--;
      if (first && packet_beats_left > 0)
        aim_reset(e, AIM_PACKET, e + between(1, packet_beats_left));
      cfg_tvalid = 1'b1;
      cfg_tlast  = beat[32];
      cfg_tdata  = beat[31:0];
      cfg_beats++;
      if (first && beat[32] && beat[31:0] == header(OP_BEAM, beat[23:0]) && rst_n && e >= last_release + 3) begin
        if (e - last_beam <= SPACING_RANGE)
          beam_spacing[e - last_beam] = 1'b1;
        last_beam = e;
        aim_reset(e, AIM_SWITCH, e + between(1, SPACING_RANGE));
      end
      if (packet_beats_left > 0)
        cfg_next = e + 1 + (chance(10) ? between(1, 3) : 0);
      else
        cfg_next = e + 1 + packet_gap();
    end else if (chance(50)) begin
      cfg_tdata = next_random();
      cfg_tlast = 1'(below(2));
    end

    if (tx_tvalid || rx_tvalid || cfg_tvalid) begin
      if (e == last_release + 2)
        ignored_beats++;
      if (e == last_release + 3)
        first_beats++;
    end
  endtask

  // CASE REPLAY
  // The stimulus lines of a locked case, in the format that the sign-off bench reads. Its expected
  // outputs are not read: the reference here is release 2.0's RTL.
  task automatic load_case();
    for (int i = 0; i < 16; i++)
      params[i] = '0;
    $readmemh({"tests/cases/", test_name, "/params.hex"}, params);
    n_stim   = int'(params[0]);
    end_edge = int'(params[6]);
    if (end_edge <= 0 || n_stim <= 0 || n_stim > STIM_DEPTH) begin
      stop($sformatf("case %s cannot be read (%0d stimulus lines, %0d edges)", test_name, n_stim, end_edge));
      return;
    end
    $readmemh({"tests/cases/", test_name, "/stim.hex"}, stim, 0, n_stim - 1);
    if (stim[n_stim - 1][167:136] == '0)
      stop($sformatf("case %s: stim.hex holds fewer than %0d lines", test_name, n_stim));
  endtask

  task automatic drive_case(input int e);
    tx_tvalid  = 1'b0;
    rx_tvalid  = 1'b0;
    cfg_tvalid = 1'b0;
    cfg_tlast  = 1'b0;
    while (stim_index < n_stim && int'(stim[stim_index][167:136]) == e) begin
      case (stim[stim_index][135:132])
        KIND_RST: begin
          rst_n = stim[stim_index][0];
          if (!rst_n) begin
            resets++;
            if (compare_from == NEVER)
              compare_from = e + 3;
          end
        end
        KIND_TX: begin
          tx_tvalid = 1'b1;
          tx_tdata  = stim[stim_index][95:0];
          tx_beats++;
        end
        KIND_RX: begin
          rx_tvalid = 1'b1;
          rx_tdata  = stim[stim_index][127:0];
          rx_beats++;
        end
        KIND_CFG: begin
          cfg_tvalid = 1'b1;
          cfg_tlast  = stim[stim_index][128];
          cfg_tdata  = stim[stim_index][31:0];
          cfg_beats++;
        end
        default: stop($sformatf("case %s: unknown stimulus line %0d", test_name, stim_index));
      endcase
      stim_index++;
    end
    rx_taken[e % RING] = rx_tvalid;
    rx_sent[e % RING]  = rx_tdata;
  endtask

  // ACTIVITY INSIDE RELEASE 2.0
  // Figures only, never judged. They read release 2.0's own hierarchy, which does not change.
  int          gradient_loads;
  int          bank_writes;
  logic [31:0] seen_gradient;

  task automatic count_activity(input int e);
    if (e < compare_from)
      return;
    if ({reference.g_lane[0].u_lane.e8_fetched, reference.g_lane[0].u_lane.x8_fetched} !== seen_gradient)
      gradient_loads++;
    seen_gradient = {reference.g_lane[0].u_lane.e8_fetched, reference.g_lane[0].u_lane.x8_fetched};
  endtask

  always @(posedge clk)
    if (edge_no >= compare_from
        && (reference.u_cache.g_bank[0].u_bank_even.u_ram.ce_in && reference.u_cache.g_bank[0].u_bank_even.u_ram.we_in
            || reference.u_cache.g_bank[0].u_bank_odd.u_ram.ce_in && reference.u_cache.g_bank[0].u_bank_odd.u_ram.we_in))
      bank_writes++;

  // RELEASE 2.0 STATE FOR THE STS STREAMS
  // Swaps, sticky-bit rises, WORK_READ requests and tap values are read from release 2.0's own
  // hierarchy, which is fixed at its commit. Each is sampled here after the rising edge, as the
  // port values are.
  localparam int LANES = 6;
  localparam int SLOTS = 16;

  logic [LANES-1:0]                 fill_a;
  logic [LANES-1:0]                 fill_b;
  logic [LANES-1:0][4:0]            fill_slot_a;
  logic [LANES-1:0][4:0]            fill_slot_b;
  logic [LANES-1:0]                 fill_bank;
  logic [LANES-1:0][SLOTS-1:0][31:0] tap_zero;
  logic [LANES-1:0][SLOTS-1:0][31:0] tap_one;

  for (genvar i = 0; i < LANES; i++) begin : g_release_lane
    assign fill_a[i]      = reference.g_lane[i].u_lane.fill_write_a;
    assign fill_b[i]      = reference.g_lane[i].u_lane.fill_write_b;
    assign fill_slot_a[i] = reference.g_lane[i].u_lane.fill_slot_a;
    assign fill_slot_b[i] = reference.g_lane[i].u_lane.fill_slot_b;
    assign fill_bank[i]   = reference.g_lane[i].u_lane.fill_bank;
    assign tap_zero[i]    = reference.g_lane[i].u_lane.bank_zero;
    assign tap_one[i]     = reference.g_lane[i].u_lane.bank_one;
  end

  // STS STREAMS
  // cx and scan_out are compared at every edge. sts is compared as three streams, since the
  // current RTL holds a switch-done event until the switch's last reload read and the cache access
  // waiting behind it have run, lets error events and replies pass a switch-done event that is not
  // yet due, and holds a WORK_READ while the reload of the active set still writes rows. The
  // bounds are those of the interface (Replies and events), with T the swap edge and p the edge of
  // a request's beat:
  // - replies: release 2.0's replies in the same order and beat for beat. A header comes at most
  //   REPLY_EARLY edges before release 2.0's, when a switch-done event that release 2.0 sent ahead
  //   is not yet due, and at most REPLY_LATE after release 2.0's or after the current RTL's previous
  //   reply, for the events that the current RTL sends ahead of it. A WORK_READ header may come
  //   later, up to p + 8 or, while the reload of the active set writes rows, T + 11 after a full
  //   switch and T_B + 25 after a reload-only one, from each swap in that wait. Its data is a value
  //   of the tap in the active set at an edge from the request to the header, taken only where
  //   every slot of that set was filled after the swap before the one that made it active.
  // - switch-done events: one for each swap of release 2.0, with its swap count, set valid bit and
  //   beam ID, from T + 4 to T + 8 for a full switch and from T_B + 14 to T_B + 18 for a
  //   reload-only one. Two swaps never share an event at the spacing that the switch allows.
  // - error events: one for each rise of a sticky bit of release 2.0, carrying release 2.0's sticky
  //   bits at its load edge, at most ERROR_EXTRA edges after the edge at which it goes out while
  //   sts is idle.
  // From s + 3 of a reset every output is low in both designs and the streams start afresh.
  localparam int REPLY_EARLY         = 2;
  localparam int REPLY_LATE          = 2;
  localparam int WORK_IDLE           = 8;
  localparam int WORK_AFTER_FULL     = 11;
  localparam int WORK_AFTER_QUEUED   = 25;
  localparam int SWITCH_FIRST_FULL   = 4;
  localparam int SWITCH_LAST_FULL    = 8;
  localparam int SWITCH_FIRST_QUEUED = 14;
  localparam int SWITCH_LAST_QUEUED  = 18;
  localparam int ERROR_IDLE          = 2;      // from the edge at which release 2.0 raises the bit
  localparam int ERROR_EXTRA         = 5;      // four beats of a reply and a switch-done event ahead
  localparam int MARK                = 1;      // release 2.0 shows a swap or a request one edge after it

  typedef struct {
    int               header_edge;
    int               after;           // last beat of the design's reply before this one
    int               beats;
    logic [4:0][31:0] words;
  } reply_t;

  typedef struct {
    int         number;
    int         at;
    bit         full;
    logic [7:0] beam;
    bit         valid;
  } swap_t;

  typedef struct {
    int          at;           // p, the edge of the request's beat
    int          tap;
    int          limit;        // latest header while sts is idle
    logic [31:0] seen [$];
  } work_t;

  reply_t      release_replies [$];
  reply_t      current_replies [$];
  reply_t      release_reply;
  reply_t      current_reply;
  bit          release_replying;
  bit          current_replying;
  int          current_reply_end;
  int          completed_replies [2];      // release 2.0, current
  swap_t       open_swaps [$];
  int          open_rises [$];
  work_t       open_work  [$];
  int          swap_number;
  bit          swap_full_next;
  int          previous_swap;
  int          last_swap;
  int          fill_edge [LANES][2][SLOTS];
  int          last_wait;              // end of the WORK_READ wait that the last swap starts
  logic [9:0]  sticky_before;
  int          reset_low;
  int          reset_high;
  bit          rst_n_before;

  // figures of the streams
  int replies_matched;
  int reply_shift_low;
  int reply_shift_high;
  int work_judged;
  int work_release_other;
  int work_latency_high;
  int work_choices;
  int switch_matched;
  int switch_latency_low  [2];
  int switch_latency_high [2];
  int error_matched;
  int error_latency_high;

  // the last sts beats of both designs, printed with a mismatch
  localparam int HISTORY = 16;
  int          history_edge [2][HISTORY];
  logic [32:0] history_beat [2][HISTORY];
  int          history_count [2];

  task automatic keep_beat(input int side, input int e, input logic last, input logic [31:0] data);
    history_edge[side][history_count[side] % HISTORY] = e;
    history_beat[side][history_count[side] % HISTORY] = {last, data};
    history_count[side]++;
  endtask

  task automatic mismatch(input int e, input string port, input string text);
    $display("LOCKSTEP MISMATCH edge %0d port %s: %s", e, port, text);
    for (int side = 0; side < 2; side++)
      for (int n = history_count[side] - HISTORY; n < history_count[side]; n++)
        if (n >= 0)
          $display("  %s sts beat at edge %0d: %h%s", side ? "current    " : "release 2.0", history_edge[side][n % HISTORY],
                   history_beat[side][n % HISTORY][31:0], history_beat[side][n % HISTORY][32] ? " last" : "");
    mismatches++;
    stop($sformatf("run %s: first mismatch at edge %0d after %0d edges compared", run_name, e, compared_edges));
  endtask

  task automatic note_reset(input int e);
    if (!rst_n && rst_n_before)
      reset_low = e;
    if (rst_n && !rst_n_before)
      reset_high = e;
    rst_n_before = rst_n;
  endtask

  task automatic clear_streams();
    release_replies.delete();
    current_replies.delete();
    open_swaps.delete();
    open_rises.delete();
    open_work.delete();
    release_replying  = 1'b0;
    current_replying  = 1'b0;
    current_reply_end = -NEVER;
    completed_replies = '{0, 0};
    swap_number       = 0;
    swap_full_next    = 1'b0;
    // rows filled before the reset belong to no set after it
    previous_swap     = reset_low;
    last_swap         = reset_low;
    last_wait         = -NEVER;
  endtask

  function automatic int reply_beats(input logic [3:0] opcode);
    case (opcode)
      OP_LUT_READ:    return 2;
      OP_COEF_READ:   return 3;
      OP_WORK_READ:   return 2;
      OP_STATUS_READ: return 5;
      default:        return 0;
    endcase
  endfunction

  // The latest header of a WORK_READ requested at edge p while sts is idle: p + 8, or the end of
  // the wait for the rows of the set made active by the last swap.
  function automatic int work_limit(input int p);
    return p + WORK_IDLE > last_wait ? p + WORK_IDLE : last_wait;
  endfunction

  // The tap as a WORK_READ of release 2.0 would return it now, or X while a row of the active set
  // is still to come: every slot of the set was filled after the swap before the one that made it
  // active.
  function automatic logic [31:0] active_tap(input int tap);
    int   lane;
    int   slot;
    logic bank;
    lane = tap % LANES;
    slot = tap / LANES;
    bank = reference.u_switch.active_bank;
    if (reference.u_switch.set_valid !== 1'b1)
      return 32'd0;
    if (fill_edge[lane][bank][slot] <= previous_swap)
      return 'x;
    return bank ? tap_one[lane][slot] : tap_zero[lane][slot];
  endfunction

  // RELEASE 2.0 STATE
  task automatic track_release(input int e);
    if (reference.rst === 1'b1)
      swap_number = 0;
    else
      release_events(e);
    // a fill seen now lands in the bank at the coming edge, so its value is there from e + 1
    for (int i = 0; i < LANES; i++) begin
      if (fill_a[i] === 1'b1)
        fill_edge[i][fill_bank[i]][fill_slot_a[i]] = e + 1;
      if (fill_b[i] === 1'b1)
        fill_edge[i][fill_bank[i]][fill_slot_b[i]] = e + 1;
    end
  endtask

  task automatic release_events(input int e);
    logic [31:0] value;
    if (reference.u_switch.ev_swap === 1'b1) begin
      swap_number++;
      previous_swap = last_swap;
      last_swap     = e;
      if (e - MARK + (swap_full_next ? WORK_AFTER_FULL : WORK_AFTER_QUEUED) > last_wait)
        last_wait = e - MARK + (swap_full_next ? WORK_AFTER_FULL : WORK_AFTER_QUEUED);
      open_swaps.push_back('{number: swap_number, at: e - MARK, full: swap_full_next,
                              beam: reference.u_switch.swap_beam_id, valid: reference.u_switch.swap_valid});
      // a swap while a WORK_READ waits starts its wait again
      foreach (open_work[n])
        if (e - MARK <= open_work[n].limit && last_wait > open_work[n].limit)
          open_work[n].limit = last_wait;
    end
    // the kind is read in the edge before the swap, when the entry still holds it
    if (reference.u_switch.head_swaps === 1'b1)
      swap_full_next = reference.u_switch.entry_full[reference.u_switch.head];
    if (reference.u_cfg.sticky_rise === 1'b1)
      open_rises.push_back(e);
    if (reference.u_cfg.do_work_read === 1'b1)
      open_work.push_back('{at: e - MARK, tap: int'(reference.u_cfg.cfg_data[6:0]), limit: work_limit(e - MARK), seen: '{}});
    foreach (open_work[n]) begin
      value = active_tap(open_work[n].tap);
      if (!$isunknown(value) && !seen_before(open_work[n].seen, value))
        open_work[n].seen.push_back(value);
    end
  endtask

  // EVENTS OF THE CURRENT RTL
  task automatic check_switch_event(input int e, input logic [31:0] data);
    swap_t swap;
    if (open_swaps.size() == 0) begin
      mismatch(e, "sts_tdata", $sformatf("switch-done event %h with no swap before it", data));
      return;
    end
    swap = open_swaps.pop_front();
    if (data !== {4'hE, 12'd0, 4'(swap.number), 3'd0, swap.valid, swap.beam}) begin
      mismatch(e, "sts_tdata", $sformatf("switch-done event %h for swap %0d at edge %0d (set valid %b, beam %h)", data,
                                         swap.number, swap.at, swap.valid, swap.beam));
      return;
    end
    if (e < swap.at + (swap.full ? SWITCH_FIRST_FULL : SWITCH_FIRST_QUEUED)) begin
      mismatch(e, "sts_tvalid", $sformatf("switch-done event %h at T + %0d of a %0s switch", data, e - swap.at,
                                          swap.full ? "full" : "reload-only"));
      return;
    end
    switch_matched++;
    if (e - swap.at < switch_latency_low[swap.full])
      switch_latency_low[swap.full] = e - swap.at;
    if (e - swap.at > switch_latency_high[swap.full])
      switch_latency_high[swap.full] = e - swap.at;
  endtask

  task automatic check_error_event(input int e, input logic [31:0] data);
    if (open_rises.size() == 0 || open_rises[0] > e - 2) begin
      mismatch(e, "sts_tdata", $sformatf("error event %h with no sticky bit raised before it", data));
      return;
    end
    if (data !== {4'hF, 18'd0, sticky_before}) begin
      mismatch(e, "sts_tdata", $sformatf("error event %h, release 2.0's sticky bits %h", data, sticky_before));
      return;
    end
    error_matched++;
    if (e - open_rises[0] > error_latency_high)
      error_latency_high = e - open_rises[0];
    while (open_rises.size() > 0 && open_rises[0] <= e - 2)
      void'(open_rises.pop_front());
  endtask

  // REPLIES
  // The last edge for the current RTL's header of release 2.0's reply: REPLY_LATE after release
  // 2.0's header or after the current RTL's previous reply, and for a WORK_READ REPLY_LATE after
  // its limit.
  function automatic int reply_limit(input reply_t older, input int after, input int work);
    int limit;
    limit = older.header_edge > after + 1 ? older.header_edge : after + 1;
    if (older.words[0][31:28] == OP_WORK_READ && work > limit)
      limit = work;
    return limit + REPLY_LATE;
  endfunction

  task automatic match_replies(input int e);
    reply_t older;
    reply_t newer;
    int     shift;
    while (release_replies.size() > 0 && current_replies.size() > 0) begin
      older = release_replies.pop_front();
      newer = current_replies.pop_front();
      if (newer.beats != older.beats || newer.words[0] !== older.words[0]) begin
        mismatch(e, "sts_tdata", $sformatf("reply header %h of %0d beats at edge %0d, release 2.0 %h of %0d beats at edge %0d",
                                           newer.words[0], newer.beats, newer.header_edge, older.words[0],
                                           older.beats, older.header_edge));
        return;
      end
      if (older.words[0][31:28] == OP_WORK_READ) begin
        work_t work;
        if (open_work.size() == 0) begin
          mismatch(e, "sts_tdata", "WORK_READ reply for no request of release 2.0");
          return;
        end
        work = open_work.pop_front();
        work_judged++;
        if (!seen_before(work.seen, older.words[1]))
          work_release_other++;
        if (work.seen.size() > 1)
          work_choices++;
        if (!seen_before(work.seen, newer.words[1])) begin
          mismatch(e, "sts_tdata", $sformatf("WORK_READ of tap %0d requested at edge %0d: %h, not a value of the tap in a whole active set (%0d seen, release 2.0 %h)",
                                             work.tap, work.at, newer.words[1], work.seen.size(), older.words[1]));
          return;
        end
        if (newer.header_edge > reply_limit(older, newer.after, work.limit)) begin
          mismatch(e, "sts_tvalid", $sformatf("WORK_READ of edge %0d: header at edge %0d, release 2.0's at %0d, due by %0d",
                                              work.at, newer.header_edge, older.header_edge, work.limit));
          return;
        end
        if (newer.header_edge - work.at > work_latency_high)
          work_latency_high = newer.header_edge - work.at;
      end else begin
        for (int n = 1; n < older.beats; n++)
          if (newer.words[n] !== older.words[n]) begin
            mismatch(e, "sts_tdata", $sformatf("reply %h beat %0d: %h, release 2.0 %h", older.words[0], n,
                                               newer.words[n], older.words[n]));
            return;
          end
      end
      shift = newer.header_edge - older.header_edge;
      if (older.words[0][31:28] != OP_WORK_READ && newer.header_edge > reply_limit(older, newer.after, -NEVER)) begin
        mismatch(e, "sts_tvalid", $sformatf("reply %h at edge %0d, release 2.0's at %0d, the previous reply ended at %0d",
                                            older.words[0], newer.header_edge, older.header_edge, newer.after));
        return;
      end
      if (shift < -REPLY_EARLY) begin
        mismatch(e, "sts_tvalid", $sformatf("reply %h at edge %0d, %0d edges ahead of release 2.0", older.words[0],
                                            newer.header_edge, -shift));
        return;
      end
      replies_matched++;
      if (shift < reply_shift_low)
        reply_shift_low = shift;
      if (shift > reply_shift_high)
        reply_shift_high = shift;
    end
  endtask

  // PARSING
  // One sts beat of a design: the start, a beat or the end of a reply, or an event. is_event is set
  // for an event beat.
  task automatic take_beat(input bit current_side, input int e, input logic [31:0] data, input logic last,
                           output bit is_event);
    reply_t reply;
    bit     replying;
    reply    = current_side ? current_reply : release_reply;
    replying = current_side ? current_replying : release_replying;
    is_event = 1'b0;
    if (!replying && (data[31:28] == 4'hE || data[31:28] == 4'hF)) begin
      is_event = 1'b1;
      return;
    end
    if (!replying) begin
      reply.header_edge = e;
      reply.after       = current_reply_end;
      reply.beats       = 0;
      reply.words       = '0;
      replying          = 1'b1;
    end
    if (reply.beats < 5)
      reply.words[reply.beats] = data;
    reply.beats++;
    if (last === 1'b1) begin
      replying = 1'b0;
      completed_replies[current_side]++;
      if (current_side) begin
        current_replies.push_back(reply);
        current_reply_end = e;
      end else
        release_replies.push_back(reply);
    end
    if (current_side) begin
      current_reply    = reply;
      current_replying = replying;
    end else begin
      release_reply    = reply;
      release_replying = replying;
    end
  endtask

  function automatic bit seen_before(input logic [31:0] seen [$], input logic [31:0] value);
    foreach (seen[n])
      if (seen[n] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic compare_sts(input int e);
    bit is_event;
    // outputs are low from s + 3 of a reset to the release, and the streams start afresh
    if (e == reset_low + 3)
      clear_streams();
    if (e >= reset_low + 3 && (reset_high < reset_low || e <= reset_high + 2)) begin
      if (current_sts_tvalid !== 1'b0 || current_sts_tlast !== 1'b0 || current_sts_tdata !== '0)
        mismatch(e, "sts_tvalid", $sformatf("sts not low in reset: tvalid %b tlast %b tdata %h", current_sts_tvalid,
                                            current_sts_tlast, current_sts_tdata));
      return;
    end

    track_release(e);

    if ($isunknown({current_sts_tvalid, current_sts_tlast, current_sts_tdata})) begin
      mismatch(e, "sts_tdata", $sformatf("sts unknown: tvalid %b tlast %b tdata %h", current_sts_tvalid,
                                         current_sts_tlast, current_sts_tdata));
      return;
    end
    if (current_sts_tvalid === 1'b0 && (current_sts_tlast !== 1'b0 || current_sts_tdata !== '0)) begin
      mismatch(e, "sts_tdata", $sformatf("sts tdata %h tlast %b while tvalid is low", current_sts_tdata,
                                         current_sts_tlast));
      return;
    end

    if (release_sts_tvalid === 1'b1) begin
      keep_beat(0, e, release_sts_tlast, release_sts_tdata);
      take_beat(1'b0, e, release_sts_tdata, release_sts_tlast, is_event);
    end
    if (current_sts_tvalid === 1'b1)
      keep_beat(1, e, current_sts_tlast, current_sts_tdata);

    if (current_replying && current_sts_tvalid !== 1'b1) begin
      mismatch(e, "sts_tvalid", $sformatf("reply %h stops after %0d beats", current_reply.words[0], current_reply.beats));
      return;
    end
    if (current_sts_tvalid === 1'b1) begin
      take_beat(1'b1, e, current_sts_tdata, current_sts_tlast, is_event);
      if (is_event) begin
        if (current_sts_tlast !== 1'b1) begin
          mismatch(e, "sts_tlast", $sformatf("event %h without tlast", current_sts_tdata));
          return;
        end
        if (current_sts_tdata[31:28] == 4'hE)
          check_switch_event(e, current_sts_tdata);
        else
          check_error_event(e, current_sts_tdata);
      end else if (current_replying && current_reply.beats >= reply_beats(current_reply.words[0][31:28])) begin
        mismatch(e, "sts_tlast", $sformatf("reply %h without tlast on beat %0d", current_reply.words[0],
                                           current_reply.beats));
        return;
      end else if (!current_replying && current_reply.beats != reply_beats(current_reply.words[0][31:28])) begin
        mismatch(e, "sts_tlast", $sformatf("reply %h ends after %0d beats", current_reply.words[0], current_reply.beats));
        return;
      end
    end
    if (stopped)
      return;
    match_replies(e);
    if (stopped)
      return;

    // DEADLINES
    if (open_swaps.size() > 0
        && e > open_swaps[0].at + (open_swaps[0].full ? SWITCH_LAST_FULL : SWITCH_LAST_QUEUED))
      mismatch(e, "sts_tvalid", $sformatf("no switch-done event by T + %0d for swap %0d at edge %0d (%0s switch)",
                                          e - 1 - open_swaps[0].at, open_swaps[0].number, open_swaps[0].at,
                                          open_swaps[0].full ? "full" : "reload-only"));
    else if (open_rises.size() > 0 && e > open_rises[0] + ERROR_IDLE + ERROR_EXTRA)
      mismatch(e, "sts_tvalid", $sformatf("no error event for the sticky bits raised at edge %0d", open_rises[0]));
    else if (release_replies.size() > 0 && !current_replying
             && e > reply_limit(release_replies[0], current_reply_end,
                                open_work.size() > 0 ? open_work[0].limit : -NEVER))
      mismatch(e, "sts_tvalid", $sformatf("release 2.0's reply %h of edge %0d has not come%s", release_replies[0].words[0],
                                          release_replies[0].header_edge,
                                          release_replies[0].words[0][31:28] == OP_WORK_READ && open_work.size() > 0
                                          ? $sformatf(" (requested at edge %0d, due by %0d)",
                                                      open_work[0].at, open_work[0].limit) : ""));
    else if (current_replies.size() > 0 && !release_replying
             && e > current_replies[0].header_edge + REPLY_EARLY + 5)
      mismatch(e, "sts_tvalid", $sformatf("reply %h at edge %0d that release 2.0 did not send", current_replies[0].words[0],
                                          current_replies[0].header_edge));
    sticky_before = reference.u_cfg.sticky;
  endtask

  // COMPARISON
  // Outputs after rising edge e - 1 are those taken at edge e, as the sign-off bench counts.
  task automatic compare(input int e);
    if (e < compare_from)
      return;
    compared_edges++;
    if (current_cx_tvalid !== release_cx_tvalid)
      mismatch(e, "cx_tvalid", $sformatf("current %b, release 2.0 %b", current_cx_tvalid, release_cx_tvalid));
    else if (current_cx_tdata !== release_cx_tdata)
      mismatch(e, "cx_tdata", $sformatf("current %h, release 2.0 %h", current_cx_tdata, release_cx_tdata));
    else if (current_scan_out !== release_scan_out)
      mismatch(e, "scan_out", $sformatf("current %h, release 2.0 %h", current_scan_out, release_scan_out));
    else
      compare_sts(e);
  endtask

  task automatic count_outputs(input int e);
    if (e < compare_from)
      return;
    if (current_cx_tvalid === 1'b1) begin
      cx_beats++;
      if (e > L_CX && rx_taken[(e - L_CX) % RING] && current_cx_tdata !== rx_sent[(e - L_CX) % RING])
        cancelled_beats++;
    end
    if (current_sts_tvalid === 1'b1) begin
      sts_beats++;
      if (!in_reply) begin
        if (current_sts_tdata[31:28] == 4'hE) begin
          switch_events++;
          if (current_sts_tdata[8])
            valid_switch_events++;
        end else if (current_sts_tdata[31:28] == 4'hF) begin
          error_events++;
          sticky_seen |= current_sts_tdata[15:0];
        end else begin
          reply_count[current_sts_tdata[31:28]]++;
          reply_opcode = current_sts_tdata[31:28];
          reply_beat   = 0;
          in_reply     = current_sts_tlast !== 1'b1;
        end
      end else begin
        reply_beat++;
        // status word 3: read_drop, access_drop, beam_replaced, swaps
        if (reply_opcode == OP_STATUS_READ && reply_beat == 4)
          for (int k = 0; k < 4; k++)
            if (current_sts_tdata[8*k +: 8] == 8'hFF)
              saturated[k] = 1'b1;
        if (current_sts_tlast === 1'b1)
          in_reply = 1'b0;
      end
    end else if (!rst_n)
      in_reply = 1'b0;
  endtask

  task automatic print_figures();
    int    pass_phases;
    int    switch_phases;
    int    spacings;
    string missing;
    $display("inputs: %0d rx beats, %0d tx beats, %0d cfg beats, %0d resets, %0d scan episodes", rx_beats,
             tx_beats, cfg_beats, resets, scan_episodes);
    $display("outputs: %0d cx beats (%0d differ from their rx beat), %0d sts beats, %0d switch-done events (%0d with a valid set), %0d error events",
             cx_beats, cancelled_beats, sts_beats, switch_events, valid_switch_events, error_events);
    $display("replies: LUT_READ %0d, COEF_READ %0d, WORK_READ %0d, STATUS_READ %0d", reply_count[OP_LUT_READ],
             reply_count[OP_COEF_READ], reply_count[OP_WORK_READ], reply_count[OP_STATUS_READ]);
    $display("error bits carried by error events: %b (bit 0 bad_packet to bit 9 rx_lost)", sticky_seen[9:0]);
    $display("8-bit counters read at 255: read_drop %b, access_drop %b, beam_replaced %b, swaps %b", saturated[0],
             saturated[1], saturated[2], saturated[3]);
    $display("release 2.0 inside: lane 0 loaded new LMS operands at %0d edges, macro pair 0 was written at %0d edges",
             gradient_loads, bank_writes);
    $display("release 2.0 macro writes undone under the SRAM hold: %0d", undone_writes);
    $display("sts: %0d replies matched, header %0d to %0d edges from release 2.0's; %0d WORK_READ data judged, %0d with more than one value allowed, header at most %0d edges after the request",
             replies_matched, reply_shift_low, reply_shift_high, work_judged, work_choices, work_latency_high);
    $display("sts: %0d WORK_READ replies of release 2.0 that returned a row the reload had not yet written", work_release_other);
    $display("sts: %0d switch-done events, full switch at T + %0d to T + %0d, reload-only at T_B + %0d to T_B + %0d",
             switch_matched, switch_latency_low[1], switch_latency_high[1], switch_latency_low[0],
             switch_latency_high[0]);
    $display("sts: %0d error events, at most %0d edges after release 2.0 raised the bit (%0d while sts is idle)", error_matched,
             error_latency_high, ERROR_IDLE);
    if (case_mode)
      return;
    pass_phases   = 0;
    switch_phases = 0;
    spacings      = 0;
    for (int i = 0; i < PASS_EDGES; i++)
      pass_phases += int'(reset_pass_phase[i]);
    missing = "";
    for (int i = 1; i <= SWITCH_EDGES; i++) begin
      switch_phases += int'(reset_switch_phase[i]);
      if (!reset_switch_phase[i])
        missing = $sformatf("%s %0d", missing, i);
    end
    for (int i = 1; i <= SPACING_RANGE; i++)
      spacings += int'(beam_spacing[i]);
    $display("packets: NOP %0d, BEAM %0d, STEP %0d, ENABLE %0d, LUT_WRITE %0d, LUT_READ %0d, COEF_WRITE %0d, COEF_READ %0d, WORK_READ %0d, STATUS_READ %0d, malformed %0d",
             packets_sent[OP_NOP], packets_sent[OP_BEAM], packets_sent[OP_STEP], packets_sent[OP_ENABLE],
             packets_sent[OP_LUT_WRITE], packets_sent[OP_LUT_READ], packets_sent[OP_COEF_WRITE],
             packets_sent[OP_COEF_READ], packets_sent[OP_WORK_READ], packets_sent[OP_STATUS_READ], malformed_sent);
    $display("traffic: %0d rx beats closer than a pass, %0d packets cut by a reset, beats at release + 2 in %0d and at release + 3 in %0d releases",
             overrun_beats, cut_packets, ignored_beats, first_beats);
    $display("traffic: read requests held for %0d edges near a switch until both designs had answered the earlier ones, %0d WORK_READs aimed after a swap",
             held_reads, aimed_reads);
    $display("resets: %0d of %0d pass phases, %0d inside a switch at %0d of %0d edges after its command (not at:%s)",
             pass_phases, PASS_EDGES, reset_in_switch, switch_phases, SWITCH_EDGES, missing);
    $display("BEAM spacing: %0d of %0d spacings from 1 to %0d edges", spacings, SPACING_RANGE, SPACING_RANGE);
  endtask

  // Every variable is set here, since runs with a random start state also randomise the bench's own.
  task automatic clear_figures();
    compared_edges      = 0;
    mismatches          = 0;
    rx_beats            = 0;
    tx_beats            = 0;
    cfg_beats           = 0;
    resets              = 0;
    scan_episodes       = 0;
    cx_beats            = 0;
    cancelled_beats     = 0;
    sts_beats           = 0;
    switch_events       = 0;
    valid_switch_events = 0;
    error_events        = 0;
    sticky_seen         = '0;
    saturated           = '0;
    reply_opcode        = '0;
    reply_beat          = 0;
    in_reply            = 1'b0;
    malformed_sent      = 0;
    held_reads          = 0;
    aimed_reads         = 0;
    work_aim            = -1000;
    last_read           = -1000;
    overrun_beats       = 0;
    cut_packets         = 0;
    ignored_beats       = 0;
    first_beats         = 0;
    reset_in_switch     = 0;
    gradient_loads      = 0;
    bank_writes         = 0;
    undone_writes       = 0;
    release_shifted     = 1'b0;
    replies_matched     = 0;
    reply_shift_low     = NEVER;
    reply_shift_high    = -NEVER;
    work_judged         = 0;
    work_release_other  = 0;
    work_latency_high     = -NEVER;
    work_choices        = 0;
    switch_matched      = 0;
    switch_latency_low  = '{NEVER, NEVER};
    switch_latency_high = '{-NEVER, -NEVER};
    error_matched       = 0;
    error_latency_high  = -NEVER;
    sticky_before       = '0;
    history_count       = '{0, 0};
    reset_low           = -1000;
    reset_high          = -1000;
    rst_n_before        = 1'b1;
    for (int i = 0; i < LANES; i++)
      for (int b = 0; b < 2; b++)
        for (int s = 0; s < SLOTS; s++)
          fill_edge[i][b][s] = -NEVER;
    clear_streams();
    seen_gradient       = '0;
    for (int i = 0; i < 16; i++) begin
      reply_count[i]  = 0;
      packets_sent[i] = 0;
    end
    for (int i = 0; i < RING; i++)
      rx_taken[i] = 1'b0;
    for (int i = 0; i < PASS_EDGES; i++)
      reset_pass_phase[i] = 1'b0;
    for (int i = 0; i <= SWITCH_EDGES; i++)
      reset_switch_phase[i] = 1'b0;
    for (int i = 0; i <= SPACING_RANGE; i++)
      beam_spacing[i] = 1'b0;
    for (int i = 0; i < 256; i++)
      lut_good[i] = 1'b0;
    cfg_queue.delete();
  endtask

  // MAIN LOOP
  task automatic run();
    clk        = 1'b0;
    rst_n      = 1'b0;
    tx_tvalid  = 1'b0;
    tx_tdata   = '0;
    rx_tvalid  = 1'b0;
    rx_tdata   = '0;
    cfg_tvalid = 1'b0;
    cfg_tlast  = 1'b0;
    cfg_tdata  = '0;
    scan_en    = 1'b0;
    scan_in    = '0;
    edge_no    = 0;
    stim_index = 0;
    compare_from = NEVER;
    stopped    = 1'b0;
    clear_figures();

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    if ($value$plusargs("test=%s", test_name)) begin
      case_mode = 1'b1;
      run_name  = test_name;
      load_case();
    end else if ($value$plusargs("seed=%d", seed)) begin
      case_mode = 1'b0;
      run_name  = $sformatf("seed=%0d", seed);
      if (!$value$plusargs("edges=%d", end_edge))
        end_edge = DEFAULT_EDGES;
      // splitmix64 of the seed, never zero
      random_state = 64'(seed) + 64'h9e3779b97f4a7c15;
      random_state = (random_state ^ (random_state >> 30)) * 64'hbf58476d1ce4e5b9;
      random_state = (random_state ^ (random_state >> 27)) * 64'h94d049bb133111eb;
      random_state = random_state ^ (random_state >> 31) | 64'h1;
      random_init();
    end else
      stop("lockstep: give +test=CASE or +seed=N");
    if (stopped)
      return;
    $display("run %s: %0d edges", run_name, end_edge);

    // WATCHDOG
    fork
      begin
        #((end_edge + 2000) * period_ns);
        $display("watchdog: run %s stopped at edge %0d of %0d", run_name, edge_no, end_edge);
        $display("LOCKSTEP FAIL");
        $finish(0);
      end
    join_none

    if (case_mode)
      drive_case(1);
    else
      drive_random(1);
    note_reset(1);
    while (!stopped && edge_no < end_edge) begin
      #(period_ns / 2.0);
      clk = 1'b1;
      edge_no++;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (!case_mode && edge_no == PRELOAD_EDGE)
        -> preload;
      compare(edge_no + 1);
      if (stopped)
        break;
      count_outputs(edge_no + 1);
      count_activity(edge_no + 1);
      if (case_mode)
        drive_case(edge_no + 1);
      else
        drive_random(edge_no + 1);
      note_reset(edge_no + 1);
    end

    if (stopped)
      return;
    print_figures();
    $display("run %s: %0d edges, %0d compared, %0d cx beats, %0d sts beats, %0d mismatches", run_name, edge_no,
             compared_edges, cx_beats, sts_beats, mismatches);
    // A run that compared nothing has shown nothing. Some cases (idle, packet_reset) send no rx beat.
    if (compared_edges == 0 || (!case_mode && cx_beats == 0)) begin
      $display("run %s: no edge or no cx beat was compared", run_name);
      $display("LOCKSTEP FAIL");
    end else
      $display("LOCKSTEP PASS");
    $finish(0);
  endtask

  initial
    run();

endmodule
