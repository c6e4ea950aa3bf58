// Extra write into bank zero of lane 5 that nothing reads: bad rises on any use of the slot while it may hold the extra value.
module check_lane_write #(
  parameter int EXTRA_SLOT = 7,     // slot of bank zero that the extra write hits
  parameter bit TRIGGER_BANK = 1,   // bank of the LMS write to slot 7 that makes it
  parameter bit SKIP_LATE_LOOKUP = 1
) (
  input  logic clk,
  output logic bad
);

  // Every input of the group but clk is left open, so each is free.
  unit_switch_lanes u_unit (
    .clk (clk)
  );

  // LANE 5 EVENTS
  // A lane register loads only while its datapath gate is open, and a fill takes priority over an
  // LMS write to the same slot.

  logic lane_edge;
  logic fill_extra;
  logic lms_extra;
  logic extra_write;
  logic fetch_extra;
  logic row_load;
  logic row_extra;

  assign lane_edge = u_unit.u_last_lane.datapath_on;
  assign fill_extra = lane_edge & ~u_unit.u_last_lane.fill_bank
                    & ((EXTRA_SLOT % 2 == 0) ? (u_unit.u_last_lane.fill_write_a & (u_unit.u_last_lane.fill_slot_a == 5'(EXTRA_SLOT)))
                                             : (u_unit.u_last_lane.fill_write_b & (u_unit.u_last_lane.fill_slot_b == 5'(EXTRA_SLOT))));
  assign lms_extra = lane_edge & u_unit.u_last_lane.lms_write & ~u_unit.u_last_lane.lms_bank
                   & (u_unit.u_last_lane.lms_slot == 5'(EXTRA_SLOT));
  assign extra_write = lane_edge & u_unit.u_last_lane.lms_write & (u_unit.u_last_lane.lms_bank == TRIGGER_BANK)
                     & (u_unit.u_last_lane.lms_slot == 5'd7) & ~fill_extra;
  assign fetch_extra = lane_edge & u_unit.u_last_lane.fetch_on & ~u_unit.u_last_lane.token_bank
                     & (u_unit.u_last_lane.fetch_index == 4'(EXTRA_SLOT));
  assign row_load = lane_edge & u_unit.row_req;
  assign row_extra = row_load & ~u_unit.row_bank & (u_unit.row_base[3:1] == 3'(EXTRA_SLOT / 2));

  // SLOT AND ROW STATE
  // dirty: the slot may differ from the unmutated bank. row_dirty: lane 5's row register holds it.

  logic dirty;
  logic row_dirty;

  always_ff @(posedge clk) begin
    if (fill_extra | lms_extra)
      dirty <= 1'b0;
    else if (extra_write)
      dirty <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (row_load)
      row_dirty <= row_extra & dirty;
  end

  // USES
  // The row register of lane 5 reaches the ports only through a work read of lane 5 or through
  // a write-back write, which takes the row register of every lane.

  logic work_use;
  logic write_back_use;

  assign work_use = u_unit.u_cache.u_gate.enable & u_unit.u_cache.work_capture & u_unit.u_cache.capture_valid
                  & (u_unit.u_cache.read_lane == 3'd5) & (u_unit.u_cache.capture_half == 1'(EXTRA_SLOT % 2));
  assign write_back_use = (u_unit.u_cache.even_write | u_unit.u_cache.odd_write) & ~u_unit.u_cache.run;

  // LATE LOOKUP
  // A replacing command at S + 8 has its lookup land in the edge where the full switch starts, and
  // the engine then reloads from the first command's lookup word while the set takes the second
  // one's. The unmutated design breaks the specification there, so with SKIP_LATE_LOOKUP the check
  // covers only runs in which that has not happened.

  logic late_lookup;
  logic late_lookup_seen;

  assign late_lookup = u_unit.u_switch.lookup_load & u_unit.u_switch.start
                     & (u_unit.u_switch.lookup_target == u_unit.u_switch.start_entry);

  always_ff @(posedge clk) begin
    if (late_lookup)
      late_lookup_seen <= 1'b1;
  end

  assign bad = (dirty & fetch_extra | row_dirty & (work_use | write_back_use))
             & ~(SKIP_LATE_LOOKUP & (late_lookup | late_lookup_seen));

endmodule
