// Scan shift through every chain of the natore_sic netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 16;
  localparam int MARKER_BITS  = 16;
  localparam int PATTERN_BITS = 64;
  localparam int STREAM_BITS  = MARKER_BITS + PATTERN_BITS;
  localparam int MAX_LENGTH   = 4096;
  localparam int MAX_EDGES    = MAX_LENGTH + STREAM_BITS;
  localparam real PERIOD_NS   = 5.0;             // shift clock, 200 MHz
  localparam real FUNC_NS     = 0.7407;          // mode func, 1,350 MHz
  localparam int  RESET_EDGES = 8;
  localparam int  CX_LATENCY  = 36;
  localparam int  PASSES      = 4;
  localparam int  SPACING     = 16;
  localparam int  WORDS       = 48;              // six macros of eight rows, one beam
  localparam int  READ_FROM   = 80;
  localparam int  READ_STEP   = 8;
  localparam int  FUNC_EDGES  = READ_FROM + WORDS * READ_STEP + 40;
  localparam int  MAX_REPORTS = 20;
  localparam int  MACROS      = 13;              // 12 cache banks and the beam lookup
  localparam int  ADDRESSES   = 256;

  // a beam written before the shift and read after it
  localparam int          BEAM        = 5;
  localparam logic [3:0]  OP_WRITE    = 4'h6;
  localparam logic [3:0]  OP_READ     = 4'h7;
  localparam logic [31:0] STATUS_READ = 32'h9C00_0000;
  localparam logic [31:0] STATUS_HEAD = 32'h9A00_0000;

  logic         clk;
  logic         rst_n;
  logic         tx_tvalid;
  logic [95:0]  tx_tdata;
  logic         rx_tvalid;
  logic [127:0] rx_tdata;
  logic         cx_tvalid;
  logic [127:0] cx_tdata;
  logic         cfg_tvalid;
  logic         cfg_tlast;
  logic [31:0]  cfg_tdata;
  logic         sts_tvalid;
  logic         sts_tlast;
  logic [31:0]  sts_tdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  natore_sic dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tx_tvalid  (tx_tvalid),
    .tx_tdata   (tx_tdata),
    .rx_tvalid  (rx_tvalid),
    .rx_tdata   (rx_tdata),
    .cx_tvalid  (cx_tvalid),
    .cx_tdata   (cx_tdata),
    .cfg_tvalid (cfg_tvalid),
    .cfg_tlast  (cfg_tlast),
    .cfg_tdata  (cfg_tdata),
    .sts_tvalid (sts_tvalid),
    .sts_tlast  (sts_tlast),
    .sts_tdata  (sts_tdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [31:0] length [CHAINS];                  // flops per chain, from the chain list
  logic        seen   [CHAINS][MAX_EDGES + 1];   // scan_out after each edge
  int          edges;

  int          func_errors;
  int          func_cx;
  int          func_replies;
  logic [31:0] reply_words [$];

  logic [63:0] image [MACROS][ADDRESSES];        // every SRAM word as the shift starts
  bit          watching;
  int          strobes;                          // macro edges that write or have an unknown enable
  int          sram_reports;
  string       moment;                           // the edge to come, for the reports

  task automatic func_flag(input string text);
    func_errors++;
    if (func_errors <= MAX_REPORTS)
      $display("FUNC %s", text);
  endtask

  // One edge in mode func. Inputs are set before the rising edge, outputs are read after it.
  task automatic func_edge(input logic reset_low, input bit rx, input logic [127:0] rx_data,
                           input bit cfg, input bit last, input logic [31:0] cfg_data);
    rst_n      = !reset_low;
    rx_tvalid  = rx;
    rx_tdata   = rx ? rx_data : '0;
    cfg_tvalid = cfg;
    cfg_tlast  = cfg && last;
    cfg_tdata  = cfg ? cfg_data : '0;
    #(FUNC_NS / 2.0);
    clk = 1'b1;
    #(FUNC_NS / 2.0);
    clk = 1'b0;
  endtask

  task automatic func_idle(input int count);
    for (int n = 0; n < count; n++)
      func_edge(1'b0, 1'b0, '0, 1'b0, 1'b0, '0);
  endtask

  function automatic logic [31:0] header(input logic [3:0] opcode, input int index);
    logic [23:0] arg;
    logic [3:0]  check;
    arg   = 24'(BEAM) | 24'(index / 8) << 8 | 24'(index % 8) << 12;
    check = opcode ^ 4'h5;
    for (int n = 0; n < 6; n++)
      check ^= arg[4*n +: 4];
    return {opcode, check, arg};
  endfunction

  function automatic logic [63:0] cache_word(input int index);
    return {16'hC0DE ^ 16'(index), 16'(3 * index), 16'h5EED ^ 16'(index), ~16'(index)};
  endfunction

  function automatic logic [127:0] rx_word(input int n);
    return {4{16'(n), 16'h5AC3}};
  endfunction

  task automatic cache_write();
    for (int index = 0; index < WORDS; index++) begin
      logic [63:0] word;
      word = cache_word(index);
      func_edge(1'b0, 1'b0, '0, 1'b1, 1'b0, header(OP_WRITE, index));
      func_edge(1'b0, 1'b0, '0, 1'b1, 1'b0, word[31:0]);
      func_edge(1'b0, 1'b0, '0, 1'b1, 1'b1, word[63:32]);
    end
  endtask

  // SRAM ARRAYS
  // Through the ports each cache word takes a three-beat packet to write and a three-beat reply to
  // read, so the 3,328 words of the 13 macros are filled and read back through the arrays of the SRAM
  // models, by the netlist's macro instance names.
  function automatic string macro_name(input int macro);
    if (macro == MACROS - 1)
      return "lookup";
    return $sformatf("bank %0d %s", macro / 2, macro % 2 ? "odd" : "even");
  endfunction

  task automatic ram_write(input int macro, input int address, input logic [63:0] word);
    case (macro)
      0:  dut.\u_cache.g_bank[0].u_bank_even.u_ram .mem[address] = word;
      1:  dut.\u_cache.g_bank[0].u_bank_odd.u_ram .mem[address] = word;
      2:  dut.\u_cache.g_bank[1].u_bank_even.u_ram .mem[address] = word;
      3:  dut.\u_cache.g_bank[1].u_bank_odd.u_ram .mem[address] = word;
      4:  dut.\u_cache.g_bank[2].u_bank_even.u_ram .mem[address] = word;
      5:  dut.\u_cache.g_bank[2].u_bank_odd.u_ram .mem[address] = word;
      6:  dut.\u_cache.g_bank[3].u_bank_even.u_ram .mem[address] = word;
      7:  dut.\u_cache.g_bank[3].u_bank_odd.u_ram .mem[address] = word;
      8:  dut.\u_cache.g_bank[4].u_bank_even.u_ram .mem[address] = word;
      9:  dut.\u_cache.g_bank[4].u_bank_odd.u_ram .mem[address] = word;
      10: dut.\u_cache.g_bank[5].u_bank_even.u_ram .mem[address] = word;
      11: dut.\u_cache.g_bank[5].u_bank_odd.u_ram .mem[address] = word;
      12: dut.\u_lut.u_sram.u_ram .mem[address] = word[31:0];
    endcase
  endtask

  function automatic logic [63:0] ram_read(input int macro, input int address);
    case (macro)
      0:  return dut.\u_cache.g_bank[0].u_bank_even.u_ram .mem[address];
      1:  return dut.\u_cache.g_bank[0].u_bank_odd.u_ram .mem[address];
      2:  return dut.\u_cache.g_bank[1].u_bank_even.u_ram .mem[address];
      3:  return dut.\u_cache.g_bank[1].u_bank_odd.u_ram .mem[address];
      4:  return dut.\u_cache.g_bank[2].u_bank_even.u_ram .mem[address];
      5:  return dut.\u_cache.g_bank[2].u_bank_odd.u_ram .mem[address];
      6:  return dut.\u_cache.g_bank[3].u_bank_even.u_ram .mem[address];
      7:  return dut.\u_cache.g_bank[3].u_bank_odd.u_ram .mem[address];
      8:  return dut.\u_cache.g_bank[4].u_bank_even.u_ram .mem[address];
      9:  return dut.\u_cache.g_bank[4].u_bank_odd.u_ram .mem[address];
      10: return dut.\u_cache.g_bank[5].u_bank_even.u_ram .mem[address];
      11: return dut.\u_cache.g_bank[5].u_bank_odd.u_ram .mem[address];
      12: return {32'h0, dut.\u_lut.u_sram.u_ram .mem[address]};
    endcase
    return 'x;
  endfunction

  // A known word for each session, macro and address; the lookup macro takes its low half.
  function automatic logic [63:0] fill_word(input int session, input int macro, input int address);
    logic [31:0] mixed;
    mixed = 32'(session + 1) * 32'h9E37_79B1 ^ 32'(macro + 1) * 32'h85EB_CA77 ^ 32'(address + 1) * 32'hC2B2_AE3D;
    if (macro == MACROS - 1)
      return {32'h0, mixed};
    return {8'(session), 8'(macro), 8'(address), 8'hA5, mixed};
  endfunction

  // Words that differ from the image taken as the shift started.
  function automatic int changed_words(input int session, input string when);
    int changed;
    changed = 0;
    for (int macro = 0; macro < MACROS; macro++)
      for (int address = 0; address < ADDRESSES; address++) begin
        logic [63:0] word;
        word = ram_read(macro, address);
        if (word !== image[macro][address]) begin
          changed++;
          sram_reports++;
          if (sram_reports <= MAX_REPORTS)
            $display("SRAM session %0d %s word %0d %s: %h, was %h", session, macro_name(macro), address, when, word,
                     image[macro][address]);
        end
      end
    return changed;
  endfunction

  // ENABLE WATCH
  // From the start of a shift to the readback, a macro edge with ce and we high writes, and one with
  // an unknown ce or we may write: the models ignore an unknown ce, so it is counted here.
  task automatic watch(input int macro, input logic enable, input logic write);
    if (watching && ($isunknown(enable) || enable === 1'b1 && write !== 1'b0)) begin
      strobes++;
      sram_reports++;
      if (sram_reports <= MAX_REPORTS)
        $display("SRAM %s at %s: ce %b we %b", macro_name(macro), moment, enable, write);
    end
  endtask

  always @(posedge dut.\u_cache.g_bank[0].u_bank_even.u_ram .clk)
    watch(0, dut.\u_cache.g_bank[0].u_bank_even.u_ram .ce_in, dut.\u_cache.g_bank[0].u_bank_even.u_ram .we_in);
  always @(posedge dut.\u_cache.g_bank[0].u_bank_odd.u_ram .clk)
    watch(1, dut.\u_cache.g_bank[0].u_bank_odd.u_ram .ce_in, dut.\u_cache.g_bank[0].u_bank_odd.u_ram .we_in);
  always @(posedge dut.\u_cache.g_bank[1].u_bank_even.u_ram .clk)
    watch(2, dut.\u_cache.g_bank[1].u_bank_even.u_ram .ce_in, dut.\u_cache.g_bank[1].u_bank_even.u_ram .we_in);
  always @(posedge dut.\u_cache.g_bank[1].u_bank_odd.u_ram .clk)
    watch(3, dut.\u_cache.g_bank[1].u_bank_odd.u_ram .ce_in, dut.\u_cache.g_bank[1].u_bank_odd.u_ram .we_in);
  always @(posedge dut.\u_cache.g_bank[2].u_bank_even.u_ram .clk)
    watch(4, dut.\u_cache.g_bank[2].u_bank_even.u_ram .ce_in, dut.\u_cache.g_bank[2].u_bank_even.u_ram .we_in);
  always @(posedge dut.\u_cache.g_bank[2].u_bank_odd.u_ram .clk)
    watch(5, dut.\u_cache.g_bank[2].u_bank_odd.u_ram .ce_in, dut.\u_cache.g_bank[2].u_bank_odd.u_ram .we_in);
  always @(posedge dut.\u_cache.g_bank[3].u_bank_even.u_ram .clk)
    watch(6, dut.\u_cache.g_bank[3].u_bank_even.u_ram .ce_in, dut.\u_cache.g_bank[3].u_bank_even.u_ram .we_in);
  always @(posedge dut.\u_cache.g_bank[3].u_bank_odd.u_ram .clk)
    watch(7, dut.\u_cache.g_bank[3].u_bank_odd.u_ram .ce_in, dut.\u_cache.g_bank[3].u_bank_odd.u_ram .we_in);
  always @(posedge dut.\u_cache.g_bank[4].u_bank_even.u_ram .clk)
    watch(8, dut.\u_cache.g_bank[4].u_bank_even.u_ram .ce_in, dut.\u_cache.g_bank[4].u_bank_even.u_ram .we_in);
  always @(posedge dut.\u_cache.g_bank[4].u_bank_odd.u_ram .clk)
    watch(9, dut.\u_cache.g_bank[4].u_bank_odd.u_ram .ce_in, dut.\u_cache.g_bank[4].u_bank_odd.u_ram .we_in);
  always @(posedge dut.\u_cache.g_bank[5].u_bank_even.u_ram .clk)
    watch(10, dut.\u_cache.g_bank[5].u_bank_even.u_ram .ce_in, dut.\u_cache.g_bank[5].u_bank_even.u_ram .we_in);
  always @(posedge dut.\u_cache.g_bank[5].u_bank_odd.u_ram .clk)
    watch(11, dut.\u_cache.g_bank[5].u_bank_odd.u_ram .ce_in, dut.\u_cache.g_bank[5].u_bank_odd.u_ram .we_in);
  always @(posedge dut.\u_lut.u_sram.u_ram .clk)
    watch(12, dut.\u_lut.u_sram.u_ram .ce_in, dut.\u_lut.u_sram.u_ram .we_in);

  // END OF A SHIFT
  // scan_en falls with the clock stopped, then rst_n is low for eight edges and high for three, so
  // that the next edge is r + 3. Outputs are low from the third edge of the reset.
  task automatic end_shift();
    scan_en = 1'b0;
    scan_in = '0;
    #(PERIOD_NS);
    for (int edge_no = 1; edge_no <= RESET_EDGES; edge_no++) begin
      moment = $sformatf("reset edge %0d", edge_no);
      func_edge(1'b1, 1'b0, '0, 1'b0, 1'b0, '0);
      if (edge_no >= 3 && (cx_tvalid !== 1'b0 || cx_tdata !== '0 || sts_tvalid !== 1'b0 || sts_tlast !== 1'b0
                           || sts_tdata !== '0))
        func_flag($sformatf("reset edge %0d: outputs not low, cx_tvalid %b sts_tvalid %b", edge_no, cx_tvalid,
                            sts_tvalid));
    end
    for (int edge_no = 0; edge_no < 3; edge_no++) begin
      moment = $sformatf("edge r + %0d", edge_no);
      func_idle(1);
    end
  endtask

  // STREAM
  // A marker that names the chain, then 0011 repeated, so every flop holds both values and a chain
  // that is crossed with another or longer or shorter than listed is caught.
  function automatic logic stream_bit(input int chain, input int index);
    logic [15:0] marker;
    marker = {8'hB4, 4'(chain), ~4'(chain)};
    if (index < 0 || index >= STREAM_BITS)
      return 1'b0;
    if (index < MARKER_BITS)
      return marker[MARKER_BITS - 1 - index];
    return 1'(((index - MARKER_BITS) >> 1) & 1);
  endfunction

  // True when the output, taken as a chain of the given length and inversion, carries the stream.
  function automatic bit carries(input int chain, input int flops, input logic invert);
    for (int index = 0; index < STREAM_BITS; index++) begin
      if (seen[chain][flops + index] !== (stream_bit(chain, index) ^ invert))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string list;
    int longest;
    int failures;
    int sessions;
    int failing;
    int changed;

    if (!$value$plusargs("lengths=%s", list)) begin
      $display("SCAN ERROR no +lengths file");
      $finish(0);
    end
    if (!$value$plusargs("sessions=%d", sessions) || sessions < 1) begin
      $display("SRAM ERROR no +sessions count");
      $finish(0);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      length[chain] = 'x;
    $readmemh(list, length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length[chain]) || length[chain] == 0 || length[chain] > MAX_LENGTH) begin
        $display("SCAN ERROR chain %0d has no usable length in %s", chain, list);
        $finish(0);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    edges = longest + STREAM_BITS;

    // RESET
    clk          = 1'b0;
    tx_tvalid    = 1'b0;
    tx_tdata     = '0;
    scan_en      = 1'b0;
    scan_in      = '0;
    func_errors  = 0;
    func_cx      = 0;
    func_replies = 0;
    watching     = 1'b0;
    strobes      = 0;
    sram_reports = 0;
    for (int edge_no = 1; edge_no <= RESET_EDGES; edge_no++)
      func_edge(1'b1, 1'b0, '0, 1'b0, 1'b0, '0);
    func_idle(4);

    // SHIFT MODE
    rst_n      = 1'b1;
    rx_tvalid  = 1'b0;
    rx_tdata   = '0;
    cfg_tvalid = 1'b0;
    cfg_tlast  = 1'b0;
    cfg_tdata  = '0;
    scan_en    = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream_bit(chain, 0);

    // SHIFT
    // Inputs change and outputs are read at the falling edge.
    for (int edge_no = 1; edge_no <= edges; edge_no++) begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_no] = scan_out[chain];
        scan_in[chain] = stream_bit(chain, edge_no);
      end
    end

    // JUDGE
    // Each SDFH stage inverts, so a chain of odd length gives the stream inverted.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;
      logic invert;
      int measured;
      logic measured_invert;
      flops    = int'(length[chain]);
      invert   = 1'(flops & 1);
      measured = -1;
      for (int offset = 1; offset <= edges - STREAM_BITS && measured < 0; offset++) begin
        if (carries(chain, offset, 1'b0)) begin
          measured        = offset;
          measured_invert = 1'b0;
        end else if (carries(chain, offset, 1'b1)) begin
          measured        = offset;
          measured_invert = 1'b1;
        end
      end
      if (measured < 0) begin
        $display("SCAN chain %0d length %0d measured none FAIL", chain, flops);
        failures++;
      end else if (measured != flops || measured_invert != invert) begin
        $display("SCAN chain %0d length %0d measured %0d inverting %0d FAIL", chain, flops, measured,
                 measured_invert);
        failures++;
      end else
        $display("SCAN chain %0d length %0d measured %0d inverting %0d PASS", chain, flops, measured,
                 measured_invert);
    end
    $display("SCAN DONE %0d edges %0d failures", edges, failures);
    end_shift();

    // SESSIONS
    // Every SRAM word is filled, the beam is written through the ports, and every flop takes a random
    // bit. After scan_en falls and the reset, every word must read as it was when the shift began.
    failing = 0;
    for (int session = 0; session < sessions; session++) begin
      int ported;
      int strobes_before;

      for (int macro = 0; macro < MACROS; macro++)
        for (int address = 0; address < ADDRESSES; address++)
          ram_write(macro, address, fill_word(session, macro, address));
      // The beam written through the ports must land in exactly its 48 words of the arrays.
      cache_write();
      func_idle(20);
      ported = 0;
      for (int macro = 0; macro < MACROS; macro++)
        for (int address = 0; address < ADDRESSES; address++) begin
          image[macro][address] = ram_read(macro, address);
          if (image[macro][address] !== fill_word(session, macro, address))
            ported++;
        end
      if (ported != WORDS) begin
        $display("SRAM ERROR session %0d: the cache writes through the ports changed %0d words of the arrays, not %0d",
                 session, ported, WORDS);
        $finish(0);
      end

      strobes_before = strobes;
      watching = 1'b1;
      scan_en  = 1'b1;
      for (int edge_no = 1; edge_no <= longest + 1; edge_no++) begin
        moment  = $sformatf("shift edge %0d", edge_no);
        scan_in = 16'($urandom());
        #(PERIOD_NS / 2.0);
        clk = 1'b1;
        #(PERIOD_NS / 2.0);
        clk = 1'b0;
      end
      end_shift();
      watching = 1'b0;
      changed = changed_words(session, "after the reset");
      if (changed || strobes != strobes_before)
        failing++;
      for (int macro = 0; macro < MACROS; macro++)
        for (int address = 0; address < ADDRESSES; address++)
          image[macro][address] = ram_read(macro, address);
      $display("SRAM session %0d: %0d words changed, %0d macro edges that write or have an unknown enable", session,
               changed, strobes - strobes_before);
    end

    // FIRST PASSES
    // The rx beats from r + 3, the first edge that takes one, pass through while the set is not
    // valid. A STATUS_READ and a COEF_READ of every word of the beam follow.
    for (int n = 0; n < FUNC_EDGES; n++) begin
      int taken;
      if (n % SPACING == 0 && n < PASSES * SPACING)
        func_edge(1'b0, 1'b1, rx_word(n), 1'b0, 1'b0, '0);
      else if (n == 4)
        func_edge(1'b0, 1'b0, '0, 1'b1, 1'b1, STATUS_READ);
      else if (n >= READ_FROM && (n - READ_FROM) % READ_STEP == 0 && (n - READ_FROM) / READ_STEP < WORDS)
        func_edge(1'b0, 1'b0, '0, 1'b1, 1'b1, header(OP_READ, (n - READ_FROM) / READ_STEP));
      else
        func_edge(1'b0, 1'b0, '0, 1'b0, 1'b0, '0);
      if ($isunknown({cx_tvalid, sts_tvalid}))
        func_flag($sformatf("edge r + %0d: TVALID unknown", n + 3));
      taken = n + 1 - CX_LATENCY;
      if (cx_tvalid === 1'b1) begin
        func_cx++;
        if (taken < 0 || taken % SPACING != 0 || taken >= PASSES * SPACING)
          func_flag($sformatf("cx beat at edge r + %0d, of no rx beat", n + 4));
        else if (cx_tdata !== rx_word(taken))
          func_flag($sformatf("cx data %h, not the rx data %h", cx_tdata, rx_word(taken)));
      end else if (cx_tdata !== '0)
        func_flag("cx_tdata not zero without a beat");
      if (sts_tvalid === 1'b1) begin
        reply_words.push_back(sts_tdata);
        if (sts_tlast === 1'b1)
          func_replies++;
      end else if (sts_tdata !== '0 || sts_tlast !== 1'b0)
        func_flag("sts_tdata or sts_tlast not zero without a beat");
    end
    if (func_cx != PASSES)
      func_flag($sformatf("%0d cx beats, expected %0d", func_cx, PASSES));
    if (reply_words.size() != 5 + 3 * WORDS || func_replies != 1 + WORDS)
      func_flag($sformatf("%0d reply beats in %0d replies, expected %0d in %0d", reply_words.size(), func_replies,
                          5 + 3 * WORDS, 1 + WORDS));
    else begin
      if (reply_words[0] !== STATUS_HEAD)
        func_flag($sformatf("status reply header %h", reply_words[0]));
      for (int index = 0; index < WORDS; index++) begin
        logic [31:0] head;
        logic [63:0] word;
        head = header(OP_READ, index);
        head[27:24] = 4'hA;
        word = cache_word(index);
        if (reply_words[5 + 3 * index] !== head || reply_words[6 + 3 * index] !== word[31:0]
            || reply_words[7 + 3 * index] !== word[63:32])
          func_flag($sformatf("COEF_READ of macro %0d row %0d: %h %h %h, expected %h %h", index / 8, index % 8,
                              reply_words[5 + 3 * index], reply_words[6 + 3 * index], reply_words[7 + 3 * index],
                              word[31:0], word[63:32]));
      end
    end
    $display("FUNC DONE %0d errors, %0d cx beats, %0d replies", func_errors, func_cx, func_replies);

    // The passes and reads write no SRAM word either.
    changed = changed_words(sessions - 1, "after the first passes");
    $display("SRAM DONE %0d sessions, %0d failing, %0d macros of %0d words, %0d words changed after the first passes",
             sessions, failing, MACROS, ADDRESSES, changed);
    $finish(0);
  end

endmodule
