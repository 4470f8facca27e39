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

  // Intake and sizing stages
  // Each stage after the group span clears every group bit at or beyond the
  // listed count.
  logic second_ok;
  logic third_ok;
  logic sized_ok;
  logic sizing_ok;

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

  scheduler_group_mask sizing_mask (
    .code   (original.sizing_grouped.data[59:57]),
    .listed (original.sizing_grouped.listed),
    .groups (original.sizing_grouped.groups),
    .ok     (sizing_ok)
  );

  scheduler_group_mask sized_mask (
    .code   (original.sizing_weighed.data[59:57]),
    .listed (original.sizing_weighed.listed),
    .groups (original.sizing_weighed.groups),
    .ok     (sized_ok)
  );

  always_comb begin
    second_masked : assert (second_ok);
    third_masked  : assert (third_ok);
    sizing_masked : assert (sizing_ok);
    sized_masked  : assert (sized_ok);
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

endmodule
