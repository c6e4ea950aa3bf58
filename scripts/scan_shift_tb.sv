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

    if (!$value$plusargs("lengths=%s", list)) begin
      $display("SCAN ERROR no +lengths file");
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

    // SHIFT MODE
    clk        = 1'b0;
    rst_n      = 1'b1;
    tx_tvalid  = 1'b0;
    tx_tdata   = '0;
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
    $finish(0);
  end

endmodule
