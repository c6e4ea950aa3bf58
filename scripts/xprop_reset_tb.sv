// Four-state reset of natore_sic from an unknown state, with the shortest reset and the first beats.
`timescale 1ns/1ps

module xprop_reset_tb;

  localparam real PERIOD_NS    = 0.7407;
  localparam int  LEAD_EDGES   = 2;               // rst_n and the inputs unknown
  localparam int  RESET_EDGES  = 8;               // the specification's minimum
  localparam int  TAIL_EDGES   = 60;
  localparam int  CX_LATENCY   = 36;
  localparam int  MAX_REPORTS  = 20;

  localparam int  FIRST_LOW    = LEAD_EDGES + 1;  // s: first edge that samples rst_n low
  localparam int  RELEASE      = FIRST_LOW + RESET_EDGES;  // r: first edge that samples it high
  localparam int  FIRST_JUDGED = FIRST_LOW + 2;
  localparam int  LAST_EDGE    = RELEASE + 3 + CX_LATENCY + TAIL_EDGES;

  // a second reset of eight edges in the middle of a pass, after the first run
  localparam int  MID_PASS     = LAST_EDGE + 5;
  localparam int  MID_LOW      = MID_PASS + 20;
  localparam int  MID_RELEASE  = MID_LOW + RESET_EDGES;
  localparam int  MID_LAST     = MID_RELEASE + 3 + TAIL_EDGES;

  localparam logic [31:0] STATUS_READ = 32'h9C00_0000;   // STATUS_READ, no clear
  localparam logic [31:0] STATUS_HEAD = 32'h9A00_0000;
  localparam int          STATUS_BEATS = 5;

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

  // GATE ENABLES
  // The lanes' token and datapath gate enables, from a probe module that the check writes for
  // each view, since the netlist flattens the names.
  localparam int LANES        = 6;
  localparam int IDLE_FROM    = RELEASE + 3 + CX_LATENCY + 10;   // the first pass has drained

  logic [2*LANES-1:0] gate_enable;
  int                 gate_unknown;
  int                 gate_open;
  int                 gate_busy;      // edges of the first pass with a gate enable high
  int                 mid_unknown;
  int                 mid_open;
  int                 mid_busy;       // edges of the second pass before its reset with one high

  xprop_gate_probe gate_probe (.enable(gate_enable));

  int unknown_edges;
  bit unknown_start;
  int first_unknown;
  int traffic_errors;
  int cx_beats;
  int replies;
  int reply_beat;

  // rx data of the beat at edge e, different for every edge
  function automatic logic [127:0] rx_word(input int e);
    return {4{16'(e), 16'hA5C3 ^ 16'(e)}};
  endfunction

  function automatic bit unknown(input logic [127:0] value);
    return $isunknown(value);
  endfunction

  task automatic flag(input int e, input string text);
    traffic_errors++;
    if (traffic_errors <= MAX_REPORTS)
      $display("TRAFFIC edge %0d: %s", e, text);
  endtask

  // INPUT DRIVE
  // Inputs for edge e are set at the falling edge before it. Data is unknown while its TVALID is low.
  task automatic drive(input int e);
    rst_n      = (e < FIRST_LOW) ? 1'bx : (e < RELEASE) ? 1'b0 : 1'b1;
    tx_tvalid  = (e < FIRST_LOW) ? 1'bx : 1'b0;
    tx_tdata   = 'x;
    rx_tvalid  = (e < FIRST_LOW) ? 1'bx : 1'b0;
    rx_tdata   = 'x;
    cfg_tvalid = (e < FIRST_LOW) ? 1'bx : 1'b0;
    cfg_tlast  = 1'bx;
    cfg_tdata  = 'x;

    if (e > LAST_EDGE) begin
      rst_n = (e >= MID_LOW && e < MID_RELEASE) ? 1'b0 : 1'b1;
      if (e == MID_PASS || e == MID_PASS + 16) begin
        rx_tvalid = 1'b1;
        rx_tdata  = rx_word(e);
      end
      return;
    end

    // rx beats at r + 1 to r + 3, of which only the last is taken
    if (e >= RELEASE + 1 && e <= RELEASE + 3) begin
      rx_tvalid = 1'b1;
      rx_tdata  = rx_word(e);
    end

    // one-beat status requests at r + 2 and r + 3, of which only the last is taken
    if (e == RELEASE + 2 || e == RELEASE + 3) begin
      cfg_tvalid = 1'b1;
      cfg_tlast  = 1'b1;
      cfg_tdata  = STATUS_READ;
    end
  endtask

  // OUTPUT CHECKS
  // Values after edge e, read at the falling edge that follows it, as the next edge takes them.
  task automatic judge(input int e);
    string bad;
    bad = "";
    if (unknown(cx_tvalid))
      bad = {bad, " cx_tvalid"};
    if (unknown(sts_tvalid))
      bad = {bad, " sts_tvalid"};
    if (unknown(sts_tlast))
      bad = {bad, " sts_tlast"};
    if (cx_tvalid !== 1'b1 && unknown(cx_tdata))
      bad = {bad, " cx_tdata"};
    if (sts_tvalid !== 1'b1 && unknown(sts_tdata))
      bad = {bad, " sts_tdata"};
    if (e >= RELEASE + 3 && $isunknown(gate_enable)) begin
      gate_unknown++;
      if (gate_unknown <= MAX_REPORTS)
        $display("GATES after edge %0d unknown: %b", e, gate_enable);
    end else if (e >= RELEASE + 3 && e < IDLE_FROM && gate_enable != '0)
      gate_busy++;
    else if (e >= IDLE_FROM && gate_enable != '0) begin
      gate_open++;
      if (gate_open <= MAX_REPORTS)
        $display("GATES after edge %0d open in an idle block: %b", e, gate_enable);
    end
    if (bad != "") begin
      unknown_edges++;
      if (first_unknown < 0)
        first_unknown = e;
      if (unknown_edges <= MAX_REPORTS)
        $display("XPROP after edge %0d unknown:%s", e, bad);
    end
  endtask

  // After the reset in mid-pass no work is left, so every lane gate enable is known and low.
  task automatic judge_mid(input int e);
    if (e >= MID_PASS && e < MID_LOW && gate_enable != '0)
      mid_busy++;
    if (e < MID_RELEASE + 3)
      return;
    if ($isunknown(gate_enable)) begin
      mid_unknown++;
      if (mid_unknown <= MAX_REPORTS)
        $display("GATES after edge %0d, reset in mid-pass, unknown: %b", e, gate_enable);
    end else if (gate_enable != '0) begin
      mid_open++;
      if (mid_open <= MAX_REPORTS)
        $display("GATES after edge %0d, reset in mid-pass, open: %b", e, gate_enable);
    end
  endtask

  // FIRST BEATS
  // The cx beat of the rx beat at r + 3 is seen at edge r + 39; beats at r + 1 and r + 2 give none.
  task automatic traffic(input int e);
    int taken_at;
    taken_at = e + 1 - CX_LATENCY;
    if (cx_tvalid === 1'b1) begin
      cx_beats++;
      if (taken_at != RELEASE + 3)
        flag(e + 1, $sformatf("cx beat of an rx beat at edge %0d, release at %0d", taken_at, RELEASE));
      else if (cx_tdata !== rx_word(taken_at))
        flag(e + 1, $sformatf("cx data %h, not the rx data %h", cx_tdata, rx_word(taken_at)));
    end
    if (sts_tvalid === 1'b1) begin
      if (unknown(sts_tdata))
        flag(e + 1, "reply beat with unknown data");
      if (reply_beat == 0 && sts_tdata !== STATUS_HEAD)
        flag(e + 1, $sformatf("reply header %h", sts_tdata));
      if (sts_tlast !== (reply_beat == STATUS_BEATS - 1))
        flag(e + 1, $sformatf("sts_tlast %b at reply beat %0d", sts_tlast, reply_beat));
      reply_beat++;
      if (sts_tlast === 1'b1) begin
        replies++;
        reply_beat = 0;
      end
    end
  endtask

  initial begin
    unknown_edges  = 0;
    gate_unknown   = 0;
    gate_open      = 0;
    gate_busy      = 0;
    mid_unknown    = 0;
    mid_open       = 0;
    mid_busy       = 0;
    first_unknown  = -1;
    traffic_errors = 0;
    cx_beats       = 0;
    replies        = 0;
    reply_beat     = 0;
    clk            = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    drive(1);
    for (int e = 1; e <= MID_LAST; e++) begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      if (e == 1)
        unknown_start = $isunknown({cx_tvalid, sts_tvalid});
      if (e >= FIRST_JUDGED) begin
        if (e <= LAST_EDGE) begin
          judge(e);
          traffic(e);
        end else
          judge_mid(e);
      end
      drive(e + 1);
    end

    if (cx_beats != 1)
      flag(LAST_EDGE, $sformatf("%0d cx beats, expected the one of r+3", cx_beats));
    if (replies != 1)
      flag(LAST_EDGE, $sformatf("%0d status replies, expected the one of r+3", replies));
    $display("XPROP DONE start %s, edges %0d to %0d, %0d with an unknown output, first after edge %0d",
             unknown_start ? "unknown" : "known", FIRST_JUDGED, LAST_EDGE, unknown_edges, first_unknown);
    $display("GATES DONE %0d edges with an unknown lane gate enable from edge %0d, %0d with one open from edge %0d, %0d open before; reset in mid-pass %0d unknown, %0d open, %0d open before",
             gate_unknown, RELEASE + 3, gate_open, IDLE_FROM, gate_busy, mid_unknown, mid_open, mid_busy);
    $display("TRAFFIC DONE release at edge %0d, %0d cx beats, %0d replies, %0d errors", RELEASE, cx_beats,
             replies, traffic_errors);
    $finish(0);
  end

endmodule
