// Testbench of natore_sic with directed runs that drive the ports and react to replies and events.
`timescale 1ns/1ps

module natore_sic_directed_tb;

  localparam int STIM_DEPTH  = 1 << 16;
  localparam int CX_DEPTH    = 1 << 15;
  localparam int PROBE_DEPTH = 1024;      // the switch run of ECO 1 holds 440 probes
  localparam int REPLY_DEPTH = 4096;
  localparam int EVENT_DEPTH = 4096;      // and 1,851 switch events
  localparam int MAX_REPORTS = 40;        // default of +max_reports
  localparam int MAX_GROUPS  = 256;      // the switch run of ECO 1 has 211 probe groups
  localparam int NO_FIGURE   = 999;

  localparam logic [3:0] KIND_RST = 4'd1;
  localparam logic [3:0] KIND_TX  = 4'd2;
  localparam logic [3:0] KIND_RX  = 4'd3;
  localparam logic [3:0] KIND_CFG = 4'd4;

  // DUT PORTS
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

  // CASE FILES
  logic [31:0]  params    [16];
  logic [167:0] stim      [STIM_DEPTH];
  logic [175:0] cx_exp    [CX_DEPTH];
  logic [207:0] probe_exp [PROBE_DEPTH];
  logic [359:0] reply_exp [REPLY_DEPTH];
  logic [103:0] switch_exp[EVENT_DEPTH];
  logic [103:0] error_exp [EVENT_DEPTH];

  int n_stim, n_cx, n_probe, n_reply, n_switch, n_error;
  int end_edge, window_from, window_to;

  // BENCH STATE
  string test_name;
  string folder;
  real   period_ns;
  int    edge_no;
  int    errors;
  int    max_reports;
  int    stim_index;
  int    cx_index;
  int    reply_index;
  int    switch_index;
  int    error_index;
  int    reset_low;
  int    reset_high;
  bit    in_reply;
  int    reply_beat;
  int    cx_beats;
  int    sts_beats;

  // probe beats that matched the alternative set instead of the expected one
  bit probe_seen      [PROBE_DEPTH];
  bit probe_alt_match [PROBE_DEPTH];
  int probe_next;

  // per cx beat: 0 not seen, 1 matched, 2 mismatched
  logic [1:0] cx_result [CX_DEPTH];

  task automatic report(input string text);
    errors++;
    if (errors <= max_reports)
      $display("MISMATCH edge %0d: %s", edge_no + 1, text);
  endtask

  // FILE LOADING
  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    if (!$value$plusargs("max_reports=%d", max_reports))
      max_reports = MAX_REPORTS;
    folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < 16; i++)
      params[i] = '0;
    $readmemh({folder, "params.hex"}, params);
    n_stim      = int'(params[0]);
    n_cx        = int'(params[1]);
    n_probe     = int'(params[2]);
    n_reply     = int'(params[3]);
    n_switch    = int'(params[4]);
    n_error     = int'(params[5]);
    end_edge    = int'(params[6]);
    window_from = int'(params[7]);
    window_to   = int'(params[8]);
    if (end_edge <= 0 || n_stim <= 0 || n_stim > STIM_DEPTH || n_cx > CX_DEPTH || n_probe > PROBE_DEPTH
        || n_reply > REPLY_DEPTH || n_switch > EVENT_DEPTH || n_error > EVENT_DEPTH) begin
      $display("case %s cannot be read (params %0d %0d %0d %0d %0d %0d %0d)", test_name, n_stim, n_cx,
               n_probe, n_reply, n_switch, n_error, end_edge);
      $display("BENCH FAIL");
      $finish(0);
    end
    $readmemh({folder, "stim.hex"}, stim, 0, n_stim - 1);
    if (n_cx > 0)
      $readmemh({folder, "cx.hex"}, cx_exp, 0, n_cx - 1);
    if (n_probe > 0)
      $readmemh({folder, "probe.hex"}, probe_exp, 0, n_probe - 1);
    if (n_reply > 0)
      $readmemh({folder, "reply.hex"}, reply_exp, 0, n_reply - 1);
    if (n_switch > 0)
      $readmemh({folder, "switch.hex"}, switch_exp, 0, n_switch - 1);
    if (n_error > 0)
      $readmemh({folder, "error.hex"}, error_exp, 0, n_error - 1);
    for (int i = 0; i < n_cx; i++)
      cx_result[i] = 2'd0;
  endtask

  // INPUT DRIVE
  // Inputs change at the falling edge, so a beat for edge e is stable at the e-th rising edge.
  task automatic drive(input int e);
    tx_tvalid  = 1'b0;
    rx_tvalid  = 1'b0;
    cfg_tvalid = 1'b0;
    cfg_tlast  = 1'b0;
    while (stim_index < n_stim && int'(stim[stim_index][167:136]) == e) begin
      case (stim[stim_index][135:132])
        KIND_RST: begin
          rst_n = stim[stim_index][0];
          if (!stim[stim_index][0])
            reset_low = e;
          else
            reset_high = e;
        end
        KIND_TX: begin
          tx_tvalid = 1'b1;
          tx_tdata  = stim[stim_index][95:0];
        end
        KIND_RX: begin
          rx_tvalid = 1'b1;
          rx_tdata  = stim[stim_index][127:0];
        end
        KIND_CFG: begin
          cfg_tvalid = 1'b1;
          cfg_tlast  = stim[stim_index][128];
          cfg_tdata  = stim[stim_index][31:0];
        end
        default: report($sformatf("unknown stimulus line %0d", stim_index));
      endcase
      stim_index++;
    end
`ifdef OPERAND_HOLD
    hold_track(e);
`endif
  endtask

  // OUTPUT CHECKS
  // Outputs are sampled at the falling edge before rising edge e, which is when they are taken.
  task automatic check_reset(input int e);
    if (reset_low > 0 && e >= reset_low + 3 && (reset_high < reset_low || e <= reset_high + 2)) begin
      if (cx_tvalid !== 1'b0 || cx_tdata !== '0 || sts_tvalid !== 1'b0 || sts_tlast !== 1'b0
          || sts_tdata !== '0)
        report($sformatf("output not low during reset: cx_tvalid %b sts_tvalid %b sts_tlast %b sts_tdata %h",
                         cx_tvalid, sts_tvalid, sts_tlast, sts_tdata));
    end
  endtask

  task automatic check_idle_zero();
    if (cx_tvalid === 1'b0 && cx_tdata !== '0)
      report($sformatf("cx_tdata %h while cx_tvalid is low", cx_tdata));
    if (sts_tvalid === 1'b0 && (sts_tdata !== '0 || sts_tlast !== 1'b0))
      report($sformatf("sts_tdata %h sts_tlast %b while sts_tvalid is low", sts_tdata, sts_tlast));
    if ($isunknown(cx_tvalid) || $isunknown(sts_tvalid))
      report("TVALID unknown");
  endtask

  task automatic check_cx(input int e);
    while (cx_index < n_cx && int'(cx_exp[cx_index][175:144]) < e) begin
      report($sformatf("missing cx beat due at edge %0d", int'(cx_exp[cx_index][175:144])));
      cx_result[cx_index] = 2'd2;
      cx_index++;
    end
    if (cx_tvalid === 1'b1) begin
      cx_beats++;
      if (cx_index < n_cx && int'(cx_exp[cx_index][175:144]) == e) begin
        if (cx_exp[cx_index][136] && cx_tdata !== cx_exp[cx_index][127:0]) begin
          report($sformatf("cx rx edge %0d: expected %h got %h", e - 36, cx_exp[cx_index][127:0], cx_tdata));
          cx_result[cx_index] = 2'd2;
        end else
          cx_result[cx_index] = 2'd1;
        cx_index++;
      end else
        report($sformatf("unexpected cx beat %h", cx_tdata));
    end else if (cx_index < n_cx && int'(cx_exp[cx_index][175:144]) == e) begin
      report($sformatf("missing cx beat of rx edge %0d", e - 36));
      cx_result[cx_index] = 2'd2;
      cx_index++;
    end
  endtask

  function automatic logic [31:0] reply_field(input int index, input int beat, input bit mask);
    int base;
    base = mask ? 159 - 32 * beat : 319 - 32 * beat;
    return reply_exp[index][base -: 32];
  endfunction

  // An optional event (merged into an earlier one, or cut by a reset) is passed over when the
  // event seen does not match it.
  function automatic bit event_matches(input logic [103:0] line, input logic [31:0] data);
    return ((data ^ line[71:40]) & line[39:8]) == 0;
  endfunction

  task automatic check_event(input int e, input logic [31:0] data);
    logic [103:0] line;
    if (data[31:28] == 4'hE) begin
      while (switch_index < n_switch && switch_exp[switch_index][0] && !event_matches(switch_exp[switch_index], data))
        switch_index++;
      if (switch_index >= n_switch) begin
        report($sformatf("unexpected switch-done event %h", data));
        return;
      end
      line = switch_exp[switch_index];
      switch_index++;
    end else begin
      while (error_index < n_error && error_exp[error_index][0] && !event_matches(error_exp[error_index], data))
        error_index++;
      if (error_index >= n_error) begin
        report($sformatf("unexpected error event %h", data));
        return;
      end
      line = error_exp[error_index];
      error_index++;
      // a later raise whose bits this event already carries was merged into it, if it came first
      while (error_index < n_error && error_exp[error_index][0] && int'(error_exp[error_index][103:72]) <= e
             && (error_exp[error_index][71:40] & error_exp[error_index][39:8] & ~data) == 0)
        error_index++;
    end
    if (e < int'(line[103:72]))
      report($sformatf("event %h before its cause at edge %0d", data, int'(line[103:72])));
    if (!event_matches(line, data))
      report($sformatf("event expected %h (mask %h) got %h", line[71:40], line[39:8], data));
    if (sts_tlast !== 1'b1)
      report("event beat without sts_tlast");
  endtask

  // Outputs are low from edge s + 3 and the reset empties the event registers, so an event raised
  // before the reset that has not gone out by then never will. An optional one is passed over here,
  // so that it cannot stand for the next event with the same bits after the release.
  task automatic drop_cut_events(input int s);
    while (switch_index < n_switch && int'(switch_exp[switch_index][103:72]) < s + 3) begin
      if (!switch_exp[switch_index][0])
        report($sformatf("switch-done event due from edge %0d not sent before the reset at edge %0d",
                         int'(switch_exp[switch_index][103:72]), s));
      switch_index++;
    end
    while (error_index < n_error && int'(error_exp[error_index][103:72]) < s + 3) begin
      if (!error_exp[error_index][0])
        report($sformatf("error event due from edge %0d not sent before the reset at edge %0d",
                         int'(error_exp[error_index][103:72]), s));
      error_index++;
    end
  endtask

  task automatic check_sts(input int e);
    int beats;
    logic [31:0] expected;
    logic [31:0] mask;
    if (sts_tvalid !== 1'b1)
      return;
    sts_beats++;
    if (!in_reply) begin
      if (sts_tdata[31:28] == 4'hE || sts_tdata[31:28] == 4'hF) begin
        check_event(e, sts_tdata);
        return;
      end
      if (reply_index >= n_reply) begin
        report($sformatf("unexpected sts beat %h", sts_tdata));
        return;
      end
      in_reply   = 1'b1;
      reply_beat = 0;
      if (e < int'(reply_exp[reply_index][359:328]))
        report($sformatf("reply %0d before its request", reply_index));
    end
    beats    = int'(reply_exp[reply_index][327:320]);
    expected = reply_field(reply_index, reply_beat, 1'b0);
    mask     = reply_field(reply_index, reply_beat, 1'b1);
    if (((sts_tdata ^ expected) & mask) != 0 || $isunknown(sts_tdata & mask))
      report($sformatf("reply %0d beat %0d: expected %h (mask %h) got %h", reply_index, reply_beat,
                       expected, mask, sts_tdata));
    if (sts_tlast !== (reply_beat == beats - 1))
      report($sformatf("reply %0d beat %0d: sts_tlast %b", reply_index, reply_beat, sts_tlast));
    reply_beat++;
    if (reply_beat == beats || sts_tlast === 1'b1) begin
      in_reply = 1'b0;
      reply_index++;
    end
  endtask

  // FIGURES
  task automatic print_figures();
    int best_tag;
    int tag_beats   [256];
    bit tag_clean   [256];
    int group_best  [MAX_GROUPS];
    int group_worst_old [MAX_GROUPS];
    bit group_used  [MAX_GROUPS];
    int worst;
    for (int t = 0; t < 256; t++) begin
      tag_beats[t] = 0;
      tag_clean[t] = 1'b1;
    end
    for (int i = 0; i < n_cx; i++) begin
      int tag;
      tag = int'(cx_exp[i][135:128]);
      if (tag != 0) begin
        tag_beats[tag]++;
        if (cx_result[i] != 2'd1 || !cx_exp[i][137] || !cx_exp[i][136])
          tag_clean[tag] = 1'b0;
      end
    end
    best_tag = NO_FIGURE;
    for (int t = 255; t > 0; t--) begin
      if (tag_beats[t] > 0) begin
        $display("rx spacing %0d: %0d beats, %s", t, tag_beats[t], tag_clean[t] ? "all cancelled" : "not all cancelled");
        if (tag_clean[t])
          best_tag = t;
      end
    end
    if (best_tag != NO_FIGURE || test_name == "workload")
      $display("FIGURE sample_cycles %0d", best_tag);

    for (int g = 0; g < MAX_GROUPS; g++) begin
      group_used[g]      = 1'b0;
      group_best[g]      = NO_FIGURE;
      group_worst_old[g] = -1;
    end
    // a probe shows the new set when the DUT matched the expected set that is new, or the alternative of an old one
    for (int i = 0; i < n_probe; i++) begin
      int index;
      int command;
      int group;
      int distance;
      bit expects_new;
      bit shows_new;
      logic [127:0] seen;
      index       = int'(probe_exp[i][207:176]);
      command     = int'(probe_exp[i][175:144]);
      group       = int'(probe_exp[i][143:136]) % MAX_GROUPS;
      expects_new = probe_exp[i][128];
      distance    = int'(cx_exp[index][175:144]) - 36 - command;
      group_used[group] = 1'b1;
      if (cx_result[index] == 2'd1)
        shows_new = expects_new;
      else
        shows_new = 1'b0;
      if (probe_seen[i] && probe_alt_match[i])
        shows_new = !expects_new;
      if (shows_new) begin
        if (distance < group_best[group])
          group_best[group] = distance;
      end else if (distance > group_worst_old[group])
        group_worst_old[group] = distance;
    end
    worst = -1;
    for (int g = 0; g < MAX_GROUPS; g++) begin
      int latency;
      if (!group_used[g])
        continue;
      latency = group_best[g] > group_worst_old[g] ? group_best[g] : NO_FIGURE;
      $display("switch latency, probe group %0d: %0d edges", g, latency);
      if (latency > worst)
        worst = latency;
    end
    if (worst >= 0)
      $display("FIGURE switch_cycles %0d", worst);
    if (window_to > window_from) begin
      $display("FIGURE window_from_ns %0.1f", (window_from - 0.5) * period_ns);
      $display("FIGURE window_to_ns %0.1f", (window_to - 0.5) * period_ns);
    end
  endtask

  task automatic check_probe(input int e);
    while (probe_next < n_probe) begin
      int index;
      index = int'(probe_exp[probe_next][207:176]);
      if (int'(cx_exp[index][175:144]) > e)
        break;
      if (int'(cx_exp[index][175:144]) == e && cx_tvalid === 1'b1) begin
        probe_seen[probe_next]      = 1'b1;
        probe_alt_match[probe_next] = (cx_tdata === probe_exp[probe_next][127:0]);
        if (probe_alt_match[probe_next])
          $display("probe at rx edge %0d: the DUT used the %s set", e - 36,
                   probe_exp[probe_next][128] ? "older" : "newer");
      end
      probe_next++;
    end
  endtask

`ifdef OPERAND_HOLD
  // OPERAND HOLD
  // The work of each lane is rebuilt here from the ports, by the rules of the specification:
  // passes and their slots, stream enables, set valid, LMS update, and the reloads of beam
  // switches. An operand register of a lane may change only at an edge that this schedule
  // gives it work.
  localparam int HOLD_LANES = 6;
  localparam int HOLD_RING  = 64;
  localparam int HOLD_MAX   = 8;
  localparam int HOLD_LAG   = 2;

  logic [HOLD_LANES-1:0][55:0] lane_multiply;    // w_operand, x_fetched
  logic [HOLD_LANES-1:0][31:0] lane_gradient;    // e8_fetched, x8_fetched
  logic [HOLD_LANES-1:0][243:0] lane_interpolate; // capture inputs, difference_weight, difference

  for (genvar i = 0; i < HOLD_LANES; i++) begin : g_hold_probe
    assign lane_multiply[i]    = {dut.g_lane[i].u_lane.w_operand, dut.g_lane[i].u_lane.x_fetched};
    assign lane_gradient[i]    = {dut.g_lane[i].u_lane.e8_fetched, dut.g_lane[i].u_lane.x8_fetched};
    assign lane_interpolate[i] = {dut.g_lane[i].u_lane.capture_weight, dut.g_lane[i].u_lane.capture_even_a,
                                  dut.g_lane[i].u_lane.capture_odd_a, dut.g_lane[i].u_lane.capture_even_b,
                                  dut.g_lane[i].u_lane.capture_odd_b, dut.g_lane[i].u_lane.difference_weight,
                                  dut.g_lane[i].u_lane.difference};
  end

  logic [HOLD_LANES-1:0][55:0] seen_multiply;
  logic [HOLD_LANES-1:0][31:0] seen_gradient;
  logic [HOLD_LANES-1:0][243:0] seen_interpolate;
  logic [HOLD_LANES-1:0] work_multiply [HOLD_RING];
  logic [HOLD_LANES-1:0] work_gradient [HOLD_RING];
  bit                    work_reload   [HOLD_RING];

  // tracked state of the block
  bit          hold_rst_n;
  int          hold_accept;
  int          hold_from;      // first edge judged
  logic [3:0]  hold_streams;
  bit          hold_lms;
  int          pending_edge   [$];
  logic [3:0]  pending_streams[$];
  bit          pending_lms    [$];
  logic [31:0] packet      [$];
  logic [31:0] lut_word    [256];
  bit          lut_known   [256];
  int          set_number;
  bit          set_valid;
  int          last_pass;
  int          kept_beats  [$];
  int          pass_count;
  int          older_set   [2];
  bit          older_valid [2];
  logic [3:0]  older_streams[2];

  // switches in progress: the full one first, then the queued ones
  int switch_count;
  bit switch_full   [HOLD_MAX];
  int switch_start  [HOLD_MAX];
  int switch_swap   [HOLD_MAX];
  int switch_reload [HOLD_MAX];
  bit switch_good   [HOLD_MAX];
  int switch_id     [HOLD_MAX];
  int switch_next_id;
  int unserved_edge [$];
  int unserved_id   [$];

  // IDLE LANE CLOCKS
  // A lane's token clock may pulse only in a pass window, and its datapath clock only in the slots
  // and drain of a pass, a switch window, a WORK_READ or a reset. The windows are rebuilt from the
  // ports like the work above.
  // The bounds follow the specification. The token gates close L + c_last + 4 edges after the
  // pass start, and the review case allows them a drain of p = 3 edges beyond that. A lane's
  // datapath loads its operands two edges after its last fetch, and three stages and the edge that
  // clears the last valid bit follow. The switch window ends seven edges after the last row write
  // (swap + 2 for a full switch, swap + 13 for a queued one). The documents give no edge for the
  // lanes' part of a WORK_READ, so its window is the four edges after its last beat, or after the
  // last swap pending then, that the RTL was measured to take.
  localparam int TOKEN_TAIL    = 4 + 3;
  localparam int DRAIN_EDGES   = 2 + 3 + 1;
  localparam int SWITCH_TAIL   = 7;
  localparam int ACCESS_TAIL   = 4;

  int token_pulses    [HOLD_LANES];
  int datapath_pulses [HOLD_LANES];
  int seen_token      [HOLD_LANES];
  int seen_datapath   [HOLD_LANES];
  int token_until;
  int datapath_until  [HOLD_LANES];
  int idle_token_excess;
  int idle_datapath_excess;
  int idle_judged;

  for (genvar i = 0; i < HOLD_LANES; i++) begin : g_clock_probe
    always @(posedge dut.g_lane[i].u_lane.token_clk)
      token_pulses[i]++;
    always @(posedge dut.g_lane[i].u_lane.gclk)
      datapath_pulses[i]++;
  end

  task automatic open_datapath(input int last_edge);
    for (int i = 0; i < HOLD_LANES; i++)
      if (datapath_until[i] < last_edge)
        datapath_until[i] = last_edge;
  endtask

  int hold_checked;
  int hold_idle;
  int changes_multiply;
  int changes_gradient;
  int changes_reload;

  // A lookup word that no packet wrote may be good, so it counts as good here.
  function automatic bit lookup_good(input int beam);
    logic [31:0] word;
    if (!lut_known[beam])
      return 1'b1;
    word = lut_word[beam];
    return word[28] && word[31:29] == {^word[28:26], ^word[25:10], ^word[9:0]} && word[25:10] <= 16'h8000;
  endfunction

  function automatic bit header_good(input logic [31:0] head, input int beats);
    logic [3:0] check;
    int expected;
    check = head[31:28] ^ head[3:0] ^ head[7:4] ^ head[11:8] ^ head[15:12] ^ head[19:16] ^ head[23:20] ^ 4'b0101;
    case (head[31:28])
      4'h4:    expected = 2;
      4'h6:    expected = 3;
      4'h0, 4'h1, 4'h2, 4'h3, 4'h5, 4'h7, 4'h8, 4'h9: expected = 1;
      default: expected = 0;
    endcase
    return check == head[27:24] && beats == expected;
  endfunction

  task automatic hold_reset_state();
    hold_streams = 4'hF;
    hold_lms     = 1'b0;
    pending_edge.delete();
    pending_streams.delete();
    pending_lms.delete();
    packet.delete();
    set_number = 0;
    set_valid  = 1'b0;
    last_pass  = -1000;
    kept_beats.delete();
    pass_count = 0;
    switch_count = 0;
    unserved_edge.delete();
    unserved_id.delete();
  endtask

  task automatic hold_beam(input int e, input int beam);
    int s;
    int gap;
    s = switch_count - 1;
    if (switch_count == 1 && switch_full[0] && e <= switch_start[0] + 10) begin
      switch_good[0] = lookup_good(beam);
    end else if (switch_count > 0 && !switch_full[s] && e + 6 <= switch_reload[s]) begin
      switch_good[s] = lookup_good(beam);
    end else if (switch_count > 0) begin
      if (switch_count == HOLD_MAX) begin
        report("operand hold: more switches in progress than the bench follows");
        return;
      end
      gap = switch_full[s] ? 10 : 16;
      switch_full[switch_count]   = 1'b0;
      switch_start[switch_count]  = e;
      switch_swap[switch_count]   = (switch_swap[s] + gap > e + 13) ? switch_swap[s] + gap : e + 13;
      switch_reload[switch_count] = switch_swap[switch_count] - 7;
      switch_good[switch_count]   = lookup_good(beam);
      switch_id[switch_count]     = switch_next_id++;
      s = switch_count;
      switch_count++;
    end else begin
      switch_full[0]   = 1'b1;
      switch_start[0]  = e;
      switch_swap[0]   = e + 34;
      switch_reload[0] = e + 16;
      switch_good[0]   = lookup_good(beam);
      switch_id[0]     = switch_next_id++;
      s = 0;
      switch_count = 1;
    end
    unserved_edge.push_back(e);
    unserved_id.push_back(switch_id[s]);
    for (int k = 0; k < switch_count; k++)
      open_datapath(switch_swap[k] + (switch_full[k] ? 2 : 13) + SWITCH_TAIL);
  endtask

  task automatic hold_packet(input int e);
    logic [31:0] head;
    logic [31:0] word;
    head = packet[0];
    if (!header_good(head, packet.size()))
      return;
    case (head[31:28])
      4'h1: hold_beam(e, int'(head[7:0]));
      4'h8: open_datapath((switch_count > 0 ? switch_swap[switch_count - 1] : e) + ACCESS_TAIL);
      4'h3: begin
        pending_edge.push_back(e + 2);
        pending_streams.push_back(head[3:0]);
        pending_lms.push_back(head[4]);
      end
      4'h4: begin
        word = packet[1];
        if (!(word[26] && !((word[25:10] == 16'h0 && !word[27]) || (word[25:10] == 16'h8000 && word[27])))) begin
          lut_word[head[7:0]]  = word;
          lut_known[head[7:0]] = 1'b1;
        end
      end
      default: ;
    endcase
  endtask

  // A pass of rx edge t fetches slot c in lane i at edge t + 2 + c + i or later. The operand
  // registers load HOLD_LAG edges after that edge, the same in every slot and lane, and are held
  // to exactly that edge. At six lanes slot c holds the taps of stream c / 4.
  task automatic hold_pass(input int t);
    bit         frozen;
    logic [3:0] update;
    int         slot;
    int         stream;
    int         last_slot;
    frozen = 1'b0;
    foreach (unserved_edge[k])
      if (t >= unserved_edge[k] + 2)
        frozen = 1'b1;
    update = '0;
    if (pass_count >= 2 && hold_lms && set_valid && !frozen && older_valid[1] && older_set[1] == set_number)
      update = hold_streams & older_streams[1];
    last_slot = 0;
    for (int r = 0; r < 4; r++)
      if (set_valid && hold_streams[r])
        last_slot = 4 * r + 3;
    if (token_until < t + HOLD_LANES + last_slot + TOKEN_TAIL)
      token_until = t + HOLD_LANES + last_slot + TOKEN_TAIL;
    for (int i = 0; i < HOLD_LANES; i++)
      if (datapath_until[i] < t + 2 + last_slot + i + DRAIN_EDGES)
        datapath_until[i] = t + 2 + last_slot + i + DRAIN_EDGES;
    for (slot = 0; slot < 16; slot++) begin
      stream = slot / 4;
      if (!set_valid || !hold_streams[stream])
        continue;
      for (int i = 0; i < HOLD_LANES; i++) begin
        work_multiply[(t + 2 + HOLD_LAG + slot + i) % HOLD_RING][i] = 1'b1;
        if (update[stream])
          work_gradient[(t + 2 + HOLD_LAG + slot + i) % HOLD_RING][i] = 1'b1;
      end
    end
    older_set[1]     = older_set[0];
    older_valid[1]   = older_valid[0];
    older_streams[1] = older_streams[0];
    older_set[0]     = set_number;
    older_valid[0]   = set_valid;
    older_streams[0] = hold_streams;
    pass_count++;
  endtask

  // Inputs of edge e, as drive() has set them.
  task automatic hold_track(input int e);
    if (!rst_n && (hold_rst_n || e == 1)) begin
      // work in flight may go on until the synchronised reset acts at e + 3, and so may a reload
      // that starts before then
      for (int s = 0; s < switch_count; s++)
        if (switch_good[s] && switch_reload[s] >= e && switch_reload[s] <= e + 2)
          for (int d = switch_reload[s] + 1; d <= e + 3; d++)
            work_reload[d % HOLD_RING] = 1'b1;
      for (int d = 4; d < HOLD_RING; d++) begin
        work_multiply[(e + d) % HOLD_RING] = '0;
        work_gradient[(e + d) % HOLD_RING] = '0;
        work_reload[(e + d) % HOLD_RING]   = 1'b0;
      end
      hold_reset_state();
      hold_accept = 1 << 30;
      token_until = e + 4;
      open_datapath(e + 4);
      if (hold_from == 0)
        hold_from = e + 4;
    end else if (rst_n && !hold_rst_n)
      hold_accept = e + 3;
    hold_rst_n = rst_n;
    if (!rst_n) begin
      token_until = e + 4;
      open_datapath(e + 4);
    end
    if (!rst_n || e < hold_accept)
      return;

    while (pending_edge.size() > 0 && pending_edge[0] <= e) begin
      hold_streams = pending_streams.pop_front();
      hold_lms     = pending_lms.pop_front();
      void'(pending_edge.pop_front());
    end

    // swap and reload of the switches
    for (int s = 0; s < switch_count; s++) begin
      if (switch_reload[s] == e && switch_good[s])
        for (int d = 1; d <= 20; d++)
          work_reload[(e + d) % HOLD_RING] = 1'b1;
    end
    if (switch_count > 0 && switch_swap[0] == e) begin
      set_number++;
      set_valid = switch_good[0];
      for (int k = unserved_id.size() - 1; k >= 0; k--)
        if (unserved_id[k] == switch_id[0]) begin
          unserved_id.delete(k);
          unserved_edge.delete(k);
        end
      for (int s = 1; s < switch_count; s++) begin
        switch_full[s - 1]   = switch_full[s];
        switch_start[s - 1]  = switch_start[s];
        switch_swap[s - 1]   = switch_swap[s];
        switch_reload[s - 1] = switch_reload[s];
        switch_good[s - 1]   = switch_good[s];
        switch_id[s - 1]     = switch_id[s];
      end
      switch_count--;
    end

    if (cfg_tvalid) begin
      packet.push_back(cfg_tdata);
      if (cfg_tlast) begin
        hold_packet(e);
        packet.delete();
      end
    end

    if (rx_tvalid) begin
      while (kept_beats.size() > 0 && kept_beats[0] < e - 34)
        void'(kept_beats.pop_front());
      if (kept_beats.size() < 4) begin
        kept_beats.push_back(e);
        if (e - last_pass > 15) begin
          last_pass = e;
          hold_pass(e);
        end
      end
    end
  endtask

  // Values after rising edge e against those after edge e - 1.
  task automatic hold_check(input int e);
    logic [HOLD_LANES-1:0] multiply;
    logic [HOLD_LANES-1:0] gradient;
    bit                    reload;
    multiply = work_multiply[e % HOLD_RING];
    gradient = work_gradient[e % HOLD_RING];
    reload   = work_reload[e % HOLD_RING];
    // From an unknown start state nothing is judged before the first reset has acted.
    if (hold_from > 0 && e >= hold_from) begin
      for (int i = 0; i < HOLD_LANES; i++) begin
        hold_checked++;
        if (!multiply[i])
          hold_idle++;
        if (lane_multiply[i] !== seen_multiply[i]) begin
          changes_multiply++;
          if (!multiply[i])
            report($sformatf("operand hold: lane %0d w_operand/x_fetched changed at edge %0d, which fetches no tap of an enabled stream with a valid set there", i, e));
        end
        if (lane_gradient[i] !== seen_gradient[i]) begin
          changes_gradient++;
          if (!gradient[i])
            report($sformatf("operand hold: lane %0d e8_fetched/x8_fetched changed at edge %0d, which has no LMS update there", i, e));
        end
        if (lane_interpolate[i] !== seen_interpolate[i]) begin
          changes_reload++;
          if (!reload)
            report($sformatf("operand hold: lane %0d interpolator capture or difference changed at edge %0d, outside every reload", i, e));
        end
      end
    end
    if (hold_from > 0 && e >= hold_from) begin
      idle_judged++;
      for (int i = 0; i < HOLD_LANES; i++) begin
        if (token_pulses[i] != seen_token[i] && e > token_until) begin
          if (e - token_until > idle_token_excess)
            idle_token_excess = e - token_until;
          report($sformatf("idle clock: lane %0d token clock pulsed at edge %0d, %0d edges after its last pass window", i, e, e - token_until));
        end
        if (datapath_pulses[i] != seen_datapath[i] && e > datapath_until[i]) begin
          if (e - datapath_until[i] > idle_datapath_excess)
            idle_datapath_excess = e - datapath_until[i];
          report($sformatf("idle clock: lane %0d datapath clock pulsed at edge %0d, %0d edges after its last work", i, e, e - datapath_until[i]));
        end
      end
    end
    for (int i = 0; i < HOLD_LANES; i++) begin
      seen_token[i]    = token_pulses[i];
      seen_datapath[i] = datapath_pulses[i];
    end
    work_multiply[e % HOLD_RING] = '0;
    work_gradient[e % HOLD_RING] = '0;
    work_reload[e % HOLD_RING]   = 1'b0;
    seen_multiply    = lane_multiply;
    seen_gradient    = lane_gradient;
    seen_interpolate = lane_interpolate;
  endtask

  task automatic hold_init();
    for (int k = 0; k < HOLD_RING; k++) begin
      work_multiply[k] = '0;
      work_gradient[k] = '0;
      work_reload[k]   = 1'b0;
    end
    for (int b = 0; b < 256; b++)
      lut_known[b] = 1'b0;
    hold_rst_n       = 1'b1;
    hold_accept      = 1 << 30;
    hold_from        = 0;
    switch_next_id   = 0;
    hold_checked     = 0;
    hold_idle        = 0;
    changes_multiply = 0;
    changes_gradient = 0;
    changes_reload   = 0;
    token_until      = 0;
    idle_token_excess    = 0;
    idle_datapath_excess = 0;
    idle_judged          = 0;
    for (int i = 0; i < HOLD_LANES; i++) begin
      token_pulses[i]    = 0;
      datapath_pulses[i] = 0;
      seen_token[i]      = 0;
      seen_datapath[i]   = 0;
      datapath_until[i]  = 0;
    end
    hold_reset_state();
  endtask
`endif

  // DIRECTED RUNS
  // These runs drive the ports from the bench itself, with no case files, and react to what the
  // block sends. Stimulus for edge e is set at the falling edge before it, as drive() does. They
  // are kept out of the sign-off bench, whose file and cases are locked.
  localparam int REPLY_WAIT  = 120;       // edges from a request to its last beat before it counts as lost
  localparam int EVENT_WAIT  = 100;       // edges from a swap to its switch-done event before it counts as lost
  localparam int DIRECTED_EDGES = 400000;

  // edges from a swap to its switch-done event, with sts idle and at the latest
  localparam int FULL_EVENT_IDLE     = 4;
  localparam int FULL_EVENT_LATEST   = 8;
  localparam int QUEUED_EVENT_IDLE   = 14;
  localparam int QUEUED_EVENT_LATEST = 18;

  // the waits of a read in the core: a COEF_READ behind a switch, a WORK_READ for the rows of a reload
  localparam int FULL_COEF_WAIT   = 2;
  localparam int QUEUED_COEF_WAIT = 16;
  localparam int FULL_WORK_WAIT   = 11;
  localparam int QUEUED_WORK_WAIT = 25;

  localparam logic [3:0] OP_BEAM        = 4'h1;
  localparam logic [3:0] OP_LUT_WRITE   = 4'h4;
  localparam logic [3:0] OP_LUT_READ    = 4'h5;
  localparam logic [3:0] OP_COEF_WRITE  = 4'h6;
  localparam logic [3:0] OP_COEF_READ   = 4'h7;
  localparam logic [3:0] OP_WORK_READ   = 4'h8;
  localparam logic [3:0] OP_STATUS_READ = 4'h9;

  // swaps since the last reset, from the commands by the rules of Beam switch; index 0 is the
  // state after reset
  int          swap_edge    [$];
  int          swap_command [$];
  bit          swap_queued  [$];
  logic [7:0]  swap_id      [$];
  int          swap_event   [$];
  int          swap_accesses[$];
  int          events_seen;

  // read requests in order, and the replies received
  logic [31:0]      request_head [$];
  int               request_edge [$];
  bit               request_ahead[$];       // a reply was ahead of it
  int               request_beats[$];       // sts beats before its edge
  bit               request_switch[$];
  logic [4:0][31:0] reply_words  [$];
  logic [31:0]      reply_head   [$];
  int               reply_edge   [$];       // of the header beat
  int               header_edge;
  int               last_header;            // of the reply that await_reply returned last
  logic [4:0][31:0] reply_now;
  int               reply_count;
  bit               host_in_reply;
  int               last_sts_edge;
  int               sts_beat_count;

  // the host's copy of the lookup words and cache words that it wrote
  logic [31:0] lut_shadow [256];
  logic [63:0] cache_shadow [int];

  // figures, each taken while sts sends nothing else
  int most_full_event;
  int most_queued_event;
  int merged_events;
  int most_quiet_header [2][16];     // no switch in progress, or one in progress at the request
  int quiet_reads       [2][16];

  function automatic int now();
    return edge_no + 1;
  endfunction

  function automatic logic [31:0] header(input logic [3:0] opcode, input logic [23:0] arg);
    logic [3:0] check;
    check = opcode ^ arg[3:0] ^ arg[7:4] ^ arg[11:8] ^ arg[15:12] ^ arg[19:16] ^ arg[23:20] ^ 4'b0101;
    return {opcode, check, arg};
  endfunction

  // good lookup word with write-back off
  function automatic logic [31:0] lookup_word(input int even_slot, input int odd_slot, input logic [15:0] weight);
    logic [31:0] word;
    word = '0;
    word[4:0]   = 5'(even_slot);
    word[9:5]   = 5'(odd_slot);
    word[25:10] = weight;
    word[28]    = 1'b1;
    word[31:29] = {^word[28:26], ^word[25:10], ^word[9:0]};
    return word;
  endfunction

  // tap t of cached beam b names both: Q = {t, b}, I = {b, t}
  function automatic logic [31:0] tap_word(input int beam, input int tap);
    return {8'(tap), 8'(beam), 8'(beam), 8'(tap)};
  endfunction

  function automatic logic [23:0] coef_arg(input int beam, input int macro, input int word);
    return {9'd0, 3'(word), 1'b0, 3'(macro), 8'(beam)};
  endfunction

  function automatic int reply_beats(input logic [3:0] opcode);
    case (opcode)
      OP_LUT_READ:    return 2;
      OP_COEF_READ:   return 3;
      OP_WORK_READ:   return 2;
      OP_STATUS_READ: return 5;
      default:        return 0;
    endcase
  endfunction

  // edges from a read request to its reply header with sts idle
  function automatic int header_edges(input logic [3:0] opcode);
    case (opcode)
      OP_STATUS_READ: return 3;
      OP_LUT_READ:    return 6;
      OP_COEF_READ:   return 7;
      default:        return 8;
    endcase
  endfunction

  // The latest edge for the header of a read of edge p with sts idle: a COEF_READ waits for the
  // reload reads of every switch commanded before it, and a WORK_READ for the rows of a reload
  // whose swap comes before it is served, again for each later swap in that wait.
  function automatic int header_latest(input logic [3:0] opcode, input int p);
    int latest;
    latest = p + header_edges(opcode);
    for (int k = 1; k < swap_edge.size(); k++) begin
      if (opcode == OP_COEF_READ && swap_command[k] < p && swap_edge[k] + (swap_queued[k] ? QUEUED_COEF_WAIT :
          FULL_COEF_WAIT) > latest)
        latest = swap_edge[k] + (swap_queued[k] ? QUEUED_COEF_WAIT : FULL_COEF_WAIT);
      if (opcode == OP_WORK_READ && swap_edge[k] < latest && swap_edge[k] + (swap_queued[k] ? QUEUED_WORK_WAIT :
          FULL_WORK_WAIT) > latest)
        latest = swap_edge[k] + (swap_queued[k] ? QUEUED_WORK_WAIT : FULL_WORK_WAIT);
    end
    return latest;
  endfunction

  function automatic string opcode_name(input logic [3:0] opcode);
    case (opcode)
      OP_BEAM:        return "BEAM";
      OP_LUT_WRITE:   return "LUT_WRITE";
      OP_LUT_READ:    return "LUT_READ";
      OP_COEF_WRITE:  return "COEF_WRITE";
      OP_COEF_READ:   return "COEF_READ";
      OP_WORK_READ:   return "WORK_READ";
      OP_STATUS_READ: return "STATUS_READ";
      default:        return $sformatf("opcode %h", opcode);
    endcase
  endfunction

  task automatic host_clear();
    swap_edge.delete();
    swap_command.delete();
    swap_queued.delete();
    swap_id.delete();
    swap_event.delete();
    swap_accesses.delete();
    swap_edge.push_back(0);
    swap_command.push_back(0);
    swap_queued.push_back(1'b0);
    swap_id.push_back(8'd0);
    swap_event.push_back(0);
    swap_accesses.push_back(0);
    events_seen = 0;
    request_head.delete();
    request_edge.delete();
    request_ahead.delete();
    request_beats.delete();
    request_switch.delete();
    reply_words.delete();
    reply_head.delete();
    reply_edge.delete();
    host_in_reply = 1'b0;
  endtask

  // SWITCH-DONE AND ERROR EVENTS
  task automatic host_event(input int e, input logic [31:0] data);
    int    count;
    int    last;
    string kind;
    int    idle;
    int    latest;
    if (data[31:28] == 4'hF) begin
      report($sformatf("error event %h", data));
      return;
    end
    last  = swap_edge.size() - 1;
    count = events_seen + int'((data[15:12] - 4'(events_seen)) & 4'hF);
    if (count == events_seen) begin
      report($sformatf("switch-done event %h repeats swap count %0d", data, events_seen));
      return;
    end
    if (count > last || swap_edge[count] > e) begin
      report($sformatf("switch-done event %h before its swap", data));
      return;
    end
    if (data[27:16] != 12'd0 || data[11:9] != 3'd0 || data[8] !== 1'b1 || data[7:0] !== swap_id[count])
      report($sformatf("switch-done event: expected beam ID %0d, set valid, swap count %0d, got %h",
                       swap_id[count], count % 16, data));
    if (count > events_seen + 1) begin
      merged_events++;
      report($sformatf("switch-done event %h carries the swaps of edges %0d to %0d", data, swap_edge[events_seen + 1],
                       swap_edge[count]));
    end
    for (int k = events_seen + 1; k <= count; k++)
      swap_event[k] = e;
    if (swap_queued[count]) begin
      kind   = "queued";
      idle   = QUEUED_EVENT_IDLE;
      latest = QUEUED_EVENT_LATEST;
    end else begin
      kind   = "full";
      idle   = FULL_EVENT_IDLE;
      latest = FULL_EVENT_LATEST;
    end
    if (e > swap_edge[count] + latest)
      report($sformatf("switch-done event of the %s swap at edge %0d taken %0d edges after it", kind, swap_edge[count],
                       e - swap_edge[count]));
    if (count == events_seen + 1 && last_sts_edge < swap_edge[count]) begin
      if (e != swap_edge[count] + idle)
        report($sformatf("switch-done event of the %s swap at edge %0d taken %0d edges after it with sts idle", kind,
                         swap_edge[count], e - swap_edge[count]));
      if (swap_queued[count] && e - swap_edge[count] > most_queued_event)
        most_queued_event = e - swap_edge[count];
      if (!swap_queued[count] && e - swap_edge[count] > most_full_event)
        most_full_event = e - swap_edge[count];
    end
    events_seen = count;
  endtask

  // REPLIES
  task automatic host_reply_beat(input int e, input logic [31:0] data);
    int latest;
    if (!host_in_reply) begin
      while (request_head.size() > 1 && data !== {request_head[0][31:28], 4'hA, request_head[0][23:0]}
             && data === {request_head[1][31:28], 4'hA, request_head[1][23:0]}) begin
        report($sformatf("no reply to %s %h of edge %0d", opcode_name(request_head[0][31:28]), request_head[0],
                         request_edge[0]));
        void'(request_head.pop_front());
        void'(request_edge.pop_front());
        void'(request_ahead.pop_front());
        void'(request_beats.pop_front());
        void'(request_switch.pop_front());
      end
      if (request_head.size() == 0) begin
        report($sformatf("unexpected sts beat %h", data));
        return;
      end
      if (data !== {request_head[0][31:28], 4'hA, request_head[0][23:0]})
        report($sformatf("reply header to %s of edge %0d: expected %h got %h", opcode_name(request_head[0][31:28]),
                         request_edge[0], {request_head[0][31:28], 4'hA, request_head[0][23:0]}, data));
      // The header comes after the core's wait, then after the reply ahead of it, later by each sts
      // beat sent since the request.
      latest = header_latest(request_head[0][31:28], request_edge[0]);
      if (request_ahead[0] && header_edge > latest)
        latest = header_edge;
      latest += sts_beat_count - request_beats[0];
      if (e < request_edge[0] + header_edges(request_head[0][31:28]) || e > latest)
        report($sformatf("reply header to %s of edge %0d taken %0d edges after it, expected %0d to %0d",
                         opcode_name(request_head[0][31:28]), request_edge[0], e - request_edge[0],
                         header_edges(request_head[0][31:28]), latest - request_edge[0]));
      if (!request_ahead[0] && sts_beat_count == request_beats[0]) begin
        quiet_reads[request_switch[0]][request_head[0][31:28]]++;
        if (e - request_edge[0] > most_quiet_header[request_switch[0]][request_head[0][31:28]])
          most_quiet_header[request_switch[0]][request_head[0][31:28]] = e - request_edge[0];
      end
      host_in_reply = 1'b1;
      header_edge   = e;
      reply_count   = 0;
      reply_now     = '0;
    end
    reply_now[reply_count] = data;
    reply_count++;
    if (sts_tlast !== (reply_count == reply_beats(request_head[0][31:28])))
      report($sformatf("reply to %s of edge %0d beat %0d: sts_tlast %b", opcode_name(request_head[0][31:28]),
                       request_edge[0], reply_count - 1, sts_tlast));
    if (sts_tlast === 1'b1 || reply_count == reply_beats(request_head[0][31:28])) begin
      reply_words.push_back(reply_now);
      reply_head.push_back(request_head[0]);
      reply_edge.push_back(header_edge);
      void'(request_head.pop_front());
      void'(request_edge.pop_front());
      void'(request_ahead.pop_front());
      void'(request_beats.pop_front());
      void'(request_switch.pop_front());
      host_in_reply = 1'b0;
    end
  endtask

  task automatic host_watch(input int e);
    if (sts_tvalid !== 1'b1)
      return;
    if (!host_in_reply && (sts_tdata[31:28] == 4'hE || sts_tdata[31:28] == 4'hF)) begin
      host_event(e, sts_tdata);
      if (sts_tlast !== 1'b1)
        report("event beat without sts_tlast");
    end else
      host_reply_beat(e, sts_tdata);
    last_sts_edge = e;
    sts_beat_count++;
  endtask

  // The clock and the monitor run in their own process, so that a wait for an edge stays small
  // wherever a sequence inlines it.
  bit   directed_clock;
  event directed_edge;

  always begin
    wait (directed_clock);
    #(period_ns / 2.0);
    clk = 1'b1;
    edge_no++;
    #(period_ns / 2.0);
    clk = 1'b0;
    cfg_tvalid = 1'b0;
    cfg_tlast  = 1'b0;
    cfg_tdata  = '0;
    if (edge_no + 1 >= 4) begin
      check_reset(edge_no + 1);
      check_idle_zero();
      if (reset_low + 3 == edge_no + 1)
        host_in_reply = 1'b0;
      if (cx_tvalid === 1'b1)
        report($sformatf("cx beat %h with no rx beat", cx_tdata));
      host_watch(edge_no + 1);
    end
    ->directed_edge;
  end

  // One edge: the inputs set for edge now() are taken, then the outputs for the next edge are read.
  task automatic step();
    @(directed_edge);
  endtask

  task automatic idle_until(input int e);
    if (now() > e)
      report($sformatf("bench: edge %0d asked for at edge %0d", e, now()));
    while (now() < e)
      step();
  endtask

  // PACKETS
  // The last beat is taken at now() + beats - 1. A beat taken at s or s + 1 of a reset does nothing.
  task automatic host_packet(input logic [31:0] head, input logic [31:0] first, input logic [31:0] second);
    int beats;
    int e;
    case (head[31:28])
      OP_LUT_WRITE:  beats = 2;
      OP_COEF_WRITE: beats = 3;
      default:       beats = 1;
    endcase
    e = now() + beats - 1;
    case (head[31:28])
      OP_BEAM:       host_beam(e, head[7:0]);
      OP_LUT_WRITE:  lut_shadow[head[7:0]] = first;
      OP_COEF_WRITE: begin
        cache_shadow[int'(head[14:0])] = {second, first};
        host_access(e);
      end
      OP_COEF_READ: host_access(e);
      default: ;
    endcase
    if (reply_beats(head[31:28]) > 0) begin
      request_ahead.push_back(request_head.size() > 0 || host_in_reply);
      request_beats.push_back(sts_beat_count - (sts_tvalid === 1'b1 ? 1 : 0));
      request_switch.push_back(events_seen < swap_edge.size() - 1);
      request_head.push_back(head);
      request_edge.push_back(e);
    end
    cfg_tvalid = 1'b1;
    cfg_tlast  = beats == 1;
    cfg_tdata  = head;
    step();
    if (beats > 1) begin
      cfg_tvalid = 1'b1;
      cfg_tlast  = beats == 2;
      cfg_tdata  = first;
      step();
    end
    if (beats > 2) begin
      cfg_tvalid = 1'b1;
      cfg_tlast  = 1'b1;
      cfg_tdata  = second;
      step();
    end
  endtask

  // Swap edge of a command at edge e: a full switch when none is in progress, else a queued one.
  // The directed runs send no command that replaces a target or waits behind a queued switch.
  task automatic host_beam(input int e, input logic [7:0] id);
    int last;
    int swap;
    bit queued;
    last = swap_edge.size() - 1;
    if (last == 0 || e >= swap_edge[last]) begin
      swap   = e + 34;
      queued = 1'b0;
    end else if (!swap_queued[last] && e > swap_command[last] + 10) begin
      swap   = swap_edge[last] + 10 > e + 13 ? swap_edge[last] + 10 : e + 13;
      queued = 1'b1;
    end else begin
      report($sformatf("bench: BEAM at edge %0d replaces a target or waits behind a queued switch", e));
      swap   = e + 34;
      queued = 1'b0;
    end
    swap_edge.push_back(swap);
    swap_command.push_back(e);
    swap_queued.push_back(queued);
    swap_id.push_back(id);
    swap_event.push_back(0);
    swap_accesses.push_back(0);
  endtask

  // The host rule: at most one cache access between a BEAM command and its switch-done event.
  task automatic host_access(input int e);
    for (int k = events_seen + 1; k < swap_edge.size(); k++)
      if (swap_command[k] < e) begin
        swap_accesses[k]++;
        if (swap_accesses[k] > 1)
          report($sformatf("bench: second cache access at edge %0d after the BEAM of edge %0d before its event", e,
                           swap_command[k]));
      end
  endtask

  task automatic send_beam(input int id);
    host_packet(header(OP_BEAM, 24'(id)), '0, '0);
  endtask

  task automatic send_coef_write(input int beam, input int macro, input int word, input logic [63:0] value);
    host_packet(header(OP_COEF_WRITE, coef_arg(beam, macro, word)), value[31:0], value[63:32]);
  endtask

  task automatic send_read(input logic [3:0] opcode, input logic [23:0] arg);
    host_packet(header(opcode, arg), '0, '0);
  endtask

  // Waits for the reply to the oldest read whose reply has not been taken; a lost one gives zeros.
  task automatic await_reply(output logic [4:0][31:0] words, output logic [31:0] head);
    int from;
    from = now();
    while (reply_words.size() == 0 && now() < from + REPLY_WAIT)
      step();
    if (reply_words.size() == 0) begin
      if (request_head.size() > 0 && !host_in_reply) begin
        report($sformatf("no reply to %s %h of edge %0d within %0d edges", opcode_name(request_head[0][31:28]),
                         request_head[0], request_edge[0], REPLY_WAIT));
        head = request_head[0];
        void'(request_head.pop_front());
        void'(request_edge.pop_front());
        void'(request_ahead.pop_front());
        void'(request_beats.pop_front());
        void'(request_switch.pop_front());
      end else begin
        report("bench: no reply awaited");
        head = '0;
      end
      words       = '0;
      last_header = now();
      return;
    end
    words       = reply_words.pop_front();
    head        = reply_head.pop_front();
    last_header = reply_edge.pop_front();
  endtask

  task automatic await_event(input int swap);
    while (events_seen < swap && now() < swap_edge[swap] + EVENT_WAIT)
      step();
    if (events_seen < swap)
      report($sformatf("no switch-done event for the swap at edge %0d within %0d edges", swap_edge[swap], EVENT_WAIT));
  endtask

  task automatic check_coef(input int beam, input int macro, input int word);
    logic [4:0][31:0] words;
    logic [31:0]      head;
    int               key;
    send_read(OP_COEF_READ, coef_arg(beam, macro, word));
    await_reply(words, head);
    key = int'(coef_arg(beam, macro, word));
    if (!cache_shadow.exists(key))
      return;
    if ({words[2], words[1]} !== cache_shadow[key])
      report($sformatf("COEF_READ of beam %0d macro %0d word %0d: expected %h got %h", beam, macro, word,
                       cache_shadow[key], {words[2], words[1]}));
  endtask

  task automatic check_lut(input int address);
    logic [4:0][31:0] words;
    logic [31:0]      head;
    send_read(OP_LUT_READ, 24'(address));
    await_reply(words, head);
    if (words[1] !== lut_shadow[address])
      report($sformatf("LUT_READ of %0d: expected %h got %h", address, lut_shadow[address], words[1]));
  endtask

  // Every sticky bit and drop counter must still be zero.
  task automatic check_status();
    logic [4:0][31:0] words;
    logic [31:0]      head;
    send_read(OP_STATUS_READ, 24'd0);
    await_reply(words, head);
    if (words[1][15:0] != 16'd0 || words[3][31:16] != 16'd0 || words[4][15:0] != 16'd0)
      report($sformatf("status: sticky bits %h, bad_packet %0d, read_drop %0d, access_drop %0d", words[1][15:0],
                       words[3][31:16], words[4][7:0], words[4][15:8]));
  endtask

  task automatic fill_beam(input int beam);
    for (int word = 0; word < 8; word++)
      for (int macro = 0; macro < 6; macro++)
        send_coef_write(beam, macro, word, {tap_word(beam, 12 * word + macro + 6), tap_word(beam, 12 * word + macro)});
  endtask

  // Opening reset at edges 1 to 8, so r = 9 and the first beat is taken at r + 3.
  task automatic host_open();
    rst_n       = 1'b0;
    reset_low   = 1;
    reset_high  = 0;
    host_clear();
    for (int a = 0; a < 256; a++)
      lut_shadow[a] = 'x;
    idle_until(9);
    rst_n      = 1'b1;
    reset_high = 9;
    idle_until(12);
  endtask

  // An rst_n low at edges s to s + 7 and high from r = s + 8; the caller's packet beats at s and
  // s + 1 go with it.
  task automatic host_reset(input logic [31:0] beat_s, input bit valid_s, input bit last_s,
                            input logic [31:0] beat_next, input bit valid_next);
    int s;
    s = now();
    rst_n      = 1'b0;
    reset_low  = s;
    cfg_tvalid = valid_s;
    cfg_tlast  = last_s;
    cfg_tdata  = valid_s ? beat_s : '0;
    step();
    cfg_tvalid = valid_next;
    cfg_tlast  = valid_next;
    cfg_tdata  = valid_next ? beat_next : '0;
    step();
    idle_until(s + 8);
    rst_n      = 1'b1;
    reset_high = s + 8;
    host_clear();
    idle_until(s + 11);
  endtask

  // ACCESS AFTER THE SWITCH-DONE EVENT
  // A full switch alone, or a full switch and a queued one, with one cache access while they run
  // and another in the edge after the last switch-done event. Under the host rule no access may be
  // dropped, every read is answered in packet order and every written word reads back.
  localparam int FIRST_AFTER_COMMAND = 0;
  localparam int FIRST_AFTER_EVENT   = 1;

  // the waiting access, then the access after the event
  localparam int WRITE_THEN_READ  = 0;
  localparam int WRITE_THEN_WRITE = 1;
  localparam int READ_THEN_WRITE  = 2;

  int access_cases;
  int access_late;
  int access_failed [2][29][2];   // by switch kind, second command and first access
  int access_tried  [2][29][2];

  task automatic event_access_case(input bit queued, input int second, input int first_mode, input int gap,
                                   input int order);
    int               c;
    int               anchor;
    int               beam;
    int               macro;
    int               word;
    int               last;
    logic [63:0]      value;
    logic [63:0]      old_value;
    logic [4:0][31:0] words;
    logic [31:0]      head;
    int               errors_before;
    errors_before = errors;
    beam   = 10 + access_cases % 2;
    macro  = access_cases % 6;
    word   = (access_cases / 6) % 8;
    value  = {16'hA000 | 16'(access_cases), 16'h0001, 16'hB000 | 16'(access_cases), 16'h0001};
    old_value = cache_shadow[int'(coef_arg(beam, macro, word))];

    c = now();
    send_beam(queued ? 2 : 1 + access_cases % 2);
    anchor = c;
    if (queued) begin
      idle_until(c + second);
      send_beam(1);
      anchor = c + second;
    end
    last = swap_edge.size() - 1;

    // the access that waits behind the switches
    if (first_mode == FIRST_AFTER_EVENT) begin
      await_event(last - 1);
      anchor = swap_event[last - 1];
    end
    idle_until(anchor + 1 + gap);
    if (order == READ_THEN_WRITE)
      send_read(OP_COEF_READ, coef_arg(beam, macro, word));
    else
      send_coef_write(beam, macro, word, value);

    // the access in the edge after the last event
    await_event(last);
    if (now() > swap_event[last] + 1)
      access_late++;
    else
      idle_until(swap_event[last] + 1);
    if (order == WRITE_THEN_READ) begin
      send_read(OP_COEF_READ, coef_arg(beam, macro, word));
      await_reply(words, head);
      if ({words[2], words[1]} !== value)
        report($sformatf("COEF_READ in the edge after the event of the swap at edge %0d: expected %h got %h",
                         swap_edge[last], value, {words[2], words[1]}));
    end else
      send_coef_write(beam, macro, word, ~value);
    if (order == READ_THEN_WRITE) begin
      await_reply(words, head);
      if ({words[2], words[1]} !== old_value)
        report($sformatf("COEF_READ behind the switch of edge %0d: expected %h got %h", swap_command[last], old_value,
                         {words[2], words[1]}));
    end
    check_coef(beam, macro, word);
    access_tried[queued][second][first_mode]++;
    if (errors > errors_before)
      access_failed[queued][second][first_mode]++;
    access_cases++;
    idle_until(now() + 4);
  endtask

  task automatic run_event_access();
    host_open();
    send_lut_word(1, lookup_word(0, 0, 16'h0));
    send_lut_word(2, lookup_word(1, 1, 16'h0));
    for (int beam = 0; beam < 4; beam++)
      fill_beam(beam);
    fill_beam(10);
    fill_beam(11);

    // full switch, an access at every edge up to the swap
    for (int gap = 0; gap < 33; gap++)
      for (int order = WRITE_THEN_READ; order <= READ_THEN_WRITE; order++)
        event_access_case(1'b0, 0, FIRST_AFTER_COMMAND, gap, order);

    // queued behind a full switch at 11 to 28 edges, the waiting access after the second command or
    // after the full switch's event
    for (int second = 11; second <= 28; second++)
      for (int first_mode = FIRST_AFTER_COMMAND; first_mode <= FIRST_AFTER_EVENT; first_mode++)
        for (int gap = 0; gap < 8; gap++)
          for (int order = WRITE_THEN_READ; order <= READ_THEN_WRITE; order++)
            event_access_case(1'b1, second, first_mode, gap, order);
    $display("event access: %0d cases, %0d with the first access sent after the last event", access_cases,
             access_late);
    $display("full switch, first access 1 to 33 edges after the command: %0d of %0d cases failed",
             access_failed[0][0][0], access_tried[0][0][0]);
    for (int second = 11; second <= 28; second++)
      $display("queued %0d edges behind: %0d of %0d cases failed with the first access after the second command, %0d of %0d after the full switch's event",
               second, access_failed[1][second][0], access_tried[1][second][0], access_failed[1][second][1],
               access_tried[1][second][1]);
    check_status();
  endtask

  task automatic send_lut_word(input int address, input logic [31:0] word);
    host_packet(header(OP_LUT_WRITE, 24'(address)), word, '0);
  endtask

  // WORK_READ ACROSS A SWAP
  // Cached beams 0, 2, 4 and 6 behind lookup IDs 1 to 4 (weight 0, LMS and write-back off, no rx
  // beats), so a tap names its set. A WORK_READ of every tap is sent at every edge from three
  // before the swap (before the full swap ahead of a queued one) to three past the switch-done
  // event, in a pair with the tap 48 away one edge later. It must return the tap of the old or of
  // the new set, and after the event the new one.
  int work_id;
  int work_cases;
  int work_failed [64][8];        // by request edge from the last swap (+ 16) and row

  function automatic logic [31:0] set_tap(input int swap, input int tap);
    if (swap == 0)
      return '0;
    return tap_word(2 * (int'(swap_id[swap]) - 1), tap);
  endfunction

  // Allowed: every set active at an edge from the request q to the reply header h, and the one
  // before the set active at q while the switch-done event of that swap has not been seen before q.
  function automatic bit work_allowed(input int q, input int h, input int tap, input logic [31:0] data);
    int active;
    int newest;
    active = 0;
    newest = 0;
    for (int k = 1; k < swap_edge.size(); k++) begin
      if (swap_edge[k] <= q)
        active = k;
      if (swap_edge[k] <= h)
        newest = k;
    end
    if (active > 0 && !(swap_event[active] > 0 && swap_event[active] < q))
      active--;
    for (int k = active; k <= newest; k++)
      if (data === set_tap(k, tap))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string work_sets(input int q, input int tap);
    string text;
    text = "";
    for (int k = swap_edge.size() - 1; k >= 0 && k >= swap_edge.size() - 3; k--)
      text = {text, $sformatf(" %h (swap %0d at edge %0d, event at %0d)", set_tap(k, tap), k, swap_edge[k],
                              swap_event[k])};
    return text;
  endfunction

  task automatic work_check(input int q, input int h, input int tap, input logic [31:0] data);
    int offset;
    offset = q - swap_edge[swap_edge.size() - 1] + 16;
    if (!work_allowed(q, h, tap, data) && offset >= 0 && offset < 64)
      work_failed[offset][tap / 12]++;
    if (!work_allowed(q, h, tap, data))
      report($sformatf("WORK_READ of tap %0d at edge %0d: got %h, sets%s", tap, q, data, work_sets(q, tap)));
  endtask

  task automatic work_case(input bit queued, input int offset, input int tap, input int second,
                           inout int most_offset);
    int               c;
    int               last;
    int               q;
    int               partner;
    int               after;
    logic [4:0][31:0] words;
    logic [31:0]      head;
    c = now();
    work_id = work_id % 4 + 1;
    send_beam(work_id);
    if (queued) begin
      idle_until(c + second);
      work_id = work_id % 4 + 1;
      send_beam(work_id);
    end
    last    = swap_edge.size() - 1;
    q       = swap_edge[last] + offset;
    partner = (tap + 48) % 96;
    idle_until(q);
    send_read(OP_WORK_READ, 24'(tap));
    send_read(OP_WORK_READ, 24'(partner));
    await_reply(words, head);
    work_check(q, last_header, tap, words[1]);
    await_reply(words, head);
    work_check(q + 1, last_header, partner, words[1]);

    await_event(last);
    after = swap_event[last] + 1 > now() ? swap_event[last] + 1 : now();
    idle_until(after);
    send_read(OP_WORK_READ, 24'((tap + 24) % 96));
    await_reply(words, head);
    if (words[1] !== set_tap(last, (tap + 24) % 96))
      report($sformatf("WORK_READ of tap %0d at edge %0d after the switch-done event of edge %0d: expected %h got %h",
                       (tap + 24) % 96, after, swap_event[last], set_tap(last, (tap + 24) % 96), words[1]));
    if (swap_event[last] - swap_edge[last] + 3 > most_offset)
      most_offset = swap_event[last] - swap_edge[last] + 3;
    work_cases++;
    idle_until(now() + 2);
  endtask

  task automatic run_work_read(input bit queued);
    int most_offset;
    host_open();
    for (int id = 1; id <= 4; id++)
      send_lut_word(id, lookup_word(id - 1, 0, 16'h0));
    for (int beam = 0; beam < 8; beam += 2)
      fill_beam(beam);
    fill_beam(1);
    work_id = 0;

    // the first set after reset is not valid, so one switch goes ahead of the sweep
    send_beam(4);
    work_id = 4;
    await_event(1);
    idle_until(now() + 2);

    most_offset = 3;
    for (int offset = queued ? -13 : -3; offset <= most_offset; offset++)
      for (int tap = 0; tap < 96; tap++)
        work_case(queued, offset, tap, 11 + work_cases % 18, most_offset);
    $display("work read: %0d cases, requests up to %0d edges after the swap", work_cases, most_offset + 1);
    for (int offset = 0; offset < 64; offset++) begin
      string rows;
      rows = "";
      for (int row = 0; row < 8; row++)
        if (work_failed[offset][row] > 0)
          rows = {rows, $sformatf(" %0d (%0d)", row, work_failed[offset][row])};
      if (rows != "")
        $display("WORK_READ at swap %s %0d: wrong set in rows%s", offset < 16 ? "-" : "+",
                 offset < 16 ? 16 - offset : offset - 16, rows);
    end
    check_status();
  endtask

  // WRITE AT THE START OF A RESET
  // A LUT_WRITE or COEF_WRITE whose last beat is taken at s or s + 1 is ignored, so the old word
  // reads back after the release.
  task automatic reset_write_case(input bit coef, input int ending, input int index);
    int          address;
    int          beam;
    int          macro;
    int          word;
    logic [31:0] old_lut;
    logic [31:0] new_lut;
    logic [63:0] value;
    logic [31:0] head;
    int          errors_before;
    address = 16 + index;
    beam    = 20 + index % 2;
    macro   = index % 6;
    word    = index % 8;
    old_lut = lookup_word(index, index + 1, 16'(index));
    new_lut = lookup_word(index + 8, index + 9, 16'h4000);
    value   = {16'hC000 | 16'(index), 16'h0002, 16'hD000 | 16'(index), 16'h0002};
    if (coef) begin
      send_coef_write(beam, macro, word, value);
      check_coef(beam, macro, word);
      head = header(OP_COEF_WRITE, coef_arg(beam, macro, word));
      if (ending == 0) begin
        cfg_tvalid = 1'b1;
        cfg_tdata  = head;
        step();
        cfg_tvalid = 1'b1;
        cfg_tdata  = ~value[31:0];
        step();
        host_reset(~value[63:32], 1'b1, 1'b1, '0, 1'b0);
      end else begin
        cfg_tvalid = 1'b1;
        cfg_tdata  = head;
        step();
        host_reset(~value[31:0], 1'b1, 1'b0, ~value[63:32], 1'b1);
      end
      errors_before = errors;
      check_coef(beam, macro, word);
    end else begin
      send_lut_word(address, old_lut);
      check_lut(address);
      head = header(OP_LUT_WRITE, 24'(address));
      if (ending == 0) begin
        cfg_tvalid = 1'b1;
        cfg_tdata  = head;
        step();
        host_reset(new_lut, 1'b1, 1'b1, '0, 1'b0);
      end else
        host_reset(head, 1'b1, 1'b0, new_lut, 1'b1);
      errors_before = errors;
      check_lut(address);
    end
    if (errors > errors_before)
      $display("reset write: %s ending at s + %0d, case %0d, carried out", opcode_name(coef ? OP_COEF_WRITE : OP_LUT_WRITE),
               ending, index);
    idle_until(now() + 4);
  endtask

  task automatic run_reset_write();
    host_open();
    for (int index = 0; index < 6; index++)
      for (int coef = 0; coef < 2; coef++)
        for (int ending = 0; ending < 2; ending++)
          reset_write_case(coef[0], ending, index);
    check_status();
  endtask

  task automatic directed_figures();
    int most;
    for (int busy = 0; busy < 2; busy++) begin
      string state;
      if (busy)
        state = "switch";
      else
        state = "idle";
      most = 0;
      for (int op = 0; op < 16; op++)
        if (quiet_reads[busy][op] > 0) begin
          $display("read to reply header with sts idle, %s, %s: %0d reads, at most %0d edges", opcode_name(4'(op)),
                   state, quiet_reads[busy][op], most_quiet_header[busy][op]);
          if (most_quiet_header[busy][op] > most)
            most = most_quiet_header[busy][op];
        end
      $display("FIGURE read_to_header_%s_edges %0d", state, most);
    end
    if (most_full_event >= 0)
      $display("FIGURE full_swap_to_event_edges %0d", most_full_event);
    if (most_queued_event >= 0)
      $display("FIGURE queued_swap_to_event_edges %0d", most_queued_event);
    $display("switch-done events that carried more than one swap: %0d", merged_events);
  endtask

  task automatic run_directed();
    clk        = 1'b0;
    tx_tvalid  = 1'b0;
    tx_tdata   = '0;
    rx_tvalid  = 1'b0;
    rx_tdata   = '0;
    cfg_tvalid = 1'b0;
    cfg_tlast  = 1'b0;
    cfg_tdata  = '0;
    scan_en    = 1'b0;
    scan_in    = '0;
    directed_clock    = 1'b1;
    last_sts_edge     = 0;
    sts_beat_count    = 0;
    most_full_event   = -1;
    most_queued_event = -1;
    merged_events     = 0;
    access_cases      = 0;
    access_late       = 0;
    work_cases        = 0;
    for (int busy = 0; busy < 2; busy++)
      for (int op = 0; op < 16; op++) begin
        most_quiet_header[busy][op] = 0;
        quiet_reads[busy][op]       = 0;
      end
    if (test_name == "event_access")
      run_event_access();
    else if (test_name == "work_read_full")
      run_work_read(1'b0);
    else if (test_name == "work_read_queued")
      run_work_read(1'b1);
    else
      run_reset_write();
    idle_until(now() + 8);
    if (request_head.size() > 0 || host_in_reply)
      report($sformatf("%0d replies never came", request_head.size()));
    if (events_seen < swap_edge.size() - 1)
      report($sformatf("%0d switch-done events never came", swap_edge.size() - 1 - events_seen));
    directed_figures();
    $display("run %s: %0d edges, %0d mismatches", test_name, edge_no, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  function automatic bit directed_run(input string name);
    return name == "event_access" || name == "work_read_full" || name == "work_read_queued" || name == "reset_write";
  endfunction

  // CASE REPLAY
  task automatic run_cases();
    load_case();
`ifdef OPERAND_HOLD
    hold_init();
`endif
    for (int i = 0; i < PROBE_DEPTH; i++) begin
      probe_seen[i]      = 1'b0;
      probe_alt_match[i] = 1'b0;
    end
    $display("run %s: %0d edges, %0d cx beats, %0d replies, %0d events expected", test_name, end_edge, n_cx,
             n_reply, n_switch + n_error);
    drive(1);
    while (edge_no < end_edge) begin
      #(period_ns / 2.0);
      clk = 1'b1;
      edge_no++;
      #(period_ns / 2.0);
      clk = 1'b0;
`ifdef OPERAND_HOLD
      hold_check(edge_no);
`endif
      // nothing is judged before the reset has acted
      if (edge_no + 1 >= 4) begin
        check_reset(edge_no + 1);
        check_idle_zero();
        if (reset_low + 3 == edge_no + 1) begin
          in_reply = 1'b0;
          drop_cut_events(reset_low);
        end
        check_probe(edge_no + 1);
        check_cx(edge_no + 1);
        check_sts(edge_no + 1);
      end
      drive(edge_no + 1);
    end

    if (cx_index < n_cx)
      report($sformatf("%0d cx beats never came", n_cx - cx_index));
    if (reply_index < n_reply || in_reply)
      report($sformatf("%0d replies never came", n_reply - reply_index));
    while (switch_index < n_switch && switch_exp[switch_index][0])
      switch_index++;
    while (error_index < n_error && error_exp[error_index][0])
      error_index++;
    if (switch_index < n_switch)
      report($sformatf("%0d switch-done events never came, the first due from edge %0d", n_switch - switch_index,
                       int'(switch_exp[switch_index][103:72])));
    if (error_index < n_error)
      report($sformatf("%0d error events never came, the first due from edge %0d", n_error - error_index,
                       int'(error_exp[error_index][103:72])));
    print_figures();
`ifdef OPERAND_HOLD
    $display("operand hold: %0d lane edges, %0d without multiply work; changes: %0d multiply, %0d gradient, %0d interpolator",
             hold_checked, hold_idle, changes_multiply, changes_gradient, changes_reload);
    $display("idle clock: %0d edges judged, latest pulse %0d edges past a token window and %0d past a datapath window",
             idle_judged, idle_token_excess, idle_datapath_excess);
`endif
    $display("run %s: %0d edges, %0d cx beats, %0d sts beats, %0d mismatches", test_name, edge_no, cx_beats,
             sts_beats, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // MAIN LOOP
  initial begin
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
    errors       = 0;
    edge_no      = 0;
    stim_index   = 0;
    cx_index     = 0;
    reply_index  = 0;
    switch_index = 0;
    error_index  = 0;
    reset_low    = 0;
    reset_high   = 0;
    in_reply     = 1'b0;
    reply_beat   = 0;
    cx_beats     = 0;
    sts_beats    = 0;
    probe_next   = 0;
    if ($value$plusargs("test=%s", test_name) && directed_run(test_name)) begin
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 0.7407;
      if (!$value$plusargs("max_reports=%d", max_reports))
        max_reports = MAX_REPORTS;
      end_edge = DIRECTED_EDGES;
      run_directed();
    end else
      run_cases();
  end

  // WATCHDOG
  initial begin
    #1;
    #((end_edge + 2000) * period_ns);
    $display("watchdog: the run stopped at edge %0d of %0d", edge_no, end_edge);
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
