// Group size 1 mutant of the scheduler: the invariant on the original
// The mutant compares the remaining PRBs of the pending slot's next group
// with 0 instead of 1 when the group size is 1, so the two differ only when
// that group starts at or beyond the listed PRBs. This proves, by induction
// on the original from the all-zero state, that no such group is ever held.
// The step miter that run.py writes then shows that in every state with no
// such group the mutant takes the original's next state and gives its
// outputs.
module scheduler_group_size_invariant (
  input  logic         clk,
  input  logic         reset,
  input  logic         flush_fronthaul,
  input  logic [8:0]   num_prb,
  input  logic         fifo_valid,
  input  logic [88:0]  fifo_data,
  input  logic         symbol_done,
  input  logic         symbol_valid,
  input  logic [23:0]  symbol_tag,
  input  logic [8:0]   symbol_prbs,
  input  logic         symbol_set,
  input  logic [1:0]   read_busy,
  input  logic         section_ready,
  input  logic         prb_ready
);

  ulsg_scheduler original (
    .clk, .reset, .flush_fronthaul, .num_prb, .fifo_valid, .fifo_data, .symbol_done,
    .symbol_valid, .symbol_tag, .symbol_prbs, .symbol_set, .read_busy, .section_ready, .prb_ready,
    .fifo_ready (), .set_free (), .section_valid (), .message_first (), .message_last (),
    .section_stream (), .section_tag (), .payload_size (), .section_id (), .section_rb (),
    .section_start_prb (), .section_num_prb (), .section_prb_count (), .prb_valid (),
    .prb_set (), .prb_stream (), .prb_number (), .held_tag (), .held_valid (), .late_drop (),
    .early_drop (), .bad_descriptor (), .symbol_held ()
  );

  // Pending slot, the only state the step miter assumes
  logic pending_ok;
  logic pending_fields_ok;

  scheduler_slot_mask pending_mask (
    .slot (original.pending),
    .ok   (pending_ok)
  );

  scheduler_group_mask pending_fields (
    .code   (original.pending.group_code),
    .listed (original.pending.listed),
    .groups (original.pending.rest),
    .ok     (pending_fields_ok)
  );

  // The second check holds the bit positions of the first to the slot's fields
  always_comb begin
    pending_masked : assert (pending_ok);
    slot_layout    : assert (pending_ok == pending_fields_ok);
  end

  // Current slot
  // The mutant does not reach it, but it holds a mask all the same.
  logic current_ok;

  scheduler_slot_mask current_mask (
    .slot (original.current),
    .ok   (current_ok)
  );

  always_comb current_masked : assert (current_ok);

  // Intake stages
  // The second stage clears each group bit at or beyond the listed count,
  // and the third holds either that or the resize unit's result for it.
  logic second_ok;
  logic third_ok;

  scheduler_group_mask second_mask (
    .code   (original.second_data[59:57]),
    .listed (original.second_listed),
    .groups (original.second_groups),
    .ok     (second_ok)
  );

  scheduler_group_mask third_mask (
    .code   (original.third_data[59:57]),
    .listed (original.third_listed),
    .groups (original.third_groups),
    .ok     (third_ok)
  );

  always_comb begin
    second_masked : assert (second_ok);
    third_masked  : assert (third_ok);
  end

  // Waiting entries
  // An entry that runs to the carrier's end under a mask keeps the whole
  // mask, and is used only after the resize unit has sized it.
  for (genvar k = 0; k < 32; k++) begin : wait_entries
    logic ok;
    logic whole_mask;

    scheduler_group_mask mask (
      .code   (original.wait_queue[k].section.group_code),
      .listed (original.wait_queue[k].section.listed),
      .groups (original.wait_queue[k].section.groups),
      .ok     (ok)
    );

    assign whole_mask = original.wait_queue[k].section.to_carrier_end
                        && original.wait_queue[k].section.group_code != 3'd0;

    always_comb waiting_masked : assert (ok || whole_mask);
  end

  logic head_whole_mask;

  assign head_whole_mask = original.wait_head.section.to_carrier_end
                           && original.wait_head.section.group_code != 3'd0;

  always_comb begin
    if (original.wait_to_held && head_whole_mask) begin
      whole_mask_sized : assert (original.sized_valid);
    end
  end

  // Head pointer copies
  // The held sections read the waiting queue's head through per-bit copies of
  // the read pointer. Induction from an arbitrary state would otherwise mix
  // entries in the head, which no run from reset can do.
  for (genvar j = 0; j < 101; j++) begin : head_copies
    always_comb head_copy : assert (original.head_read[j] == original.wait_read);
  end

  // Held queue
  for (genvar k = 0; k < 8; k++) begin : held_entries
    logic ok;

    scheduler_group_mask mask (
      .code   (original.held_sections[k].group_code),
      .listed (original.held_sections[k].listed),
      .groups (original.held_sections[k].groups),
      .ok     (ok)
    );

    always_comb held_masked : assert (ok);
  end

  // Resize unit
  // A group bit is set only where the group's first PRB is below the listed
  // count, and that PRB is never below the group's index. The unit and the
  // sized registers are held to the listed count whatever the group code, as
  // a code 0 result may be group 0 alone under no listed PRB.
  logic resize_ok;
  logic sized_ok;
  logic resize_stepping;
  logic stepped_ok;
  logic resize_for_third;

  scheduler_groups_listed resize_mask (
    .listed    (original.resize_listed),
    .groups    (original.resize_groups),
    .range_bad (original.resize_range_bad),
    .ok        (resize_ok)
  );

  scheduler_groups_listed sized_mask (
    .listed    (original.sized_listed),
    .groups    (original.sized_groups),
    .range_bad (original.sized_range_bad),
    .ok        (sized_ok)
  );

  scheduler_group_mask stepped_mask (
    .code   (3'd1),
    .listed (original.resize_listed),
    .groups (original.resize_groups),
    .ok     (stepped_ok)
  );

  assign resize_stepping = original.resize_counting && original.resize_code != 3'd0;

  always_comb begin
    resize_masked : assert (resize_ok);
    sized_masked  : assert (sized_ok);
    if (resize_stepping) begin
      resize_stepped     : assert (stepped_ok);
      resize_offset_low  : assert (9'(original.resize_index) <= original.resize_offset);
      resize_offset_high : assert (original.resize_offset <= 9'(original.resize_index) << 4);
    end
    if (resize_stepping && !original.resize_finished) begin
      resize_index_bound : assert (original.resize_index <= 5'd27);
    end
  end

  // Resize for the compare stage
  // The unit counts only while busy, and while busy for the compare stage
  // that stage keeps the descriptor it loaded, so the result written there
  // was counted under that descriptor's group code.
  assign resize_for_third = original.resize_busy && !original.resize_for_wait;

  always_comb begin
    counting_busy : assert (!original.resize_counting || original.resize_busy);
    if (resize_for_third) begin
      third_kept : assert (original.third_valid);
      third_code : assert (original.resize_code == original.third_data[59:57]);
    end
  end

endmodule

// Group mask against its listed PRBs, whatever the group code
// Group 0 alone under no listed PRB is allowed when the range is bad, since
// a code 0 descriptor holds group 0 whatever its range.
module scheduler_groups_listed (
  input  logic [8:0]  listed,
  input  logic [27:0] groups,
  input  logic        range_bad,
  output logic        ok
);

  always_comb begin
    ok = 1'b1;
    for (int g = 0; g < 28; g++) begin
      if (groups[g] && 9'(g) >= listed) begin
        ok = 1'b0;
      end
    end
    if (groups == 28'd1 && listed == 9'd0 && range_bad) begin
      ok = 1'b1;
    end
  end

endmodule
