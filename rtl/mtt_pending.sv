module mtt_pending
  import mtt_pkg::*;
#(
  parameter int PENDING_DEPTH = 48
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic block_ready,

  output logic miss_valid,
  input  logic miss_ready,
  output logic [95:0] miss_data,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [127:0] fill_data,

  input  logic [7:0][2:0] stage_kind,
  input  logic [7:0][7:0] stage_aux,
  input  logic [7:0] stage_aux_valid,

  input  logic l6_miss_valid,
  input  logic l6_miss_kind,
  input  logic [31:0] l6_miss_key,
  input  logic [8:0] l6_miss_slot,
  input  logic [7:0] l6_miss_generation,
  input  logic [23:0] l6_miss_page,
  input  logic [2:0] l6_miss_victim,
  input  logic [ROW_BITS-1:0] l6_miss_row,
  input  logic l6_stale_valid,
  input  logic [ROW_BITS-1:0] l6_stale_row,

  input  logic broadcast_valid,
  input  logic [7:0] broadcast_set,
  input  logic broadcast_way,
  input  logic broadcast_slot_valid,
  input  logic [31:0] broadcast_key,

  input  logic [7:0] sequencer_set,
  input  logic sequencer_write_way,
  input  logic sequencer_write_enable,

  output logic fill_slot_request,
  input  logic fill_slot_grant,
  output logic [ENTRY_BITS-1:0] fill_slot_entry,
  output logic [7:0] fill_set,
  output logic [2:0] fill_way,
  output logic [33:0] fill_tag_row,
  output logic [63:0] fill_data_row,
  output logic fill_write,

  output logic replay_request,
  input  logic replay_grant,
  output logic [127:0] replay_lookup,
  output logic [ROW_BITS-1:0] replay_row,

  input  logic payload_write,
  input  logic [ROW_BITS-1:0] payload_write_row,
  input  logic [127:0] payload_write_data,

  output logic region_fill_valid,
  input  logic region_fill_ready,
  output logic [ENTRY_BITS-1:0] region_fill_entry,
  output logic [31:0] region_fill_key,
  output logic region_fill_not_present,
  output logic [93:0] region_fill_fields,

  input  logic [ENTRY_BITS-1:0] stale_query_entry,
  output logic stale_query_result,

  output logic [1:0] protected_ways,
  input  logic region_fill_held,
  input  logic region_fill_refused,
  input  logic region_fill_written,
  input  logic region_fill_parked,
  input  logic [7:0] region_fill_parked_set,
  output logic record_room,
  output logic count_stale_fill,
  output logic [6:0] entries_in_use
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // unit clock gate for the table, the replay unit and the payload macros
  logic table_clk;
  logic gate_enable;
  logic gate_condition;
  logic slots_near;
  logic table_busy;
  logic fill_busy;
  logic replay_busy;
  logic protection_busy;

  assign slots_near = stage_kind[4] == SLOT_LOOKUP || stage_kind[5] == SLOT_LOOKUP || stage_kind[6] == SLOT_LOOKUP || stage_kind[5] == SLOT_PFILL || stage_kind[5] == SLOT_RWRITE;
  assign gate_condition = slots_near || payload_write || fill_valid || fill_busy || miss_valid || table_busy || replay_busy || protection_busy;

  always_ff @(posedge clk) begin
    if (reset)
      gate_enable <= 1'b1;
    else
      gate_enable <= gate_condition;
  end

  mtt_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(table_clk)
  );

  // fill completion at stage 6
  logic complete_valid;
  logic [ENTRY_BITS-1:0] complete_entry;

  assign complete_valid = stage_kind[6] == SLOT_PFILL || (stage_kind[6] == SLOT_RWRITE && stage_aux_valid[6]);
  assign complete_entry = stage_aux[6][ENTRY_BITS-1:0];

  // entry read port, shared by the fill check and the miss port
  logic check;
  logic [ENTRY_BITS-1:0] check_entry;
  logic read_valid;
  logic read_kind;
  logic read_stale;
  logic checked_stale;
  logic read_sent;
  logic read_taken;
  logic [40:0] read_match_key;
  logic [23:0] read_key_tag;
  logic [2:0] read_victim;
  logic take_fill;

  logic queue_valid;
  logic [ENTRY_BITS-1:0] queue_head;
  logic queue_pop;
  logic miss_sent;
  logic [ENTRY_BITS-1:0] miss_sent_entry;

  logic replay_list_valid;
  logic [ROW_BITS-1:0] replay_list_head;
  logic [ROW_BITS-1:0] completed_tail;
  logic replay_list_pop;
  logic [1:0] page_protected;
  logic fill_port_slot_request;
  logic slot_granted;

  mtt_pending_table #(
    .PENDING_DEPTH(PENDING_DEPTH)
  ) u_table (
    .clk(table_clk),
    .reset(reset),
    .l6_miss_valid(l6_miss_valid),
    .l6_miss_kind(l6_miss_kind),
    .l6_miss_key(l6_miss_key),
    .l6_miss_slot(l6_miss_slot),
    .l6_miss_generation(l6_miss_generation),
    .l6_miss_page(l6_miss_page),
    .l6_miss_victim(l6_miss_victim),
    .l6_miss_row(l6_miss_row),
    .l6_stale_valid(l6_stale_valid),
    .l6_stale_row(l6_stale_row),
    .complete_valid(complete_valid),
    .complete_entry(complete_entry),
    .broadcast_valid(broadcast_valid),
    .broadcast_set(broadcast_set),
    .broadcast_way(broadcast_way),
    .broadcast_slot_valid(broadcast_slot_valid),
    .broadcast_key(broadcast_key),
    .read_check(check),
    .check_entry(check_entry),
    .read_valid(read_valid),
    .read_kind(read_kind),
    .read_stale(read_stale),
    .checked_stale(checked_stale),
    .read_sent(read_sent),
    .read_taken(read_taken),
    .read_match_key(read_match_key),
    .read_key_tag(read_key_tag),
    .read_victim(read_victim),
    .take_fill(take_fill),
    .queue_valid(queue_valid),
    .queue_head(queue_head),
    .queue_pop(queue_pop),
    .miss_sent(miss_sent),
    .miss_sent_entry(miss_sent_entry),
    .replay_list_valid(replay_list_valid),
    .replay_list_head(replay_list_head),
    .completed_tail(completed_tail),
    .replay_list_pop(replay_list_pop),
    .stale_query_entry(stale_query_entry),
    .stale_query_result(stale_query_result),
    .page_protected(page_protected),
    .entries_in_use(entries_in_use),
    .busy(table_busy)
  );

  mtt_miss_port u_miss (
    .clk(clk),
    .reset(reset),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data(miss_data),
    .read_free(~check),
    .queue_valid(queue_valid),
    .queue_head(queue_head),
    .queue_pop(queue_pop),
    .read_kind(read_kind),
    .read_match_key(read_match_key),
    .read_key_tag(read_key_tag),
    .miss_sent(miss_sent),
    .miss_sent_entry(miss_sent_entry)
  );

  mtt_fill_port u_fill (
    .clk(clk),
    .reset(reset),
    .block_ready(block_ready),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .check(check),
    .check_entry(check_entry),
    .read_valid(read_valid),
    .read_kind(read_kind),
    .read_stale(read_stale),
    .checked_stale(checked_stale),
    .read_sent(read_sent),
    .read_taken(read_taken),
    .read_match_key(read_match_key),
    .read_victim(read_victim),
    .take_fill(take_fill),
    .write_stage_kind(stage_kind[3]),
    .write_stage_entry(stage_aux[3][ENTRY_BITS-1:0]),
    .region_write(stage_kind[0] == SLOT_RWRITE && sequencer_write_enable),
    .region_write_slot({sequencer_set, sequencer_write_way}),
    .fill_slot_request(fill_port_slot_request),
    .fill_slot_grant(fill_slot_grant),
    .fill_slot_entry(fill_slot_entry),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_tag_row(fill_tag_row),
    .fill_data_row(fill_data_row),
    .fill_write(fill_write),
    .slot_granted(slot_granted),
    .region_fill_valid(region_fill_valid),
    .region_fill_ready(region_fill_ready),
    .region_fill_refused(region_fill_refused),
    .region_fill_written(region_fill_written),
    .region_fill_parked(region_fill_parked),
    .region_fill_parked_set(region_fill_parked_set),
    .region_fill_entry(region_fill_entry),
    .region_fill_key(region_fill_key),
    .region_fill_not_present(region_fill_not_present),
    .region_fill_fields(region_fill_fields),
    .count_stale_fill(count_stale_fill),
    .busy(fill_busy)
  );

  // slots owed to replayed lookups
  // a record holds a region slot from a fill's write until the last lookup that the fill replays passes
  // L6 unmarked. A written page fill takes one when its slot is in L3, and a written region fill at its
  // broadcast. One edge after the fill's slot has freed the entry, the record takes the last row of the
  // entry's list as its tail, and a stale lookup of the slot, which rejoins the replay list at its end,
  // becomes the tail.
  localparam int GUARDS = 5;

  logic [GUARDS-1:0] guard_valid;
  logic [GUARDS-1:0] guard_page_open;
  logic [GUARDS-1:0] guard_region_open;
  logic [GUARDS-1:0][8:0] guard_slot;
  logic [GUARDS-1:0][ROW_BITS-1:0] guard_tail;
  logic [GUARDS-1:0] page_same;
  logic [GUARDS-1:0] region_same;
  logic [GUARDS-1:0] lowest_free;
  logic [GUARDS-1:0] highest_free;
  logic [GUARDS-1:0] page_allocate;
  logic [GUARDS-1:0] region_allocate;
  logic [GUARDS-1:0] page_hold;
  logic [GUARDS-1:0] region_hold;
  logic [GUARDS-1:0] guard_stale;
  logic [GUARDS-1:0] guard_passed;
  logic [1:0] guard_protected;
  logic page_take;
  logic region_take;
  logic [8:0] page_slot;
  logic [8:0] region_slot;
  logic takes_share;
  logic page_tail_load;
  logic region_tail_load;
  logic translate_pass;
  logic translate_slot_stale;

  assign page_take = stage_kind[3] == SLOT_PFILL && fill_write;
  assign page_slot = fill_tag_row[33:25];
  assign region_take = broadcast_valid && broadcast_slot_valid && stage_kind[1] == SLOT_RWRITE && stage_aux_valid[1];
  assign region_slot = {broadcast_set, broadcast_way};
  assign takes_share = page_take && region_take && page_slot == region_slot;
  assign page_tail_load = stage_kind[7] == SLOT_PFILL;
  assign region_tail_load = stage_kind[7] == SLOT_RWRITE && stage_aux_valid[7];
  assign translate_pass = stage_kind[6] == SLOT_LOOKUP && !l6_stale_valid;
  assign translate_slot_stale = stage_kind[6] == SLOT_LOOKUP && l6_stale_valid && l6_miss_kind == MISS_PAGE;

  for (genvar g = 0; g < GUARDS; g++) begin : g_guard
    assign page_same[g] = guard_valid[g] && guard_slot[g] == page_slot;
    assign region_same[g] = guard_valid[g] && guard_slot[g] == region_slot;
    assign guard_stale[g] = translate_slot_stale && guard_valid[g] && l6_miss_slot == guard_slot[g];
    assign guard_passed[g] = translate_pass && !guard_page_open[g] && !guard_region_open[g] && l6_miss_row == guard_tail[g];
  end

  // a take of a slot already held reopens that record. Otherwise a page fill takes the lowest free
  // record and a region fill the highest, so that two takes in one cycle never meet, and the two fills
  // share one record when they take the same slot in one cycle.
  always_comb begin
    lowest_free = '0;
    highest_free = '0;
    for (int g = GUARDS - 1; g >= 0; g--) begin
      if (!guard_valid[g])
        lowest_free = GUARDS'(1) << g;
    end
    for (int g = 0; g < GUARDS; g++) begin
      if (!guard_valid[g])
        highest_free = GUARDS'(1) << g;
    end
  end

  assign page_allocate = (page_take && page_same == '0) ? lowest_free : '0;
  assign region_allocate = (region_take && region_same == '0 && !takes_share) ? highest_free : '0;
  assign page_hold = page_take ? (page_same | page_allocate) : '0;
  assign region_hold = region_take ? (region_same | region_allocate | (takes_share ? page_allocate : '0)) : '0;

  always_ff @(posedge table_clk) begin
    if (reset) begin
      guard_valid <= '0;
      guard_page_open <= '0;
      guard_region_open <= '0;
    end else begin
      guard_valid <= (guard_valid & ~guard_passed) | page_hold | region_hold;
      guard_page_open <= page_hold | (guard_page_open & ~{GUARDS{page_tail_load}});
      guard_region_open <= region_hold | (guard_region_open & ~{GUARDS{region_tail_load}});
    end
  end

  always_ff @(posedge table_clk) begin
    for (int g = 0; g < GUARDS; g++) begin
      if (page_allocate[g])
        guard_slot[g] <= page_slot;
      else if (region_allocate[g])
        guard_slot[g] <= region_slot;
      if (guard_stale[g])
        guard_tail[g] <= l6_miss_row;
      else if ((page_tail_load && guard_page_open[g]) || (region_tail_load && guard_region_open[g]))
        guard_tail[g] <= completed_tail;
    end
  end

  always_comb begin
    guard_protected = '0;
    for (int g = 0; g < GUARDS; g++) begin
      if (guard_valid[g] && guard_slot[g][8:1] == broadcast_set)
        guard_protected[guard_slot[g][0]] = 1'b1;
    end
  end

  always_ff @(posedge table_clk) begin
    if (reset)
      protected_ways <= '0;
    else
      protected_ways <= page_protected | guard_protected;
  end

  assign protection_busy = (|guard_valid) | (protected_ways != 2'b00);

  // record claims
  // a written page fill asks for its slot while a record is free, or two while a region fill is held, and
  // the sequencer starts a region fill while a record is free beyond the one of a granted page fill. Both
  // flags are registers and lag by a cycle, which is safe because a held fill waits two cycles before it
  // can start, so a page fill granted in the cycle before the start has already seen it held.
  logic free_one;
  logic free_two;
  logic page_granted;
  logic region_held;

  always_comb begin
    free_one = 1'b0;
    free_two = 1'b0;
    for (int g = 0; g < GUARDS; g++) begin
      free_two = free_two | (free_one & ~guard_valid[g]);
      free_one = free_one | ~guard_valid[g];
    end
  end

  assign page_granted = fill_write & slot_granted;

  always_ff @(posedge table_clk) begin
    if (reset) begin
      region_held <= 1'b0;
      record_room <= 1'b0;
    end else begin
      region_held <= region_fill_held;
      record_room <= free_two | (free_one & ~page_granted);
    end
  end

  assign fill_slot_request = fill_port_slot_request & (free_two | (free_one & ~region_held) | ~fill_write);

  // replay unit and payload store
  logic payload_read_enable;
  logic [ROW_BITS-1:0] payload_read_row;

  mtt_replay u_replay (
    .clk(table_clk),
    .reset(reset),
    .list_valid(replay_list_valid),
    .list_head(replay_list_head),
    .list_pop(replay_list_pop),
    .replay_request(replay_request),
    .replay_grant(replay_grant),
    .replay_row(replay_row),
    .read_enable(payload_read_enable),
    .read_row(payload_read_row),
    .busy(replay_busy)
  );

  mtt_payload_store u_payload (
    .clk(clk),
    .macro_clk(table_clk),
    .reset(reset),
    .write_enable(payload_write),
    .write_row(payload_write_row),
    .write_data(payload_write_data),
    .read_enable(payload_read_enable),
    .read_row(payload_read_row),
    .read_data(replay_lookup)
  );

  // stage 6 events come only from lookups
  always @(posedge clk) begin
    if (reset_seen && !reset)
      assert (!(l6_miss_valid || l6_stale_valid) || stage_kind[6] == SLOT_LOOKUP);
  end

  // a take finds a record, reopens at most one, and never meets an open record of its own kind
  always @(posedge clk) begin
    if (reset_seen && !reset && page_take)
      assert ($onehot0(page_same) && page_hold != '0 && (guard_page_open & guard_valid) == '0);
    if (reset_seen && !reset && region_take)
      assert ($onehot0(region_same) && region_hold != '0 && (guard_region_open & guard_valid) == '0);
    if (reset_seen && !reset)
      assert (((guard_page_open | guard_region_open) & ~guard_valid) == '0 && (page_allocate & region_allocate) == '0);
  end

endmodule
