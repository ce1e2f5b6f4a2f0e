module mtt_pending_table
  import mtt_pkg::*;
#(
  parameter int PENDING_DEPTH = 48
) (
  input  logic clk,
  input  logic reset,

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
  input  logic complete_valid,
  input  logic [ENTRY_BITS-1:0] complete_entry,

  input  logic broadcast_valid,
  input  logic [7:0] broadcast_set,
  input  logic broadcast_way,
  input  logic broadcast_slot_valid,
  input  logic [31:0] broadcast_key,

  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic read_valid,
  output logic read_kind,
  output logic read_stale,
  output logic read_sent,
  output logic read_taken,
  output logic [40:0] read_match_key,
  output logic [23:0] read_key_tag,
  output logic [2:0] read_victim,
  input  logic take_fill,

  output logic queue_valid,
  output logic [ENTRY_BITS-1:0] queue_head,
  input  logic queue_pop,
  input  logic miss_sent,
  input  logic [ENTRY_BITS-1:0] miss_sent_entry,

  output logic replay_list_valid,
  output logic [ROW_BITS-1:0] replay_list_head,
  input  logic replay_list_pop,

  input  logic [ENTRY_BITS-1:0] stale_query_entry,
  output logic stale_query_result,

  output logic [6:0] entries_in_use,
  output logic busy
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  localparam int DEPTH = PENDING_DEPTH;

  function automatic logic [DEPTH-1:0] entry_decode(input logic [ENTRY_BITS-1:0] index);
    for (int e = 0; e < DEPTH; e++)
      entry_decode[e] = index == ENTRY_BITS'(e);
  endfunction

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i])
        lowest_of_eight = 3'(i);
    end
  endfunction

  // entries
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_kind;
  logic [DEPTH-1:0] entry_stale;
  logic [DEPTH-1:0] entry_sent;
  logic [DEPTH-1:0] entry_taken;
  logic [DEPTH-1:0][40:0] entry_match_key;
  logic [DEPTH-1:0][23:0] entry_key_tag;
  logic [DEPTH-1:0][2:0] entry_victim;
  logic [DEPTH-1:0][ROW_BITS-1:0] entry_head;
  logic [DEPTH-1:0][ROW_BITS-1:0] entry_tail;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_next;

  // lists
  logic [PAYLOAD_ROWS-1:0][ROW_BITS-1:0] row_next;
  logic overflow_valid;
  logic [ROW_BITS-1:0] overflow_head;
  logic [ROW_BITS-1:0] overflow_tail;
  logic replay_valid;
  logic [ROW_BITS-1:0] replay_head;
  logic [ROW_BITS-1:0] replay_tail;
  logic [ENTRY_BITS-1:0] queue_tail;

  // row links are written one edge after the event that makes them
  logic link_valid_a;
  logic [ROW_BITS-1:0] link_row_a;
  logic [ROW_BITS-1:0] link_next_a;
  logic link_valid_b;
  logic [ROW_BITS-1:0] link_row_b;
  logic [ROW_BITS-1:0] link_next_b;

  // free entry, chosen one cycle ahead
  logic free_valid;
  logic [ENTRY_BITS-1:0] free_index;

  // one-hot selects
  logic [DEPTH-1:0] free_onehot;
  logic [DEPTH-1:0] free_load;
  logic [DEPTH-1:0] allocate_onehot;
  logic [DEPTH-1:0] complete_onehot;
  logic [DEPTH-1:0] sent_onehot;
  logic [DEPTH-1:0] read_onehot;
  logic [DEPTH-1:0] take_onehot;
  logic [DEPTH-1:0] queue_head_onehot;
  logic [DEPTH-1:0] queue_tail_onehot;

  assign free_onehot = entry_decode(free_index) & {DEPTH{free_valid}};
  assign free_load = free_onehot & {DEPTH{l6_miss_valid}};
  assign complete_onehot = entry_decode(complete_entry) & {DEPTH{complete_valid}};
  assign sent_onehot = entry_decode(miss_sent_entry) & {DEPTH{miss_sent}};
  assign read_onehot = entry_decode(read_entry);
  assign take_onehot = read_onehot & {DEPTH{take_fill}};
  assign queue_head_onehot = entry_decode(queue_head);
  assign queue_tail_onehot = entry_decode(queue_tail);

  // match and broadcast compare in every entry
  logic [40:0] miss_match_key;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] broadcast_hit;
  logic [8:0] broadcast_slot;

  assign miss_match_key = l6_miss_kind ? {l6_miss_slot, l6_miss_generation, l6_miss_page} : {9'd0, l6_miss_key};
  assign broadcast_slot = {broadcast_set, broadcast_way};

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic key_equal;
    logic region_hit;
    logic page_hit;

    assign key_equal = entry_kind[e] == l6_miss_kind && entry_match_key[e] == miss_match_key;
    assign match[e] = entry_valid[e] & ~entry_stale[e] & key_equal;

    assign region_hit = entry_match_key[e][31:0] == broadcast_key;
    assign page_hit = broadcast_slot_valid && entry_match_key[e][40:32] == broadcast_slot;
    assign broadcast_hit[e] = broadcast_valid & entry_valid[e] & (entry_kind[e] ? page_hit : region_hit);
  end

  logic any_match;
  logic merge;
  logic allocate;
  logic overflow;
  logic miss_broadcast_hit;

  assign any_match = |match;
  assign merge = l6_miss_valid & any_match;
  assign allocate = l6_miss_valid & ~any_match & free_valid;
  assign overflow = l6_miss_valid & ~any_match & ~free_valid;
  assign allocate_onehot = free_onehot & {DEPTH{allocate}};

  // a miss that meets a broadcast for its own key is born stale
  assign miss_broadcast_hit = broadcast_valid && (l6_miss_kind ? broadcast_slot_valid && l6_miss_slot == broadcast_slot : l6_miss_key == broadcast_key);

  // entry selects
  logic [ROW_BITS-1:0] merge_tail;
  logic [ROW_BITS-1:0] complete_head;
  logic [ROW_BITS-1:0] complete_tail;
  logic [ENTRY_BITS-1:0] queue_head_next;

  always_comb begin
    merge_tail = '0;
    complete_head = '0;
    complete_tail = '0;
    queue_head_next = '0;
    for (int e = 0; e < DEPTH; e++) begin
      merge_tail = merge_tail | ({ROW_BITS{match[e]}} & entry_tail[e]);
      complete_head = complete_head | ({ROW_BITS{complete_onehot[e]}} & entry_head[e]);
      complete_tail = complete_tail | ({ROW_BITS{complete_onehot[e]}} & entry_tail[e]);
      queue_head_next = queue_head_next | ({ENTRY_BITS{queue_head_onehot[e]}} & entry_next[e]);
    end
  end

  // read port for the miss and fill ports
  always_comb begin
    read_match_key = '0;
    read_key_tag = '0;
    read_victim = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_match_key = read_match_key | ({41{read_onehot[e]}} & entry_match_key[e]);
      read_key_tag = read_key_tag | ({24{read_onehot[e]}} & entry_key_tag[e]);
      read_victim = read_victim | ({3{read_onehot[e]}} & entry_victim[e]);
    end
  end

  assign read_valid = |(read_onehot & entry_valid);
  assign read_kind = |(read_onehot & entry_kind);
  assign read_stale = |(read_onehot & (entry_stale | broadcast_hit));
  assign read_sent = |(read_onehot & entry_sent);
  assign read_taken = |(read_onehot & entry_taken);

  // registered state only: the sequencer is the one source of broadcasts, and its own last broadcast
  // has reached entry_stale before its next operation reads this
  assign stale_query_result = |(entry_decode(stale_query_entry) & entry_stale);

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_stale <= '0;
      entry_sent <= '0;
      entry_taken <= '0;
    end else begin
      entry_valid <= (entry_valid | allocate_onehot) & ~complete_onehot;
      entry_stale <= (entry_stale | broadcast_hit | (allocate_onehot & {DEPTH{miss_broadcast_hit}})) & ~complete_onehot;
      entry_sent <= (entry_sent | sent_onehot) & ~complete_onehot;
      entry_taken <= (entry_taken | take_onehot) & ~complete_onehot;
    end
  end

  // the free entry takes every miss's fields, so that allocation only sets valid
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (free_load[e]) begin
        entry_kind[e] <= l6_miss_kind;
        entry_match_key[e] <= miss_match_key;
        entry_key_tag[e] <= l6_miss_key[31:8];
        entry_victim[e] <= l6_miss_victim;
        entry_head[e] <= l6_miss_row;
      end
      if (free_load[e] | (l6_miss_valid & match[e]))
        entry_tail[e] <= l6_miss_row;
    end
  end

  // free entry
  logic [DEPTH-1:0] free_open;
  logic [63:0] free_candidates;
  logic [7:0] candidate_groups;
  logic [2:0] candidate_group;
  logic [7:0] candidate_members;
  logic candidate_found;
  logic [ENTRY_BITS-1:0] candidate_index;

  assign free_open = ~entry_valid & ~free_onehot;
  assign free_candidates = 64'(free_open);

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign candidate_groups[g] = |free_candidates[8*g +: 8];
  end

  assign candidate_group = lowest_of_eight(candidate_groups);
  assign candidate_members = free_candidates[8*candidate_group +: 8];
  assign candidate_found = |candidate_groups;
  assign candidate_index = {candidate_group, lowest_of_eight(candidate_members)};

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b1;
      free_index <= '0;
    end else if (allocate) begin
      free_valid <= candidate_found;
      free_index <= candidate_index;
    end else if (!free_valid && complete_valid) begin
      free_valid <= 1'b1;
      free_index <= complete_entry;
    end
  end

  // the count follows the valid bits one edge later, which keeps it out of the loop
  logic allocated;
  logic completed;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= 1'b0;
      completed <= 1'b0;
      entries_in_use <= '0;
    end else begin
      allocated <= allocate;
      completed <= complete_valid;
      if (allocated && !completed)
        entries_in_use <= entries_in_use + 7'd1;
      else if (completed && !allocated)
        entries_in_use <= entries_in_use - 7'd1;
    end
  end

  // miss queue, entries in allocation order
  logic queue_keep;

  assign queue_keep = queue_valid & ~(queue_pop & (queue_head == queue_tail));

  always_ff @(posedge clk) begin
    if (reset)
      queue_valid <= 1'b0;
    else
      queue_valid <= queue_keep | allocate;
  end

  always_ff @(posedge clk) begin
    if (allocate)
      queue_tail <= free_index;
    if (allocate & ~queue_keep)
      queue_head <= free_index;
    else if (queue_pop)
      queue_head <= queue_head_next;
  end

  // the tail's link is unused until the next allocation, so it is written on every miss
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (l6_miss_valid & queue_tail_onehot[e])
        entry_next[e] <= free_index;
    end
  end

  // overflow list
  always_ff @(posedge clk) begin
    if (reset)
      overflow_valid <= 1'b0;
    else if (complete_valid)
      overflow_valid <= 1'b0;
    else if (overflow)
      overflow_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (overflow & ~overflow_valid)
      overflow_head <= l6_miss_row;
    if (overflow)
      overflow_tail <= l6_miss_row;
  end

  // replay list: a stale row, or a completed entry's list followed by the overflow list
  logic replay_append;
  logic replay_keep;
  logic [ROW_BITS-1:0] segment_head;
  logic [ROW_BITS-1:0] segment_tail;
  logic [ROW_BITS-1:0] replay_head_next;

  assign replay_append = l6_stale_valid | complete_valid;
  assign replay_keep = replay_valid & ~(replay_list_pop & (replay_head == replay_tail));
  assign segment_head = l6_stale_valid ? l6_stale_row : complete_head;
  assign segment_tail = l6_stale_valid ? l6_stale_row : overflow_valid ? overflow_tail : complete_tail;

  always_comb begin
    replay_head_next = row_next[replay_head];
    if (link_valid_b && link_row_b == replay_head)
      replay_head_next = link_next_b;
    if (link_valid_a && link_row_a == replay_head)
      replay_head_next = link_next_a;
  end

  always_ff @(posedge clk) begin
    if (reset)
      replay_valid <= 1'b0;
    else
      replay_valid <= replay_keep | replay_append;
  end

  always_ff @(posedge clk) begin
    if (replay_append)
      replay_tail <= segment_tail;
    if (replay_append & ~replay_keep)
      replay_head <= segment_head;
    else if (replay_list_pop)
      replay_head <= replay_head_next;
  end

  assign replay_list_valid = replay_valid;
  assign replay_list_head = replay_head;

  // row links
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid_a <= 1'b0;
      link_valid_b <= 1'b0;
    end else begin
      link_valid_a <= merge | (overflow & overflow_valid) | (replay_append & replay_keep);
      link_valid_b <= complete_valid & overflow_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l6_miss_valid) begin
      link_row_a <= any_match ? merge_tail : overflow_tail;
      link_next_a <= l6_miss_row;
    end else if (replay_append) begin
      link_row_a <= replay_tail;
      link_next_a <= segment_head;
    end
    if (complete_valid) begin
      link_row_b <= complete_tail;
      link_next_b <= overflow_head;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < PAYLOAD_ROWS; r++) begin
      if (link_valid_a && link_row_a == ROW_BITS'(r))
        row_next[r] <= link_next_a;
      if (link_valid_b && link_row_b == ROW_BITS'(r))
        row_next[r] <= link_next_b;
    end
  end

  assign busy = entries_in_use != 7'd0 || allocated || replay_valid || overflow_valid || link_valid_a || link_valid_b;

  // row membership, kept for the checks only
  logic [PAYLOAD_ROWS-1:0] row_listed;

  always @(posedge clk) begin
    if (reset) begin
      row_listed <= '0;
    end else begin
      for (int r = 0; r < PAYLOAD_ROWS; r++) begin
        if ((l6_miss_valid && l6_miss_row == ROW_BITS'(r)) || (l6_stale_valid && l6_stale_row == ROW_BITS'(r)))
          row_listed[r] <= 1'b1;
        else if (replay_list_pop && replay_head == ROW_BITS'(r))
          row_listed[r] <= 1'b0;
      end
    end
  end

  // one event per cycle at stage 6, and a row joins at most one list
  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(l6_miss_valid && l6_stale_valid) && !(l6_miss_valid && complete_valid) && !(l6_stale_valid && complete_valid));
      assert (!l6_miss_valid || !row_listed[l6_miss_row]);
      assert (!l6_stale_valid || !row_listed[l6_stale_row]);
      assert (!replay_list_pop || (replay_valid && row_listed[replay_head]));
      assert (!queue_pop || queue_valid);
      assert (!(l6_miss_valid && l6_miss_kind) || l6_miss_slot[8:1] == l6_miss_key[7:0]);
    end
  end

  // entry state and the free entry
  logic [6:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int e = 0; e < DEPTH; e++)
      valid_count = valid_count + 7'(entry_valid[e]);
  end

  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert ((match & (match - 1'b1)) == '0);
      assert (!free_valid || (free_onehot & entry_valid) == '0);
      assert (free_valid || &entry_valid);
      assert (((entry_stale | entry_sent | entry_taken) & ~entry_valid) == '0);
      assert (!complete_valid || (complete_onehot & entry_valid & entry_taken) != '0);
      assert (!take_fill || (read_onehot & entry_valid & entry_sent & ~entry_taken) != '0);
      assert (!miss_sent || (sent_onehot & entry_valid & ~entry_sent) != '0);
    end
  end

  // never two open entries of one kind and key
  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      for (int a = 0; a < DEPTH; a++) begin
        for (int b = a + 1; b < DEPTH; b++) begin
          assert (!(entry_valid[a] && !entry_stale[a] && entry_valid[b] && !entry_stale[b] && entry_kind[a] == entry_kind[b] && entry_match_key[a] == entry_match_key[b]));
        end
      end
    end
  end

  // match, allocate, merge and stale-mark take one cycle
  logic checked;
  logic previous_allocate;
  logic previous_merge;
  logic [DEPTH-1:0] previous_allocate_onehot;
  logic [DEPTH-1:0] previous_marked;
  logic [DEPTH-1:0] previous_match;
  logic [ROW_BITS-1:0] previous_merge_tail;
  logic [ROW_BITS-1:0] previous_row;
  logic [6:0] previous_valid_count;

  always @(posedge clk) begin
    checked <= !reset;
    previous_valid_count <= valid_count;
    previous_allocate <= allocate;
    previous_merge <= merge;
    previous_allocate_onehot <= allocate_onehot;
    previous_marked <= broadcast_hit & ~complete_onehot;
    previous_match <= match & {DEPTH{l6_miss_valid}};
    previous_merge_tail <= merge_tail;
    previous_row <= l6_miss_row;
  end

  always @(posedge clk) begin
    if (reset_seen && checked && !reset) begin
      assert (entries_in_use == previous_valid_count);
      assert (!previous_allocate || (previous_allocate_onehot & entry_valid) != '0);
      assert ((previous_marked & ~entry_stale) == '0);
      assert (!previous_merge || (link_valid_a && link_row_a == previous_merge_tail && link_next_a == previous_row));
      for (int e = 0; e < DEPTH; e++)
        assert (!previous_match[e] || entry_tail[e] == previous_row);
      assert (!(link_valid_a && link_valid_b && link_row_a == link_row_b));
    end
  end

endmodule
