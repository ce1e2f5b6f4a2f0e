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

  input  logic read_check,
  input  logic [ENTRY_BITS-1:0] check_entry,
  output logic read_valid,
  output logic read_kind,
  output logic read_stale,
  output logic checked_stale,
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
  output logic [ROW_BITS-1:0] completed_tail,
  input  logic replay_list_pop,

  input  logic [ENTRY_BITS-1:0] stale_query_entry,
  output logic stale_query_result,

  output logic [1:0] page_protected,
  output logic [6:0] entries_in_use,
  output logic busy
);

  // the table takes the synchronized reset through a register of its own, so that the reset tree of
  // the block does not reach the loop flops, and it leaves reset one cycle after the rest
  logic table_reset;

  always_ff @(posedge clk) begin
    table_reset <= reset;
  end

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (table_reset)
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
  logic overflow_listed;
  logic [ROW_BITS-1:0] overflow_first;
  logic [ROW_BITS-1:0] overflow_last;
  logic replay_valid;
  logic [ROW_BITS-1:0] replay_head;
  logic [ROW_BITS-1:0] replay_tail;
  logic [ENTRY_BITS-1:0] queue_tail;
  logic [ENTRY_BITS-1:0] queue_last;
  logic queue_filled;

  // row links are written one edge after the event that makes them
  logic link_valid_a;
  logic [ROW_BITS-1:0] link_row_a;
  logic [ROW_BITS-1:0] link_next_a;
  logic link_valid_b;
  logic [ROW_BITS-1:0] link_row_b;
  logic [ROW_BITS-1:0] link_next_b;
  logic link_valid;
  logic [ROW_BITS-1:0] link_row;
  logic [ROW_BITS-1:0] link_next;

  // free entry, chosen one cycle ahead
  logic free_valid;
  logic free_ready;
  logic [ENTRY_BITS-1:0] free_index;

  // last miss, staged for one cycle
  // an allocated entry takes its fields and its valid bit one edge after the match, and the free entry,
  // the miss queue and the overflow list take the miss then too, so that the match result drives a few
  // flops and no clock gate. Until then the next miss and the miss port use the staged copy.
  logic staged_kind;
  logic [40:0] staged_match_key;
  logic [23:0] staged_key_tag;
  logic [2:0] staged_victim;
  logic [ROW_BITS-1:0] staged_row;
  logic staged_born_stale;
  logic staged_miss;
  logic staged_allocate;
  logic staged_overflow;
  logic staged_last_free;
  logic [ENTRY_BITS-1:0] staged_index;
  logic [DEPTH-1:0] staged_merge;

  // taken is written one edge after the fill check
  logic take_load;
  logic [ENTRY_BITS-1:0] take_index;

  // one-hot selects
  logic [DEPTH-1:0] free_onehot;
  logic [DEPTH-1:0] staged_onehot;
  logic [DEPTH-1:0] staged_join;
  logic [DEPTH-1:0] complete_onehot;
  logic [DEPTH-1:0] sent_onehot;
  logic [DEPTH-1:0] read_onehot;
  logic [DEPTH-1:0] take_onehot;
  logic [DEPTH-1:0] queue_head_onehot;
  logic [DEPTH-1:0] queue_tail_onehot;

  assign free_onehot = entry_decode(free_index) & {DEPTH{free_ready}};
  assign staged_onehot = entry_decode(staged_index) & {DEPTH{staged_allocate}};
  assign staged_join = staged_onehot | staged_merge;
  assign complete_onehot = entry_decode(complete_entry) & {DEPTH{complete_valid}};
  assign sent_onehot = entry_decode(miss_sent_entry) & {DEPTH{miss_sent}};
  assign read_onehot = read_check ? entry_decode(check_entry) : entry_decode(queue_head);
  assign take_onehot = entry_decode(take_index) & {DEPTH{take_load}};
  assign queue_head_onehot = entry_decode(queue_head);
  assign queue_tail_onehot = entry_decode(queue_last);

  // match and broadcast compare in every entry and in the staged copy
  // a region miss carries its key in the generation and page fields, so both kinds compare one key
  logic [41:0] miss_compare_key;
  logic [8:0] broadcast_slot;
  logic [DEPTH-1:0] entry_match;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] broadcast_hit;
  logic [DEPTH-1:0] stale_before;
  logic staged_open;
  logic staged_match;
  logic staged_broadcast_hit;

  assign miss_compare_key = {l6_miss_kind, l6_miss_slot, l6_miss_generation, l6_miss_page};
  assign broadcast_slot = {broadcast_set, broadcast_way};

  logic [DEPTH-1:0] page_waiting;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic key_equal;
    logic set_equal;
    logic region_hit;
    logic page_hit;
    logic entry_hit;

    assign key_equal = {entry_kind[e], entry_match_key[e]} == miss_compare_key;
    assign entry_match[e] = entry_valid[e] & ~entry_stale[e] & key_equal;
    assign match[e] = entry_match[e] | (staged_onehot[e] & staged_match);

    assign set_equal = entry_match_key[e][40:33] == broadcast_set;
    assign region_hit = entry_match_key[e][31:0] == broadcast_key;
    assign page_hit = broadcast_slot_valid && set_equal && entry_match_key[e][32] == broadcast_way;
    assign page_waiting[e] = entry_valid[e] & ~entry_stale[e] & entry_kind[e] & set_equal;
    assign entry_hit = broadcast_valid & entry_valid[e] & (entry_kind[e] ? page_hit : region_hit);
    assign broadcast_hit[e] = staged_onehot[e] ? staged_broadcast_hit : entry_hit;
    assign stale_before[e] = staged_onehot[e] ? staged_born_stale : entry_stale[e];
  end

  assign staged_open = staged_allocate & ~staged_born_stale;
  assign staged_match = staged_open && {staged_kind, staged_match_key} == miss_compare_key;
  assign staged_broadcast_hit = broadcast_valid && (staged_kind ? broadcast_slot_valid && staged_match_key[40:32] == broadcast_slot : staged_match_key[31:0] == broadcast_key);

  // ways of the sequencer's set that a waiting page entry names
  logic staged_waiting;
  logic [DEPTH-1:0] entry_way;

  assign staged_waiting = staged_open && staged_kind && staged_match_key[40:33] == broadcast_set;

  always_comb begin
    for (int e = 0; e < DEPTH; e++)
      entry_way[e] = entry_match_key[e][32];
  end

  assign page_protected[0] = (|(page_waiting & ~entry_way)) | (staged_waiting & ~staged_match_key[32]);
  assign page_protected[1] = (|(page_waiting & entry_way)) | (staged_waiting & staged_match_key[32]);

  logic any_match;
  logic merge;
  logic allocate;
  logic overflow;
  logic miss_broadcast_hit;

  assign any_match = (|entry_match) | staged_match;
  assign merge = l6_miss_valid & any_match;
  assign allocate = l6_miss_valid & ~any_match & free_ready;
  assign overflow = l6_miss_valid & ~any_match & ~free_ready;

  // a miss that meets a broadcast for its own key is born stale
  assign miss_broadcast_hit = broadcast_valid && (l6_miss_kind ? broadcast_slot_valid && l6_miss_slot == broadcast_slot : l6_miss_key == broadcast_key);

  // entry selects
  // a merge is linked one cycle later, from the tail that its entry holds then
  logic [ROW_BITS-1:0] merge_link_row;
  logic merge_link_valid;
  logic [ROW_BITS-1:0] complete_head;
  logic [ROW_BITS-1:0] complete_settled_tail;
  logic [ROW_BITS-1:0] complete_tail;
  logic [ENTRY_BITS-1:0] queue_head_next;

  always_comb begin
    merge_link_row = '0;
    complete_head = '0;
    complete_settled_tail = '0;
    queue_head_next = '0;
    for (int e = 0; e < DEPTH; e++) begin
      merge_link_row = merge_link_row | ({ROW_BITS{staged_merge[e]}} & entry_tail[e]);
      complete_head = complete_head | ({ROW_BITS{complete_onehot[e]}} & entry_head[e]);
      complete_settled_tail = complete_settled_tail | ({ROW_BITS{complete_onehot[e]}} & entry_tail[e]);
      queue_head_next = queue_head_next | ({ENTRY_BITS{queue_head_onehot[e]}} & entry_next[e]);
    end
  end

  assign merge_link_valid = |staged_merge;
  assign complete_tail = (|(complete_onehot & staged_merge)) ? staged_row : complete_settled_tail;

  // read port for the miss and fill ports
  // the miss port can read an entry in the cycle after its allocation, when only the staged copy holds
  // its fields, and the copy is selected after the entry select so that it stays off the select's
  // path. A fill check never reads that entry, since its miss has not been sent.
  logic read_staged;
  logic [40:0] entry_read_match_key;
  logic [23:0] entry_read_key_tag;
  logic [2:0] entry_read_victim;

  assign read_staged = ~read_check & staged_allocate & (queue_head == staged_index);

  always_comb begin
    entry_read_match_key = '0;
    entry_read_key_tag = '0;
    entry_read_victim = '0;
    for (int e = 0; e < DEPTH; e++) begin
      entry_read_match_key = entry_read_match_key | ({41{read_onehot[e]}} & entry_match_key[e]);
      entry_read_key_tag = entry_read_key_tag | ({24{read_onehot[e]}} & entry_key_tag[e]);
      entry_read_victim = entry_read_victim | ({3{read_onehot[e]}} & entry_victim[e]);
    end
  end

  assign read_match_key = read_staged ? staged_match_key : entry_read_match_key;
  assign read_key_tag = read_staged ? staged_key_tag : entry_read_key_tag;
  assign read_victim = read_staged ? staged_victim : entry_read_victim;
  assign read_valid = |(read_onehot & entry_valid);
  assign read_kind = read_staged ? staged_kind : |(read_onehot & entry_kind);
  assign read_stale = |(read_onehot & (entry_stale | broadcast_hit));
  assign checked_stale = |(entry_decode(check_entry) & (entry_stale | broadcast_hit));
  assign read_sent = |(read_onehot & entry_sent);
  assign read_taken = |(read_onehot & entry_taken);

  // registered state only: the sequencer is the one source of broadcasts, and its own last broadcast
  // has reached entry_stale before its next operation reads this
  assign stale_query_result = |(entry_decode(stale_query_entry) & entry_stale);

  // staged miss
  // the copy loads in every cycle, since it is read only in the cycle after a miss
  always_ff @(posedge clk) begin
    staged_kind <= l6_miss_kind;
    staged_match_key <= miss_compare_key[40:0];
    staged_key_tag <= l6_miss_key[31:8];
    staged_victim <= l6_miss_victim;
    staged_row <= l6_miss_row;
    staged_born_stale <= miss_broadcast_hit;
    staged_index <= free_index;
    staged_last_free <= ~candidate_found;
    take_index <= read_check ? check_entry : queue_head;
  end

  always_ff @(posedge clk) begin
    if (table_reset) begin
      staged_miss <= 1'b0;
      staged_allocate <= 1'b0;
      staged_overflow <= 1'b0;
      staged_merge <= '0;
      take_load <= 1'b0;
    end else begin
      staged_miss <= l6_miss_valid;
      staged_allocate <= allocate;
      staged_overflow <= overflow;
      staged_merge <= match & {DEPTH{l6_miss_valid}};
      take_load <= take_fill;
    end
  end

  // entry state, plain flops
  always_ff @(posedge clk) begin
    if (table_reset) begin
      entry_valid <= '0;
      entry_stale <= '0;
      entry_sent <= '0;
      entry_taken <= '0;
    end else begin
      entry_valid <= (entry_valid | staged_onehot) & ~complete_onehot;
      entry_stale <= (stale_before | broadcast_hit) & ~complete_onehot;
      entry_sent <= (entry_sent | sent_onehot) & ~complete_onehot;
      entry_taken <= (entry_taken | take_onehot) & ~complete_onehot;
    end
  end

  // entry fields from the staged miss
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (staged_onehot[e]) begin
        entry_kind[e] <= staged_kind;
        entry_match_key[e] <= staged_match_key;
        entry_key_tag[e] <= staged_key_tag;
        entry_victim[e] <= staged_victim;
        entry_head[e] <= staged_row;
      end
      if (staged_join[e])
        entry_tail[e] <= staged_row;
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

  assign free_open = ~entry_valid & ~staged_onehot & ~free_onehot;
  assign free_candidates = 64'(free_open);

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign candidate_groups[g] = |free_candidates[8*g +: 8];
  end

  assign candidate_group = lowest_of_eight(candidate_groups);
  assign candidate_members = free_candidates[8*candidate_group +: 8];
  assign candidate_found = |candidate_groups;
  assign candidate_index = {candidate_group, lowest_of_eight(candidate_members)};

  // the index moves to another free entry on every miss, taken or not, and an allocation of the last
  // free entry clears free_ready through the staged miss, so that no flop here waits for the match
  assign free_ready = free_valid & ~(staged_allocate & staged_last_free);

  always_ff @(posedge clk) begin
    if (table_reset) begin
      free_valid <= 1'b1;
      free_index <= '0;
    end else if (l6_miss_valid && candidate_found) begin
      free_valid <= 1'b1;
      free_index <= candidate_index;
    end else if (!free_ready && complete_valid) begin
      free_valid <= 1'b1;
      free_index <= complete_entry;
    end else begin
      free_valid <= free_ready;
    end
  end

  // the count follows the valid bits
  always_ff @(posedge clk) begin
    if (table_reset)
      entries_in_use <= '0;
    else if (staged_allocate && !complete_valid)
      entries_in_use <= entries_in_use + 7'd1;
    else if (complete_valid && !staged_allocate)
      entries_in_use <= entries_in_use - 7'd1;
  end

  // miss queue, entries in allocation order
  // the tail register takes an allocation one edge late, and queue_last is the tail in effect. The head
  // needs no allocate term, because it takes the free entry whenever the queue is or becomes empty.
  logic queue_keep;
  logic queue_single;

  assign queue_valid = queue_filled | staged_allocate;
  assign queue_last = staged_allocate ? staged_index : queue_tail;
  assign queue_single = queue_head == queue_last;
  assign queue_keep = queue_valid & ~(queue_pop & queue_single);

  always_ff @(posedge clk) begin
    if (table_reset)
      queue_filled <= 1'b0;
    else
      queue_filled <= queue_keep;
  end

  always_ff @(posedge clk) begin
    if (staged_allocate)
      queue_tail <= staged_index;
    if (queue_pop)
      queue_head <= queue_single ? free_index : queue_head_next;
    else if (!queue_valid)
      queue_head <= free_index;
  end

  // the tail's link is unused until the next allocation, so it is written in every cycle
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (queue_tail_onehot[e])
        entry_next[e] <= free_index;
    end
  end

  // overflow list, which takes a miss one edge late through the staged copy
  assign overflow_listed = overflow_valid | staged_overflow;
  assign overflow_first = overflow_valid ? overflow_head : staged_row;
  assign overflow_last = staged_overflow ? staged_row : overflow_tail;

  always_ff @(posedge clk) begin
    if (table_reset)
      overflow_valid <= 1'b0;
    else
      overflow_valid <= overflow_listed & ~complete_valid;
  end

  always_ff @(posedge clk) begin
    overflow_head <= overflow_first;
    overflow_tail <= overflow_last;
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
  assign segment_tail = l6_stale_valid ? l6_stale_row : overflow_listed ? overflow_last : complete_tail;

  always_comb begin
    replay_head_next = row_next[replay_head];
    if (link_valid_b && link_row_b == replay_head)
      replay_head_next = link_next_b;
    if (link_valid && link_row == replay_head)
      replay_head_next = link_next;
  end

  always_ff @(posedge clk) begin
    if (table_reset)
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
    if (table_reset) begin
      link_valid_a <= 1'b0;
      link_valid_b <= 1'b0;
    end else begin
      link_valid_a <= replay_append & replay_keep;
      link_valid_b <= complete_valid & overflow_listed;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_append) begin
      link_row_a <= replay_tail;
      link_next_a <= segment_head;
    end
    if (complete_valid) begin
      link_row_b <= complete_tail;
      link_next_b <= overflow_first;
    end
  end

  // the last row of a completed entry's own list, for one cycle after its completion
  assign completed_tail = link_row_b;

  always_ff @(posedge clk) begin
    for (int r = 0; r < PAYLOAD_ROWS; r++) begin
      if (link_valid && link_row == ROW_BITS'(r))
        row_next[r] <= link_next;
      if (link_valid_b && link_row_b == ROW_BITS'(r))
        row_next[r] <= link_next_b;
    end
  end

  // the staged miss merged or overflowed, or the last cycle appended to the replay list, never two
  logic overflow_link_valid;

  assign overflow_link_valid = staged_overflow & overflow_valid;
  assign link_valid = merge_link_valid | overflow_link_valid | link_valid_a;
  assign link_row = merge_link_valid ? merge_link_row : staged_overflow ? overflow_tail : link_row_a;
  assign link_next = (merge_link_valid | staged_overflow) ? staged_row : link_next_a;

  assign busy = entries_in_use != 7'd0 || staged_miss || replay_valid || overflow_valid || link_valid_a || link_valid_b;

  // row membership, kept for the checks only
  logic [PAYLOAD_ROWS-1:0] row_listed;

  always @(posedge clk) begin
    if (table_reset) begin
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
    if (reset_seen && !table_reset) begin
      assert (!(l6_miss_valid && l6_stale_valid) && !(l6_miss_valid && complete_valid) && !(l6_stale_valid && complete_valid));
      assert (!l6_miss_valid || !row_listed[l6_miss_row]);
      assert (!l6_stale_valid || !row_listed[l6_stale_row]);
      assert (!replay_list_pop || (replay_valid && row_listed[replay_head]));
      assert (!queue_pop || queue_valid);
      assert (!(l6_miss_valid && l6_miss_kind) || l6_miss_slot[8:1] == l6_miss_key[7:0]);
    end
  end

  // entry state and the free entry
  // an entry allocated at the last edge is open through the staged copy
  logic [DEPTH-1:0] open_view;
  logic [DEPTH-1:0][ROW_BITS-1:0] tail_view;
  logic [ROW_BITS-1:0] merge_tail_view;
  logic [6:0] valid_count;

  assign open_view = entry_valid | staged_onehot;

  always_comb begin
    valid_count = '0;
    merge_tail_view = '0;
    for (int e = 0; e < DEPTH; e++) begin
      valid_count = valid_count + 7'(entry_valid[e]);
      tail_view[e] = staged_join[e] ? staged_row : entry_tail[e];
      merge_tail_view = merge_tail_view | ({ROW_BITS{match[e]}} & tail_view[e]);
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !table_reset) begin
      assert ((match & (match - 1'b1)) == '0);
      assert (entries_in_use == valid_count);
      assert (!free_ready || (free_onehot & open_view) == '0);
      assert (free_ready || &open_view);
      assert (((entry_stale | entry_sent | entry_taken) & ~entry_valid) == '0);
      assert ((staged_onehot & entry_valid) == '0);
      assert (!complete_valid || (complete_onehot & entry_valid & entry_taken) != '0);
      assert (!take_fill || (read_onehot & entry_valid & entry_sent & ~entry_taken) != '0);
      assert (!miss_sent || (sent_onehot & entry_valid & ~entry_sent) != '0);
    end
  end

  // never two open entries of one kind and key
  always @(posedge clk) begin
    if (reset_seen && !table_reset) begin
      for (int a = 0; a < DEPTH; a++) begin
        assert (!(staged_open && entry_valid[a] && !entry_stale[a] && {entry_kind[a], entry_match_key[a]} == {staged_kind, staged_match_key}));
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
  logic [41:0] previous_key;
  logic [ROW_BITS-1:0] previous_merge_tail;
  logic [ROW_BITS-1:0] previous_row;

  always @(posedge clk) begin
    checked <= !table_reset;
    previous_allocate <= allocate;
    previous_merge <= merge;
    previous_allocate_onehot <= free_onehot & {DEPTH{allocate}};
    previous_marked <= (broadcast_hit | (free_onehot & {DEPTH{allocate & miss_broadcast_hit}})) & ~complete_onehot;
    previous_match <= match & {DEPTH{l6_miss_valid}};
    previous_key <= miss_compare_key;
    previous_merge_tail <= merge_tail_view;
    previous_row <= l6_miss_row;
  end

  always @(posedge clk) begin
    if (reset_seen && checked && !table_reset) begin
      assert (!previous_allocate || (previous_allocate_onehot & open_view) != '0);
      assert (!previous_allocate || {staged_kind, staged_match_key} == previous_key);
      assert ((previous_marked & ~stale_before) == '0);
      assert (!previous_merge || (merge_link_valid && link_row == previous_merge_tail && link_next == previous_row));
      for (int e = 0; e < DEPTH; e++)
        assert (!previous_match[e] || tail_view[e] == previous_row);
      assert ((merge_link_valid + staged_overflow + link_valid_a) <= 1);
      assert (!(link_valid && link_valid_b && link_row == link_row_b));
    end
  end

endmodule
