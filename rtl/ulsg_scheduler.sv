// Section scheduler. Descriptors from the crossing FIFO are registered, then
// pass a three-stage intake that works out the listed and included PRBs and
// the group mask, and are compared with the held symbol in its last stage,
// where each is matched into the held queue, put in the waiting queue, or
// dropped. The intake sizes a descriptor with the held symbol's PRB count, or
// CARRIER's when none is held. Waiting descriptors keep their raw fields and
// are sized on their way to the held queue by four more stages of the same
// steps, with the count of the symbol they are served from, as is a compare
// stage descriptor matched to a symbol of another count. Sections leave
// the held queue in order: each gets a record for the packer, and is expanded
// group by group into PRB requests, one a cycle, with the next group found
// while the current one is sent. The scheduler also tracks which buffer set
// still has PRBs to read and tells the writer when a set is free.

module ulsg_scheduler (
  input  logic         clk,
  input  logic         reset,
  input  logic         flush_fronthaul,

  input  logic [8:0]   num_prb,

  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [88:0]  fifo_data,

  input  logic         symbol_done,
  input  logic         symbol_valid,
  input  logic [23:0]  symbol_tag,
  input  logic [8:0]   symbol_prbs,
  input  logic         symbol_set,
  output logic [1:0]   set_free,
  input  logic [1:0]   read_busy,

  output logic         section_valid,
  input  logic         section_ready,
  output logic         message_first,
  output logic         message_last,
  output logic [1:0]   section_stream,
  output logic [23:0]  section_tag,
  output logic [15:0]  payload_size,
  output logic [11:0]  section_id,
  output logic         section_rb,
  output logic [9:0]   section_start_prb,
  output logic [7:0]   section_num_prb,
  output logic [8:0]   section_prb_count,

  output logic         prb_valid,
  input  logic         prb_ready,
  output logic         prb_set,
  output logic [1:0]   prb_stream,
  output logic [8:0]   prb_number,

  output logic [23:0]  held_tag,
  output logic         held_valid,
  output logic         late_drop,
  output logic         early_drop,
  output logic         bad_descriptor,
  output logic         symbol_held
);

  localparam int HELD_DEPTH = 8;
  localparam int WAIT_DEPTH = 32;

  typedef struct packed {
    logic [1:0]  stream;
    logic [23:0] tag;
    logic [11:0] section_id;
    logic [9:0]  start_prb;
    logic        to_carrier_end;
    logic        rb;
    logic [2:0]  group_code;
    logic [8:0]  listed;
    logic [27:0] groups;
    logic        excluded;
    logic [8:0]  prb_count;
  } section_t;

  typedef struct packed {
    logic [8:0]  number;
    logic [8:0]  length;
    logic [27:0] rest;
  } group_t;

  // Waiting descriptors hold the crossing FIFO's fields and are sized only
  // once their symbol is held.
  typedef struct packed {
    logic [27:0] mask;
    logic [59:0] data;
  } waiting_t;

  typedef struct packed {
    logic        valid;
    logic        set;
    logic [8:0]  prbs;
    logic [59:0] data;
    logic [27:0] mask;
    logic [8:0]  listed;
    logic        range_bad;
    logic [27:0] groups;
    logic [4:0]  touched;
    logic        capped;
    logic [8:0]  weight;
    logic [4:0]  overhang;
    logic        reserved;
  } sizing_t;

  typedef struct packed {
    logic        valid;
    logic        set;
    logic [1:0]  stream;
    logic [9:0]  start_prb;
    logic        rb;
    logic [2:0]  group_code;
    logic [8:0]  listed;
    logic [27:0] rest;
    logic [8:0]  number;
    logic [8:0]  left;
    logic        ahead_valid;
    logic [8:0]  ahead_number;
    logic [8:0]  ahead_length;
  } slot_t;

  function automatic logic [4:0] group_size(input logic [2:0] code);
    case (code)
      3'd1:    group_size = 5'd1;
      3'd2:    group_size = 5'd2;
      3'd3:    group_size = 5'd3;
      3'd4:    group_size = 5'd4;
      3'd5:    group_size = 5'd6;
      3'd6:    group_size = 5'd8;
      3'd7:    group_size = 5'd16;
      default: group_size = 5'd0;
    endcase
  endfunction

  // Multiples of the group size by shifts and one add, no multiplier
  function automatic logic [8:0] group_multiple(input logic [4:0] index, input logic [2:0] code);
    logic [8:0] value;
    value = {4'd0, index};
    case (code)
      3'd2:    group_multiple = value << 1;
      3'd3:    group_multiple = value + (value << 1);
      3'd4:    group_multiple = value << 2;
      3'd5:    group_multiple = (value + (value << 1)) << 1;
      3'd6:    group_multiple = value << 3;
      3'd7:    group_multiple = value << 4;
      default: group_multiple = value;
    endcase
  endfunction

  // Lowest included group of a mask, as its first PRB and length
  function automatic group_t next_group(
    input logic [27:0] groups,
    input logic [2:0]  code,
    input logic [8:0]  listed,
    input logic [9:0]  start,
    input logic        rb
  );
    group_t     result;
    logic [4:0] index;
    logic [8:0] offset;
    logic [8:0] remaining;
    index = '0;
    for (int g = 27; g >= 0; g--) begin
      if (groups[g]) begin
        index = 5'(g);
      end
    end
    offset = code == 3'd0 ? 9'd0 : group_multiple(index, code);
    remaining = listed - offset;
    result.number = 9'(start + (10'(offset) << rb));
    if (code == 3'd0 || remaining < 9'(group_size(code))) begin
      result.length = remaining;
    end else begin
      result.length = 9'(group_size(code));
    end
    result.rest = groups & ~(28'd1 << index);
    return result;
  endfunction

  // Newer and equal flags of a tag against the boundary, with wrap-around
  function automatic logic [1:0] compare_tags(input logic [23:0] tag, input logic [23:0] boundary);
    logic [23:0] difference;
    difference = tag - boundary;
    compare_tags = {difference != 24'd0 && !difference[23], difference == 24'd0};
  endfunction

  // Ceiling of listed / size by reciprocal multiplication, exact below 512
  function automatic logic [8:0] groups_touched(input logic [8:0] listed, input logic [2:0] code);
    logic [19:0] third;
    case (code)
      3'd3:    third = 20'(listed + 9'd2) * 20'd683;
      default: third = 20'(listed + 9'd5) * 20'd683;
    endcase
    case (code)
      3'd1:    groups_touched = listed;
      3'd2:    groups_touched = 9'((10'(listed) + 10'd1) >> 1);
      3'd3:    groups_touched = 9'(third >> 11);
      3'd4:    groups_touched = 9'((10'(listed) + 10'd3) >> 2);
      3'd5:    groups_touched = 9'(third >> 12);
      3'd6:    groups_touched = 9'((10'(listed) + 10'd7) >> 3);
      default: groups_touched = 9'((10'(listed) + 10'd15) >> 4);
    endcase
  endfunction

  // Intake steps, shared by the intake and sizing stages
  // Listed PRBs and range against a PRB count, as {range_bad, listed}
  function automatic logic [9:0] listed_range(
    input logic [9:0] start,
    input logic [7:0] field_num_prb,
    input logic       rb,
    input logic [8:0] prbs
  );
    logic [9:0]  span;
    logic [10:0] last_prb;
    span     = {1'b0, prbs} - start;
    last_prb = 11'(start) + (11'(field_num_prb - 8'd1) << rb);
    if (field_num_prb != 8'd0) begin
      listed_range = {last_prb >= 11'(prbs), 1'b0, field_num_prb};
    end else begin
      listed_range = {start >= 10'(prbs), rb ? 9'((span + 10'd1) >> 1) : 9'(span)};
    end
  endfunction

  // Groups touched by the listed PRBs, as {capped, touched, groups}
  function automatic logic [33:0] group_span(
    input logic [8:0]  listed,
    input logic [2:0]  code,
    input logic [27:0] mask
  );
    logic [8:0]  touched;
    logic [4:0]  touched_capped;
    logic [27:0] span_mask;
    touched = groups_touched(listed, code);
    touched_capped = touched > 9'd28 ? 5'd28 : touched[4:0];
    for (int g = 0; g < 28; g++) begin
      span_mask[g] = 5'(g) < touched_capped;
    end
    group_span = {touched > 9'd28, touched_capped, code == 3'd0 ? 28'd1 : mask & span_mask};
  endfunction

  // Weight of the included groups and the overhang of a partial last group,
  // as {weight, overhang}
  function automatic logic [13:0] group_weight(
    input logic [8:0]  listed,
    input logic [2:0]  code,
    input logic [27:0] groups,
    input logic [4:0]  touched,
    input logic        capped
  );
    logic [4:0] population;
    logic [8:0] span;
    logic       partial;
    span = group_multiple(touched, code);
    partial = !capped && touched != 5'd0 && groups[touched - 5'd1];
    population = '0;
    for (int g = 0; g < 28; g++) begin
      population = population + 5'(groups[g]);
    end
    group_weight = {code == 3'd0 ? listed : group_multiple(population, code),
                    code != 3'd0 && partial ? 5'(span - listed) : 5'd0};
  endfunction

  // Section entry from a descriptor's fields and sizes
  function automatic section_t section_of(
    input logic [59:0] data,
    input logic [8:0]  listed,
    input logic [27:0] groups,
    input logic [8:0]  weight,
    input logic [4:0]  overhang
  );
    section_t result;
    result.stream         = data[1:0];
    result.tag            = data[25:2];
    result.section_id     = data[37:26];
    result.start_prb      = data[47:38];
    result.to_carrier_end = data[55:48] == 8'd0;
    result.rb             = data[56];
    result.group_code     = data[59:57];
    result.listed         = listed;
    result.groups         = groups;
    result.excluded       = groups == 28'd0;
    result.prb_count      = weight - 9'(overhang);
    return result;
  endfunction

  logic [8:0]  carrier;

  logic        symbol_present;
  logic        boundary_valid;
  logic [23:0] boundary_tag;
  logic        held_set;
  logic [8:0]  held_prbs;
  logic [8:0]  held_prbs_next;

  // Intake stage registers
  logic        first_valid;
  logic [87:0] first_data;
  logic [8:0]  first_listed;
  logic        first_malformed;
  logic        first_range_bad;
  logic [8:0]  first_prbs;

  logic        second_valid;
  logic [59:0] second_data;
  logic [27:0] second_mask;
  logic [8:0]  second_listed;
  logic        second_malformed;
  logic        second_range_bad;
  logic [8:0]  second_prbs;
  logic [27:0] second_groups;
  logic [4:0]  second_touched;
  logic        second_capped;

  logic        third_valid;
  logic [59:0] third_data;
  logic [27:0] third_mask;
  logic [8:0]  third_listed;
  logic        third_malformed;
  logic        third_range_bad;
  logic [8:0]  third_prbs;
  logic        third_prbs_match;
  logic        third_held_bad;
  logic        third_moved;
  logic        third_known_bad;
  logic [27:0] third_groups;
  logic [8:0]  third_weight;
  logic [4:0]  third_overhang;

  logic        first_ready;
  logic        second_ready;
  logic        third_ready;

  // Queues
  section_t    held_sections [HELD_DEPTH];
  logic [12:0] held_bytes [HELD_DEPTH];
  logic [HELD_DEPTH-1:0] held_sets;
  logic [HELD_DEPTH-1:0] held_same;
  logic [3:0]  held_count;
  logic        held_full;
  logic [25:0] last_key;

  waiting_t    wait_queue [WAIT_DEPTH];
  logic [4:0]  wait_read;
  logic [4:0]  wait_write;
  logic [5:0]  wait_count;
  logic [23:0] wait_head_tag;
  waiting_t    wait_head;
  // Only the tag of the entry behind the head is read
  /* verilator lint_off UNUSEDSIGNAL */
  waiting_t    wait_second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] wait_second_tag;

  // Sizing stages, each field read only from its own stage on
  // The stages are one array, written and read whole, because Icarus cannot
  // select a member of an array element, and the mutant proofs' register cut
  // leaves a struct register that is not an array element in place.
  /* verilator lint_off UNUSEDSIGNAL */
  sizing_t     sizing [4];
  sizing_t     sizing_taken;
  sizing_t     sizing_listed;
  sizing_t     sizing_grouped;
  sizing_t     sizing_weighed;
  sizing_t     taken_next;
  sizing_t     listed_next;
  sizing_t     grouped_next;
  sizing_t     weighed_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  held_reserved;
  logic        sizing_room;

  // Message grouping
  logic [3:0]  group_length;
  logic [15:0] group_payload;
  logic [3:0]  snapshot_length;
  logic [15:0] snapshot_payload;
  logic        snapshot_nonempty;
  logic        held_popped;
  logic        snapshot_ok;
  logic        message_open;
  logic [2:0]  message_left;

  // Expansion
  slot_t       pending;
  slot_t       current;
  slot_t       pending_refilled;
  group_t      pending_group;
  group_t      current_group;
  group_t      issue_group;
  logic        record_valid;
  logic        record_in_current;

  // Intake stage zero: the crossing FIFO's word
  // The word is registered before any arithmetic, because the FIFO's read
  // mux and the range check together are too deep for one core cycle.
  logic        zero_valid;
  logic        zero_ready;
  logic [88:0] zero_data;

  assign zero_ready = !zero_valid || first_ready;
  assign fifo_ready = zero_ready;

  always_ff @(posedge clk) begin
    if (zero_ready) begin
      zero_data <= fifo_data;
    end
    if (reset) begin
      zero_valid <= 1'b0;
    end else if (zero_ready) begin
      zero_valid <= fifo_valid;
    end
  end

  // Descriptor fields at stage zero
  logic [9:0]  zero_start;
  logic [7:0]  zero_num_prb;
  logic        zero_rb;
  logic [8:0]  zero_prbs;
  logic [8:0]  zero_listed;
  logic        zero_range_bad;

  assign zero_start   = zero_data[47:38];
  assign zero_num_prb = zero_data[55:48];
  assign zero_rb      = zero_data[56];
  assign zero_prbs    = symbol_present ? held_prbs : carrier;
  assign {zero_range_bad, zero_listed} = listed_range(zero_start, zero_num_prb, zero_rb, zero_prbs);

  // Intake stage one: listed PRBs and range
  assign first_ready  = !first_valid || second_ready;
  assign second_ready = !second_valid || third_ready;

  always_ff @(posedge clk) begin
    carrier <= num_prb;
    if (first_ready) begin
      first_data      <= zero_data[87:0];
      first_listed    <= zero_listed;
      first_malformed <= zero_data[88];
      first_range_bad <= zero_range_bad;
      first_prbs      <= zero_prbs;
    end
    if (reset) begin
      first_valid <= 1'b0;
    end else if (first_ready) begin
      first_valid <= zero_valid;
    end
  end

  // Intake stage two: groups touched by the listed PRBs
  logic [2:0]  first_code;
  logic [27:0] first_groups;
  logic [4:0]  first_touched;
  logic        first_capped;

  assign first_code = first_data[59:57];
  assign {first_capped, first_touched, first_groups} = group_span(first_listed, first_code, first_data[87:60]);

  always_ff @(posedge clk) begin
    if (second_ready) begin
      second_data      <= first_data[59:0];
      second_mask      <= first_data[87:60];
      second_listed    <= first_listed;
      second_malformed <= first_malformed;
      second_range_bad <= first_range_bad;
      second_prbs      <= first_prbs;
      second_groups    <= first_groups;
      second_touched   <= first_touched;
      second_capped    <= first_capped;
    end
    if (reset) begin
      second_valid <= 1'b0;
    end else if (second_ready) begin
      second_valid <= first_valid;
    end
  end

  // Intake stage three: weight of the included groups
  logic [2:0]  second_code;
  logic [8:0]  second_weight;
  logic [4:0]  second_overhang;

  assign second_code = second_data[59:57];
  assign {second_weight, second_overhang} = group_weight(second_listed, second_code, second_groups,
                                                         second_touched, second_capped);

  always_ff @(posedge clk) begin
    if (third_ready) begin
      third_data      <= second_data;
      third_mask      <= second_mask;
      third_listed    <= second_listed;
      third_malformed <= second_malformed;
      third_range_bad <= second_range_bad;
      third_prbs      <= second_prbs;
      third_groups    <= second_groups;
      third_weight    <= second_weight;
      third_overhang  <= second_overhang;
    end
    if (reset) begin
      third_valid <= 1'b0;
    end else if (third_ready) begin
      third_valid <= second_valid;
    end
  end

  // Descriptor ready for its compare
  section_t    third_section;
  logic [12:0] third_bytes;
  logic [1:0]  third_compare;
  logic [23:0] boundary_next;
  logic        third_tag_early;
  logic        third_tag_match;
  logic        third_resize;
  logic        third_bad;
  logic        third_early;
  logic        third_match;
  logic        third_late;
  logic        third_go;
  logic        third_to_held;
  logic        third_bypass;

  assign third_section = section_of(third_data, third_listed, third_groups, third_weight, third_overhang);

  assign third_bytes = 13'd4 + 13'(third_section.prb_count) * 13'd28;

  // An early descriptor's range is checked once its symbol is held. One for
  // the held symbol but sized with another PRB count goes to the sizing
  // stages behind the waiting descriptors.
  assign third_tag_early = !boundary_valid || third_compare[1];
  assign third_tag_match = !third_tag_early && symbol_present && third_compare[0];
  assign third_resize = third_valid && !third_malformed && third_tag_match && !third_prbs_match;
  assign third_bad    = third_malformed || (!third_tag_early && !third_resize && third_range_bad);
  assign third_early  = !third_malformed && third_tag_early;
  assign third_match  = !third_bad && !third_resize && third_tag_match;
  assign third_late   = !third_bad && !third_resize && !third_tag_early && !third_tag_match;

  // Waiting head
  logic [1:0]  wait_compare;
  logic        wait_range_bad;
  logic        wait_head_moved;
  logic        wait_known_bad;
  logic        wait_active;
  logic        wait_tag_match;
  logic        wait_late;
  logic        wait_take;
  logic        wait_pop;
  logic        third_to_wait;
  logic        third_to_sizing;

  assign wait_second     = wait_queue[wait_read + 5'd1];
  assign wait_second_tag = wait_second.data[25:2];

  assign wait_active    = wait_count != 6'd0 && boundary_valid && !wait_compare[1];
  assign wait_tag_match = wait_active && symbol_present && wait_compare[0];
  assign wait_late      = wait_active && !wait_tag_match;
  assign wait_known_bad = wait_range_bad && !wait_head_moved;
  assign wait_take      = wait_tag_match && (sizing_room || wait_known_bad);
  assign wait_pop       = wait_late || wait_take;

  // Sizing stages' output
  // A descriptor enters the sizing stages only with a held entry free for
  // it, so the last stage never waits and a waiting descriptor stays in the
  // waiting queue while the held queue is full. One already known to be out
  // of range for the held symbol needs no entry and goes in at once, to be
  // counted bad at the last stage. The range is known a cycle after the
  // descriptor reaches the waiting head or the compare stage.
  section_t    sized_section;
  logic        sizing_busy;
  logic        sizing_bad;
  logic        sizing_drop;
  logic        sizing_to_held;

  assign sized_section  = section_of(sizing_weighed.data, sizing_weighed.listed, sizing_weighed.groups,
                                     sizing_weighed.weight, sizing_weighed.overhang);
  assign sizing_busy    = sizing_taken.valid || sizing_listed.valid || sizing_grouped.valid
                          || sizing_weighed.valid;
  assign sizing_bad     = sizing_weighed.valid && sizing_weighed.range_bad;
  assign sizing_drop    = sizing_weighed.valid && (sizing_weighed.range_bad || sized_section.excluded);
  assign sizing_to_held = sizing_weighed.valid && !sizing_drop;
  assign sizing_room    = held_reserved != 4'(HELD_DEPTH);

  // Waiting descriptors for the held symbol go first, and one late drop and
  // one bad drop are counted a cycle, so the compare stage waits behind the
  // waiting head and the sizing stages.
  assign third_known_bad = third_held_bad && !third_moved;
  assign third_to_sizing = third_valid && third_resize && !wait_active && (sizing_room || third_known_bad);
  assign third_go = third_valid && (!third_resize || third_to_sizing)
                    && !(third_match && (wait_active || sizing_busy || (!third_section.excluded && held_full)))
                    && !(third_late && wait_late)
                    && !(third_bad && sizing_bad);
  assign third_ready = !third_valid || third_go;
  assign third_to_wait = third_go && third_early && wait_count != 6'(WAIT_DEPTH);

  // Section issue
  logic        transfer;
  logic        section_end;
  logic        group_end;
  logic        prb_fire;
  logic        record_free;
  logic        into_current;
  logic        into_pending;
  logic        slot_open;
  logic        issue_head;
  logic        issue;
  // Sections with no included PRB never reach the issue point
  /* verilator lint_off UNUSEDSIGNAL */
  section_t    issue_section;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        issue_set;
  logic        from_head;

  assign prb_fire    = prb_valid && prb_ready;
  assign group_end   = prb_fire && current.left == 9'd1;
  assign section_end = group_end && !current.ahead_valid && current.rest == 28'd0;
  assign transfer    = pending.valid && (!current.valid || section_end);

  assign record_free  = !record_valid || section_ready;
  assign into_current = !pending.valid && (!current.valid || section_end);
  assign into_pending = !into_current && (!pending.valid || transfer);
  assign slot_open    = !flush_fronthaul && record_free && (into_current || into_pending);

  assign issue_head   = slot_open && held_count != 4'd0 && (message_open || snapshot_ok);
  assign third_bypass = slot_open && held_count == 4'd0 && third_go && third_match && !third_section.excluded;
  assign third_to_held = third_go && third_match && !third_section.excluded && !third_bypass;
  assign issue        = issue_head || third_bypass;
  assign from_head     = held_count != 4'd0;
  assign issue_section = from_head ? held_sections[0] : third_section;
  assign issue_set     = from_head ? held_sets[0] : held_set;
  assign issue_group   = next_group(issue_section.groups, issue_section.group_code, issue_section.listed,
                                    issue_section.start_prb, issue_section.rb);

  // Symbol hand-over
  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_present <= 1'b0;
      boundary_valid <= 1'b0;
      boundary_tag   <= '0;
      held_set       <= 1'b0;
      held_prbs      <= '0;
      symbol_held    <= 1'b0;
    end else begin
      symbol_held <= symbol_done && symbol_valid;
      if (symbol_done) begin
        symbol_present <= symbol_valid;
        boundary_valid <= 1'b1;
        boundary_tag   <= symbol_tag;
        held_set       <= symbol_set;
        held_prbs      <= symbol_prbs;
      end
    end
  end

  assign held_tag   = boundary_tag;
  assign held_valid = symbol_present;

  // Drop events
  always_ff @(posedge clk) begin
    if (reset) begin
      late_drop      <= 1'b0;
      early_drop     <= 1'b0;
      bad_descriptor <= 1'b0;
    end else begin
      late_drop      <= (third_go && third_late) || wait_late;
      early_drop     <= third_go && third_early && wait_count == 6'(WAIT_DEPTH);
      bad_descriptor <= (third_go && third_bad) || sizing_bad;
    end
  end

  // Waiting queue
  always_ff @(posedge clk) begin
    if (third_to_wait) begin
      wait_queue[wait_write] <= {third_mask, third_data};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_read  <= '0;
      wait_write <= '0;
      wait_count <= '0;
    end else begin
      if (third_to_wait) begin
        wait_write <= wait_write + 5'd1;
      end
      if (wait_pop) begin
        wait_read <= wait_read + 5'd1;
      end
      wait_count <= wait_count + 6'(third_to_wait) - 6'(wait_pop);
    end
  end

  // Head read, on copies of wait_read
  // The head read is a 32-way mux on every section bit, and on wait_read alone
  // its lowest select drove 3,200 mux inputs. The buffer tree behind it cost
  // the held queue 49.9 ps of setup at the slow corner, so every section bit
  // is read with a pointer copy of its own. The copies toggle from their own
  // state, because synthesis merges flip-flops with the same inputs and a keep
  // attribute on the declaration does not reach the flip-flops.
  localparam int SECTION_BITS = $bits(waiting_t);

  logic [4:1] wait_toggle;
  logic [4:0] head_read [SECTION_BITS];

  assign wait_toggle = {&wait_read[3:0], &wait_read[2:0], &wait_read[1:0], wait_read[0]};

  always_ff @(posedge clk) begin
    for (int j = 0; j < SECTION_BITS; j++) begin
      if (reset) begin
        head_read[j] <= '0;
      end else if (wait_pop) begin
        head_read[j] <= head_read[j] ^ {wait_toggle, 1'b1};
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SECTION_BITS; j++) begin
      wait_head[j] = wait_queue[head_read[j]][j];
    end
  end

  // The head tag is kept in its own register so that its compare starts at
  // a flop rather than behind the 32-way read.
  always_ff @(posedge clk) begin
    if (wait_pop && wait_count > 6'd1) begin
      wait_head_tag <= wait_second_tag;
    end else if ((wait_pop || wait_count == 6'd0) && third_to_wait) begin
      wait_head_tag <= third_data[25:2];
    end
  end

  // Tag compares are made a cycle ahead against the boundary as it will be,
  // for every candidate, so the late stall and pop signals only select a
  // registered result.
  logic [1:0] second_next_compare;
  logic [1:0] third_next_compare;
  logic [1:0] head_next_compare;
  logic [1:0] behind_next_compare;

  assign boundary_next       = symbol_done ? symbol_tag : boundary_tag;
  assign second_next_compare = compare_tags(second_data[25:2], boundary_next);
  assign third_next_compare  = compare_tags(third_data[25:2], boundary_next);
  assign head_next_compare   = compare_tags(wait_head_tag, boundary_next);
  assign behind_next_compare = compare_tags(wait_second_tag, boundary_next);

  // PRB counts are compared a cycle ahead in the same way.
  assign held_prbs_next = symbol_done ? symbol_prbs : held_prbs;

  always_ff @(posedge clk) begin
    if (third_ready) begin
      third_prbs_match <= second_prbs == held_prbs_next;
    end else begin
      third_prbs_match <= third_prbs == held_prbs_next;
    end
  end

  // Range against the held symbol's count, for the compare stage and the
  // waiting head as they stand
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic out_of_range(input logic [59:0] data, input logic [8:0] prbs);
    logic [9:0] checked;
    checked = listed_range(data[47:38], data[55:48], data[56], prbs);
    return checked[9];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    third_held_bad  <= out_of_range(third_data, held_prbs_next);
    third_moved     <= third_ready;
    wait_range_bad  <= out_of_range(wait_head.data, held_prbs_next);
    wait_head_moved <= wait_pop || (wait_count == 6'd0 && third_to_wait);
  end

  always_ff @(posedge clk) begin
    third_compare <= third_ready ? second_next_compare : third_next_compare;
    if (wait_pop && wait_count > 6'd1) begin
      wait_compare <= behind_next_compare;
    end else if ((wait_pop || wait_count == 6'd0) && third_to_wait) begin
      wait_compare <= third_next_compare;
    end else begin
      wait_compare <= head_next_compare;
    end
  end

  // Sizing stages
  // The same steps as the intake's stages zero to three, one a stage, with
  // the held symbol's PRB count and buffer set taken when a descriptor
  // enters. An entry that enters before a hand-over keeps that symbol's
  // count and set, as the held queue's entries do.
  always_comb begin
    taken_next          = '0;
    taken_next.valid    = !reset && (wait_take || third_to_sizing);
    taken_next.reserved = wait_take ? !wait_known_bad : !third_known_bad;
    taken_next.set      = held_set;
    taken_next.prbs     = held_prbs;
    taken_next.data     = wait_take ? wait_head.data : third_data;
    taken_next.mask     = wait_take ? wait_head.mask : third_mask;

    listed_next       = sizing_taken;
    listed_next.valid = !reset && sizing_taken.valid;
    {listed_next.range_bad, listed_next.listed} = listed_range(sizing_taken.data[47:38],
                                                               sizing_taken.data[55:48],
                                                               sizing_taken.data[56], sizing_taken.prbs);

    grouped_next       = sizing_listed;
    grouped_next.valid = !reset && sizing_listed.valid;
    {grouped_next.capped, grouped_next.touched, grouped_next.groups} =
        group_span(sizing_listed.listed, sizing_listed.data[59:57], sizing_listed.mask);

    weighed_next       = sizing_grouped;
    weighed_next.valid = !reset && sizing_grouped.valid;
    {weighed_next.weight, weighed_next.overhang} =
        group_weight(sizing_grouped.listed, sizing_grouped.data[59:57], sizing_grouped.groups,
                     sizing_grouped.touched, sizing_grouped.capped);
  end

  always_ff @(posedge clk) begin
    sizing[0] <= taken_next;
    sizing[1] <= listed_next;
    sizing[2] <= grouped_next;
    sizing[3] <= weighed_next;
  end

  assign sizing_taken   = sizing[0];
  assign sizing_listed  = sizing[1];
  assign sizing_grouped = sizing[2];
  assign sizing_weighed = sizing[3];

  // Held entries taken or promised to the sizing stages
  logic reserve;
  logic release_dropped;

  assign reserve         = (wait_take && !wait_known_bad) || (third_to_sizing && !third_known_bad) || third_to_held;
  assign release_dropped = sizing_drop && sizing_weighed.reserved;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_reserved <= '0;
    end else begin
      held_reserved <= held_reserved + 4'(reserve) - 4'(issue_head) - 4'(release_dropped);
    end
  end

  // Held queue, shifting toward entry 0
  logic       held_push;
  section_t   held_entry;
  logic [12:0] held_entry_bytes;
  logic       held_entry_same;
  logic       held_entry_set;
  logic [3:0] held_slot;

  assign held_push = sizing_to_held || third_to_held;
  assign held_full = held_count == 4'(HELD_DEPTH);
  assign held_entry       = sizing_to_held ? sized_section : third_section;
  assign held_entry_bytes = sizing_to_held ? 13'd4 + 13'(sized_section.prb_count) * 13'd28 : third_bytes;
  assign held_entry_set   = sizing_to_held ? sizing_weighed.set : held_set;
  assign held_entry_same  = {held_entry.stream, held_entry.tag} == last_key;
  assign held_slot = held_count - 4'(issue_head);

  always_ff @(posedge clk) begin
    for (int k = 0; k < HELD_DEPTH; k++) begin
      if (held_push && held_slot == 4'(k)) begin
        held_sections[k] <= held_entry;
        held_bytes[k]    <= held_entry_bytes;
        held_sets[k]     <= held_entry_set;
        held_same[k]     <= held_entry_same;
      end else if (issue_head) begin
        held_sections[k] <= held_sections[(k + 1) % HELD_DEPTH];
        held_bytes[k]    <= held_bytes[(k + 1) % HELD_DEPTH];
        held_sets[k]     <= held_sets[(k + 1) % HELD_DEPTH];
        held_same[k]     <= held_same[(k + 1) % HELD_DEPTH];
      end
    end
    if (held_push) begin
      last_key <= {held_entry.stream, held_entry.tag};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_count  <= '0;
      held_popped <= 1'b0;
    end else begin
      held_count  <= held_count + 4'(held_push) - 4'(issue_head);
      held_popped <= issue_head;
    end
  end

  // Message grouping, from the queue as it stood a cycle earlier
  logic [HELD_DEPTH-1:0] group_member;
  logic [12:0]           group_bytes [HELD_DEPTH];

  always_comb begin
    logic member;
    member = 1'b1;
    group_member[0] = 1'b1;
    for (int k = 1; k < HELD_DEPTH; k++) begin
      member = member && 4'(k) < held_count && held_same[k];
      group_member[k] = member;
    end
    for (int k = 0; k < HELD_DEPTH; k++) begin
      group_bytes[k] = group_member[k] ? held_bytes[k] : 13'd0;
    end
  end

  // One sum of all terms, which synthesis builds as a carry-save tree
  assign group_payload = 16'd8 + 16'(group_bytes[0]) + 16'(group_bytes[1]) + 16'(group_bytes[2])
                         + 16'(group_bytes[3]) + 16'(group_bytes[4]) + 16'(group_bytes[5])
                         + 16'(group_bytes[6]) + 16'(group_bytes[7]);
  assign group_length = 4'($countones(group_member));

  always_ff @(posedge clk) begin
    snapshot_length  <= group_length;
    snapshot_payload <= group_payload;
    if (reset) begin
      snapshot_nonempty <= 1'b0;
    end else begin
      snapshot_nonempty <= held_count != 4'd0;
    end
  end

  assign snapshot_ok = snapshot_nonempty && !held_popped;

  // Section records
  always_ff @(posedge clk) begin
    if (issue) begin
      message_first     <= !message_open;
      section_stream    <= issue_section.stream;
      section_tag       <= issue_section.tag;
      section_id        <= issue_section.section_id;
      section_rb        <= issue_section.rb;
      section_start_prb <= issue_section.start_prb;
      section_num_prb   <= issue_section.to_carrier_end ? 8'd0 : issue_section.listed[7:0];
      section_prb_count <= issue_section.prb_count;
      if (message_open) begin
        message_last <= message_left == 3'd1;
      end else if (from_head) begin
        message_last <= snapshot_length == 4'd1;
      end else begin
        message_last <= 1'b1;
      end
      payload_size <= from_head ? snapshot_payload : 16'd8 + 16'(third_bytes);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush_fronthaul) begin
      record_valid      <= 1'b0;
      record_in_current <= 1'b0;
      message_open      <= 1'b0;
      message_left      <= '0;
    end else begin
      if (issue) begin
        record_valid      <= 1'b1;
        record_in_current <= into_current;
      end else begin
        if (section_ready) begin
          record_valid <= 1'b0;
        end
        if (transfer) begin
          record_in_current <= 1'b1;
        end
      end
      if (issue_head && message_open) begin
        message_left <= message_left - 3'd1;
        message_open <= message_left != 3'd1;
      end else if (issue_head) begin
        message_left <= 3'(snapshot_length - 4'd1);
        message_open <= snapshot_length != 4'd1;
      end
    end
  end

  assign section_valid = record_valid && !flush_fronthaul;

  // Expansion slots
  slot_t issued;

  always_comb begin
    issued.valid        = 1'b1;
    issued.set          = issue_set;
    issued.stream       = issue_section.stream;
    issued.start_prb    = issue_section.start_prb;
    issued.rb           = issue_section.rb;
    issued.group_code   = issue_section.group_code;
    issued.listed       = issue_section.listed;
    issued.rest         = issue_group.rest;
    issued.number       = issue_group.number;
    issued.left         = issue_group.length;
    issued.ahead_valid  = 1'b0;
    issued.ahead_number = '0;
    issued.ahead_length = '0;
  end

  assign pending_group = next_group(pending.rest, pending.group_code, pending.listed,
                                    pending.start_prb, pending.rb);
  assign current_group = next_group(current.rest, current.group_code, current.listed,
                                    current.start_prb, current.rb);

  always_comb begin
    pending_refilled = pending;
    if (!pending.ahead_valid && pending.rest != 28'd0) begin
      pending_refilled.ahead_valid  = 1'b1;
      pending_refilled.ahead_number = pending_group.number;
      pending_refilled.ahead_length = pending_group.length;
      pending_refilled.rest         = pending_group.rest;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush_fronthaul) begin
      pending.valid <= 1'b0;
    end else if (issue && into_pending) begin
      pending <= issued;
    end else if (transfer) begin
      pending.valid <= 1'b0;
    end else if (pending.valid) begin
      pending <= pending_refilled;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush_fronthaul) begin
      current.valid <= 1'b0;
    end else if (issue && into_current) begin
      current <= issued;
    end else if (transfer) begin
      current <= pending_refilled;
    end else if (section_end) begin
      current.valid <= 1'b0;
    end else if (group_end && current.ahead_valid) begin
      current.number      <= current.ahead_number;
      current.left        <= current.ahead_length;
      current.ahead_valid <= current.rest != 28'd0;
      current.ahead_number <= current_group.number;
      current.ahead_length <= current_group.length;
      current.rest        <= current_group.rest;
    end else if (group_end) begin
      current.number <= current_group.number;
      current.left   <= current_group.length;
      current.rest   <= current_group.rest;
    end else begin
      if (prb_fire) begin
        current.number <= current.number + 9'd1 + 9'(current.rb);
        current.left   <= current.left - 9'd1;
      end
      if (current.valid && !current.ahead_valid && current.rest != 28'd0) begin
        current.ahead_valid  <= 1'b1;
        current.ahead_number <= current_group.number;
        current.ahead_length <= current_group.length;
        current.rest         <= current_group.rest;
      end
    end
  end

  // A section's first request waits for its record to be taken, at the
  // latest in the same cycle.
  assign prb_valid  = current.valid && !flush_fronthaul && !(record_valid && record_in_current && !section_ready);
  assign prb_set    = current.set;
  assign prb_stream = current.stream;
  assign prb_number = current.number;

  // Sets with PRBs left to read
  logic [1:0] set_busy;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      set_busy[k] = read_busy[k] || (symbol_present && held_set == 1'(k));
      if (pending.valid && pending.set == 1'(k)) begin
        set_busy[k] = 1'b1;
      end
      if (current.valid && current.set == 1'(k)) begin
        set_busy[k] = 1'b1;
      end
      if ((sizing_taken.valid && sizing_taken.set == 1'(k))
          || (sizing_listed.valid && sizing_listed.set == 1'(k))
          || (sizing_grouped.valid && sizing_grouped.set == 1'(k))
          || (sizing_weighed.valid && sizing_weighed.set == 1'(k))) begin
        set_busy[k] = 1'b1;
      end
      for (int e = 0; e < HELD_DEPTH; e++) begin
        if (4'(e) < held_count && held_sets[e] == 1'(k)) begin
          set_busy[k] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      set_free <= 2'b11;
    end else begin
      set_free <= ~set_busy;
    end
  end

endmodule
