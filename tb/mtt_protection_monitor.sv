`timescale 1ns/1ps

module mtt_protection_monitor
  import mtt_pkg::*;
#(
  parameter int PENDING_DEPTH = 48,
  parameter int RECORDS = 5
) (
  input logic clk,
  input logic rst_n,

  input logic miss_valid,
  input logic miss_ready,
  input logic [95:0] miss_data,
  input logic fill_valid,
  input logic fill_ready,
  input logic [127:0] fill_data,
  input logic fill_take,

  input logic [7:0][2:0] stage_kind,
  input logic [7:0][7:0] stage_aux,
  input logic [7:0] stage_aux_valid,
  input logic [ROW_BITS-1:0] l6_miss_row,
  input logic [31:0] l6_miss_key,
  input logic l6_miss_valid,
  input logic l6_stale_valid,

  input logic [PENDING_DEPTH-1:0] entry_valid,
  input logic [PENDING_DEPTH-1:0] entry_kind,
  input logic [PENDING_DEPTH-1:0] entry_stale,
  input logic [PENDING_DEPTH-1:0][40:0] entry_match_key,
  input logic staged_allocate,
  input logic staged_born_stale,
  input logic staged_kind,
  input logic [ENTRY_BITS-1:0] staged_index,
  input logic [40:0] staged_match_key,
  input logic [PENDING_DEPTH-1:0] staged_merge,

  input logic [7:0] sequencer_set,
  input logic sequencer_write_way,
  input logic [127:0] sequencer_write_row,
  input logic sequencer_write_enable,
  input logic sequencer_write_entry_valid,
  input logic [ENTRY_BITS-1:0] sequencer_write_entry,
  input logic engine_take,
  input logic [ENTRY_BITS-1:0] engine_take_entry,
  input logic fill_start,
  input logic fill_done,
  input logic park,
  input logic fill_held,
  input logic fill_parked,
  input logic fill_dropped,
  input logic fill_offered,
  input logic [7:0] presented_set,
  input logic [1:0] protected_ways,
  input logic [RECORDS-1:0] record_valid,
  input logic [RECORDS-1:0][8:0] record_slot
);

  localparam int PROTECT_ROWS = 64;
  localparam int PROTECT_ENTRIES = 64;
  localparam int PROTECT_SLOTS = 512;
  localparam int NO_SLOT = -1;
  localparam int NO_ENTRY = -1;
  localparam int REGION_FILL_BOUND = 1023;
  // a waiting fill is read again only on its turn with the sequencer idle, and an operation takes up to 9
  // cycles, so a drop behind it is allowed for 64 cycles past its wait limit or the stale mark of its entry
  localparam int DROP_SLACK = 64;
  localparam int MESSAGE_LIMIT = 20;
  localparam int NOTE_LIMIT = 10;
  localparam int RUNNING_HELD = 0;
  localparam int RUNNING_PARKED = 1;
  localparam int RUNNING_OFFERED = 2;

  string test_name = "workload";
  int cycle = 0;
  int failures = 0;

  logic armed = 1'b0;
  int protect_slot[PROTECT_ROWS];
  int protect_since[PROTECT_ROWS];
  int protect_entry[PROTECT_ROWS];
  int protect_fill[PROTECT_ROWS];
  int protect_stale[PROTECT_ROWS];
  string protect_kind[PROTECT_ROWS];
  logic [23:0] protect_tag[PROTECT_ROWS];
  int wait_entry[PROTECT_ROWS];
  logic [23:0] wait_tag[PROTECT_ROWS];
  int region_fill_slot[PROTECT_ENTRIES];
  int region_fill_accept[PROTECT_ENTRIES];
  logic miss_open[PROTECT_ENTRIES];
  logic [95:0] miss_word[PROTECT_ENTRIES];
  logic [127:0] port_word = '0;
  int port_cycle = 0;
  logic port_requeue = 1'b0;
  int protect_fills = 0;
  logic miss_staged = 1'b0;
  int miss_staged_row = 0;
  logic [23:0] miss_staged_tag = '0;
  logic [PROTECT_SLOTS-1:0] protected_now = '0;
  logic [PROTECT_SLOTS-1:0] protected_before = '0;
  logic [PROTECT_SLOTS-1:0] region_way_valid = '0;
  logic presented_valid = 1'b0;
  logic [7:0] presented_before = '0;
  logic [7:0] presented_earlier = '0;

  typedef struct packed {
    logic       valid;
    logic       started;
    int         entry;
    int         set;
    int         since;
    logic [1:0] free;
    logic       stale;
    int         stale_since;
  } region_wait_t;

  region_wait_t held = '0;
  region_wait_t parked = '0;
  region_wait_t offered = '0;
  region_wait_t held_last = '0;
  region_wait_t parked_last = '0;
  int running = RUNNING_HELD;
  logic offered_read = 1'b0;
  int offered_read_cycle = 0;
  logic [1:0] offered_read_ways = '0;
  int port_entry = 0;
  logic [PENDING_DEPTH-1:0] stale_before = '0;
  logic [1:0] ways_last = '0;
  logic [7:0] ways_last_set = '0;
  logic ways_last_valid = 1'b0;

  // free ways and stale mark seen over a fill's wait, from its first cycle to its start
  function automatic region_wait_t observe_wait(region_wait_t fill);
    region_wait_t seen;
    seen = fill;
    if (fill.valid && !fill.started && cycle > fill.since) begin
      seen.free = fill.free | ~{protected_before[{8'(fill.set), 1'b1}], protected_before[{8'(fill.set), 1'b0}]};
      if (!fill.stale && stale_before[fill.entry]) begin
        seen.stale = 1'b1;
        seen.stale_since = cycle - 1;
      end
    end
    return seen;
  endfunction

  logic start_valid = 1'b0;
  logic start_resolve = 1'b0;
  int start_cycle = 0;
  logic [1:0] start_rule = '0;
  logic [1:0] start_reported = '0;
  logic [1:0] start_free = '0;
  logic start_waited = 1'b0;
  region_wait_t start_held = '0;
  region_wait_t start_parked = '0;
  region_wait_t start_offered = '0;

  logic choice_valid = 1'b0;
  int choice_cycle = 0;
  int choice_entry = 0;
  int choice_start = 0;
  logic [7:0] choice_set = '0;
  logic [1:0] choice_protected = '0;
  logic [1:0] choice_reported = '0;
  logic [1:0] choice_start_rule = '0;
  logic [1:0] choice_free = '0;
  logic choice_waited = 1'b0;
  string choice_reason[2];

  int judged = 0;
  int requeued = 0;
  int decisive = 0;
  int presented_checked = 0;
  int held_checked = 0;
  int retaken = 0;
  int at_limit = 0;
  int stale_starts = 0;
  int stale_early = 0;
  int parks = 0;
  int parked_starts = 0;
  int offered_starts = 0;
  int dropped = 0;
  int dropped_parked_set = 0;
  int dropped_blocked = 0;
  int dropped_held_set = 0;
  int dropped_late = 0;
  int dropped_free = 0;
  int dropped_stale = 0;
  int parked_free = 0;
  int notes = 0;
  int longest_blocked_drop = 0;
  int longest_stale_drop = 0;
  int requeue_set[$];
  int requeue_fill[$];

  initial begin
    void'($value$plusargs("test=%s", test_name));
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void report(string text);
    failures++;
    if (failures <= MESSAGE_LIMIT) begin
      $display("BENCH FAIL %s at %0t ns (cycle %0d): region-way protection: %s", test_name, $time, cycle, text);
    end
  endfunction

  function automatic void clear();
    for (int r = 0; r < PROTECT_ROWS; r++) begin
      protect_slot[r] = NO_SLOT;
      protect_stale[r] = 0;
      wait_entry[r] = NO_ENTRY;
    end
    for (int e = 0; e < PROTECT_ENTRIES; e++) begin
      region_fill_slot[e] = NO_SLOT;
      region_fill_accept[e] = -1;
      miss_open[e] = 1'b0;
    end
    protected_now = '0;
    protected_before = '0;
    region_way_valid = '0;
    presented_valid = 1'b0;
    miss_staged = 1'b0;
    start_valid = 1'b0;
    start_resolve = 1'b0;
    choice_valid = 1'b0;
    held = '0;
    parked = '0;
    offered = '0;
    held_last = '0;
    parked_last = '0;
    running = RUNNING_HELD;
    offered_read = 1'b0;
    ways_last_valid = 1'b0;
    stale_before = '0;
    requeue_set.delete();
    requeue_fill.delete();
  endfunction

  function automatic logic page_entry_open(int entry);
    return entry_valid[entry] && entry_kind[entry] && !entry_stale[entry];
  endfunction

  function automatic int page_entry_slot(int entry);
    return int'(entry_match_key[entry][40:32]);
  endfunction

  function automatic string protection_reason(int slot);
    string text;
    text = "";
    for (int e = 0; e < PENDING_DEPTH; e++) begin
      if (page_entry_open(e) && page_entry_slot(e) == slot) begin
        text = {text, $sformatf(" page entry %0d (generation %0d, page %h) is open;", e,
                                entry_match_key[e][31:24], entry_match_key[e][23:0])};
      end
    end
    for (int r = 0; r < PROTECT_ROWS; r++) begin
      if (protect_slot[r] == slot) begin
        text = {text, $sformatf(" the lookup in payload row %0d, replayed by the %s fill of entry %0d at cycle %0d, has not passed L6 unmarked (%0d stale passes);",
                                r, protect_kind[r], protect_entry[r], protect_since[r], protect_stale[r])};
      end
    end
    if (text == "") begin
      text = " the staged page miss names it;";
    end
    return text;
  endfunction

  function automatic int fill_set_owing(int fill);
    for (int r = 0; r < PROTECT_ROWS; r++) begin
      if (protect_slot[r] != NO_SLOT && protect_fill[r] == fill) begin
        return protect_slot[r] / 2;
      end
    end
    return -1;
  endfunction

  function automatic int waiting_stale_age(region_wait_t fill);
    return (fill.valid && !fill.started && fill.stale) ? cycle - fill.stale_since : -1;
  endfunction

  function automatic string describe_wait(region_wait_t fill);
    if (!fill.valid) begin
      return "empty";
    end
    return $sformatf("entry %0d of set %02h since cycle %0d, %s, ways %b free%s", fill.entry, fill.set, fill.since,
                     fill.started ? "started" : "waiting", fill.free,
                     fill.stale ? $sformatf(", stale since cycle %0d", fill.stale_since) : "");
  endfunction

  // a lookup released while a stale-marked lookup of the same list still owes the slot opens a requeue
  // window for that set, which lasts until the last such lookup passes
  function automatic void release_row(int row);
    int fill;
    int set;
    fill = protect_fill[row];
    set = protect_slot[row] / 2;
    protect_slot[row] = NO_SLOT;
    for (int i = requeue_fill.size() - 1; i >= 0; i--) begin
      if (fill_set_owing(requeue_fill[i]) < 0) begin
        requeue_fill.delete(i);
        requeue_set.delete(i);
      end
    end
    for (int r = 0; r < PROTECT_ROWS; r++) begin
      if (protect_slot[r] != NO_SLOT && protect_fill[r] == fill && protect_stale[r] != 0) begin
        requeued++;
        if (test_name == "case8") begin
          $display("case8: the lookup in payload row %0d passed L6 at cycle %0d while the stale-marked lookup in row %0d still owed slot %0d",
                   row, cycle, r, protect_slot[r]);
        end
        requeue_set.push_back(set);
        requeue_fill.push_back(fill);
        break;
      end
    end
  endfunction

  function automatic logic requeue_open(int set);
    for (int i = 0; i < requeue_fill.size(); i++) begin
      if (requeue_set[i] == set && fill_set_owing(requeue_fill[i]) == set) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the lookups of a completed entry owe the slot that its fill wrote, and nothing after a dropped fill. A
  // region fill's lookups are taken at its broadcast, and again when the entry is freed, for late merges.
  function automatic void replay_list(int entry, int slot, string kind, logic freed);
    protect_fills++;
    for (int r = 0; r < PROTECT_ROWS; r++) begin
      if (wait_entry[r] == entry) begin
        if (slot != NO_SLOT) begin
          protect_slot[r] = slot;
          protect_since[r] = cycle;
          protect_entry[r] = entry;
          protect_fill[r] = protect_fills;
          protect_stale[r] = 0;
          protect_kind[r] = kind;
          protect_tag[r] = wait_tag[r];
        end
        if (freed) begin
          wait_entry[r] = NO_ENTRY;
        end
      end
    end
  endfunction

  function automatic void note(string text);
    notes++;
    if (notes <= NOTE_LIMIT) begin
      $display("note %s at %0t ns (cycle %0d): region-way protection: %s", test_name, $time, cycle, text);
    end
  endfunction

  // a held or parked fill starts once the rule has left a way of its set free in some cycle of its wait,
  // which the start reads one cycle late, or at the wait limit, counted from its first held cycle. A fill
  // whose entry was stale in the cycle before its start writes nothing, so it may start at any time.
  function automatic void judge_region_start(region_wait_t fill);
    int slot;
    string reason[2];
    slot = fill.set * 2;
    start_waited = start_cycle - fill.since >= REGION_FILL_BOUND;
    if (fill.stale) begin
      stale_starts++;
    end
    if (!region_way_valid[slot] || !region_way_valid[slot + 1] || fill.free != 2'b00) begin
      return;
    end

    if (start_waited) begin
      at_limit++;
    end else if (fill.stale) begin
      stale_early++;
    end else begin
      for (int w = 0; w < 2; w++) begin
        reason[w] = protected_before[slot + w] ? protection_reason(slot + w) : " not protected;";
      end
      report($sformatf("region fill of entry %0d (accepted at cycle %0d, held from cycle %0d) started at cycle %0d on protected_ways %b with rule %b, although the rule left neither way of set %02h free in any cycle of its wait, before %0d cycles, and its entry was not stale. Way 0:%s way 1:%s",
                       fill.entry, region_fill_accept[fill.entry], fill.since, start_cycle, start_reported,
                       start_rule, fill.set, REGION_FILL_BOUND, reason[0], reason[1]));
    end
  endfunction

  // the way is fixed at the start, an invalid one if the read finds one and otherwise one that was free, so
  // a way that the rule protects again before the read is still taken. That case is counted and not failed.
  function automatic void judge_region_fill(int slot);
    int way;
    int other;
    logic waited;
    logic both_valid;
    string where;
    way = slot % 2;
    other = slot - way + (1 - way);
    judged++;
    if (!choice_valid || choice_set != 8'(slot / 2) || choice_entry != int'(sequencer_write_entry)) begin
      report($sformatf("region fill of entry %0d wrote slot %0d with no way choice seen for its set",
                       sequencer_write_entry, slot));
      return;
    end
    waited = choice_waited;
    both_valid = region_way_valid[slot] && region_way_valid[other];
    where = $sformatf("region fill of entry %0d (accepted at cycle %0d) wrote slot %0d (set %02h way %0d), started at cycle %0d on protected_ways %b with rule %b and ways %b free in its wait, chosen at cycle %0d with protected_ways %b and rule %b",
                      choice_entry, region_fill_accept[choice_entry], slot, slot / 2, way, choice_start, start_reported,
                      choice_start_rule, choice_free, choice_cycle, choice_reported, choice_protected);

    // a start with neither way free is judged at the start
    if (region_way_valid[slot] && !region_way_valid[other]) begin
      report($sformatf("%s, a valid way, while way %0d was invalid", where, 1 - way));
    end else if (both_valid && choice_free != 2'b00 && !choice_free[way] && !waited) begin
      report($sformatf("%s, a way that the rule protected in every cycle of its wait, while way %0d was free in some cycle. Way %0d:%s",
                       where, 1 - way, way, choice_reason[way]));
    end else if (both_valid && choice_free[way] && choice_protected[way] && !waited) begin
      retaken++;
      note($sformatf("%s, a way that was free in its wait and that the rule protected again by the choice. Way %0d:%s",
                     where, way, choice_reason[way]));
    end
    choice_valid = 1'b0;
  endfunction

  always @(negedge clk) begin
    int row;
    int entry;
    int slot;
    int set;
    if (!rst_n) begin
      armed = 1'b1;
      clear();
    end else if (armed) begin
      protected_before = protected_now;

      // the rule of the cycle before, for the set presented then, is in the table's report now
      if (presented_valid) begin
        presented_checked++;
        for (int w = 0; w < 2; w++) begin
          slot = int'({presented_before, 1'(w)});
          if (protected_before[slot] && !protected_ways[w]) begin
            report($sformatf("slot %0d (set %02h way %0d) was protected in the cycle before and protected_ways is %b.%s",
                             slot, presented_before, w, protected_ways, protection_reason(slot)));
          end
        end
      end

      // misses at the miss port, for the set of each region fill
      if (miss_valid && miss_ready) begin
        entry = int'(miss_data[6:1]);
        miss_open[entry] = 1'b1;
        miss_word[entry] = miss_data;
      end

      // fills that the fill port takes at its check, one cycle after their transfer. A fill that the
      // check rejects, such as a repeated one for an entry already taken, changes nothing here.
      if (fill_take) begin
        entry = int'(port_word[6:1]);
        if (!port_word[0]) begin
          region_fill_accept[entry] = port_cycle;
          port_entry = entry;
          if (port_requeue) begin
            decisive++;
            if (test_name == "case8") begin
              $display("case8: region fill of entry %0d at cycle %0d arrived while a stale-marked lookup still owed a slot of set %02h",
                       entry, port_cycle, miss_word[entry][31:24]);
            end
          end
        end
        miss_open[entry] = 1'b0;
      end
      if (fill_valid && fill_ready) begin
        entry = int'(fill_data[6:1]);
        port_word = fill_data;
        port_cycle = cycle;
        port_requeue = !fill_data[0] && miss_open[entry] && !miss_word[entry][0]
                       && requeue_open(int'(miss_word[entry][31:24]));
      end

      // the entry that the last miss at L6 joined, if it did not overflow
      if (miss_staged) begin
        wait_tag[miss_staged_row] = miss_staged_tag;
        if (staged_allocate) begin
          wait_entry[miss_staged_row] = int'(staged_index);
        end else begin
          wait_entry[miss_staged_row] = NO_ENTRY;
          for (int e = 0; e < PENDING_DEPTH; e++) begin
            if (staged_merge[e]) begin
              wait_entry[miss_staged_row] = e;
            end
          end
        end
        miss_staged = 1'b0;
      end

      // a fill's slot at L6 frees its entry
      if (stage_kind[6] == SLOT_PFILL) begin
        entry = int'(stage_aux[6][5:0]);
        replay_list(entry, page_entry_open(entry) ? page_entry_slot(entry) : NO_SLOT, "page", 1'b1);
      end else if (stage_kind[6] == SLOT_RWRITE && stage_aux_valid[6]) begin
        entry = int'(stage_aux[6][5:0]);
        replay_list(entry, region_fill_slot[entry], "region", 1'b1);
        region_fill_slot[entry] = NO_SLOT;
      end

      // a lookup at L6
      if (stage_kind[6] == SLOT_LOOKUP) begin
        row = int'(l6_miss_row);
        wait_entry[row] = NO_ENTRY;
        if (l6_stale_valid) begin
          if (protect_slot[row] != NO_SLOT) begin
            protect_stale[row]++;
          end
        end else begin
          if (protect_slot[row] != NO_SLOT) begin
            release_row(row);
          end
          if (l6_miss_valid) begin
            miss_staged = 1'b1;
            miss_staged_row = row;
            miss_staged_tag = l6_miss_key[31:8];
          end
        end
      end

      // a region fill's lookups protect its slot from the cycle after its broadcast
      if (stage_kind[2] == SLOT_RWRITE && stage_aux_valid[2]) begin
        entry = int'(stage_aux[2][5:0]);
        if (region_fill_slot[entry] != NO_SLOT) begin
          replay_list(entry, region_fill_slot[entry], "region", 1'b0);
        end
      end

      // region rows written by the sequencer
      if (stage_kind[0] == SLOT_RWRITE && sequencer_write_enable) begin
        slot = int'({sequencer_set, sequencer_write_way});
        if (sequencer_write_entry_valid) begin
          judge_region_fill(slot);
          region_fill_slot[int'(sequencer_write_entry)] = slot;
        end
        region_way_valid[slot] = sequencer_write_row[0];

        // a lookup whose key no longer holds the slot has nothing left to protect there
        for (int r = 0; r < PROTECT_ROWS; r++) begin
          if (protect_slot[r] == slot && (!sequencer_write_row[0] || sequencer_write_row[25:2] != protect_tag[r])) begin
            protect_slot[r] = NO_SLOT;
          end
        end
      end

      // protected slots in this cycle
      protected_now = '0;
      for (int e = 0; e < PENDING_DEPTH; e++) begin
        if (page_entry_open(e)) begin
          protected_now[page_entry_slot(e)] = 1'b1;
        end
      end
      if (staged_allocate && !staged_born_stale && staged_kind) begin
        protected_now[staged_match_key[40:32]] = 1'b1;
      end
      for (int r = 0; r < PROTECT_ROWS; r++) begin
        if (protect_slot[r] != NO_SLOT) begin
          protected_now[protect_slot[r]] = 1'b1;
        end
      end

      // every slot that the rule protects is held by a record or by an open page entry
      for (int s = 0; s < PROTECT_SLOTS; s++) begin
        if (protected_now[s]) begin
          logic covered;
          covered = 1'b0;
          held_checked++;
          for (int g = 0; g < RECORDS; g++) begin
            if (record_valid[g] && int'(record_slot[g]) == s) begin
              covered = 1'b1;
            end
          end
          for (int e = 0; e < PENDING_DEPTH; e++) begin
            if (page_entry_open(e) && page_entry_slot(e) == s) begin
              covered = 1'b1;
            end
          end
          if (staged_allocate && !staged_born_stale && staged_kind && int'(staged_match_key[40:32]) == s) begin
            covered = 1'b1;
          end
          if (!covered) begin
            report($sformatf("slot %0d is held by no record and no open page entry.%s", s, protection_reason(s)));
          end
        end
      end

      // the fill that started in the cycle before, found by the entry that the sequencer loaded
      if (start_resolve) begin
        start_resolve = 1'b0;
        entry = int'(sequencer_write_entry);
        if (held.valid && !held.started && held.entry == entry) begin
          held.started = 1'b1;
          running = RUNNING_HELD;
          start_free = start_held.free;
          set = held.set;
          judge_region_start(start_held);
        end else if (parked.valid && !parked.started && parked.entry == entry) begin
          parked.started = 1'b1;
          running = RUNNING_PARKED;
          parked_starts++;
          start_free = start_parked.free;
          set = parked.set;
          judge_region_start(start_parked);
        end else if (offered.valid && !offered.started && offered.entry == entry && start_held.valid
                     && !start_held.started && start_parked.valid && !start_parked.started) begin
          offered.started = 1'b1;
          running = RUNNING_OFFERED;
          offered_starts++;
          start_free = start_offered.free;
          set = offered.set;
          judge_region_start(start_offered);
        end else begin
          report($sformatf("a region fill of entry %0d started, which is neither the held fill (%s), nor the parked one (%s), nor one at the fill port while both wait (%s)",
                           entry, describe_wait(start_held), describe_wait(start_parked), describe_wait(start_offered)));
          start_free = '0;
          start_waited = 1'b0;
          set = int'(sequencer_set);
        end
        if (int'(sequencer_set) != set) begin
          report($sformatf("the region fill of entry %0d started on set %02h, not on the set %02h of its key",
                           entry, sequencer_set, set));
        end
      end

      // the block's holding and parked registers against the fills followed here
      if (fill_held != (held.valid || parked.valid) || fill_parked != parked.valid) begin
        report($sformatf("the block shows region_fill_held %b and region_fill_parked %b, while the held fill is %s and the parked one %s",
                         fill_held, fill_parked, describe_wait(held), describe_wait(parked)));
      end

      // first read of the offered fill's set while the held and the parked fill both wait
      // the set must still be presented in the read cycle, because a start in the cycle before moves the
      // presented set and the sequencer then does not read
      if (offered.valid && !offered.started && !offered_read && held.valid && !held.started && parked.valid
          && !parked.started && presented_valid && presented_set == 8'(offered.set)
          && presented_before == 8'(offered.set) && presented_earlier == 8'(offered.set)) begin
        offered_read = 1'b1;
        offered_read_cycle = cycle;
        offered_read_ways = protected_ways;
      end

      // a region fill is dropped at the fill port when it is of the parked fill's set, or while the held
      // fill waits beside a parked one that has not started, if it is of the held fill's set or the first
      // read of its own set found both ways protected. The decision is a register, so a drop may come one
      // cycle after its condition ended, which is counted. A record held beyond the rule can leave a way of
      // its set protected after the rule has left it free, which is counted too. A fill whose entry is stale
      // no longer waits on protection, so a drop that only it explains is allowed for as long as a drop past
      // the wait limit.
      if (fill_dropped) begin
        logic of_parked;
        logic behind_held;
        logic of_parked_last;
        logic behind_held_last;
        int stale_age;
        dropped++;
        set = int'(miss_word[port_entry][31:24]);
        of_parked = parked.valid && parked.set == set;
        behind_held = held.valid && !held.started && parked.valid && !parked.started;
        of_parked_last = parked_last.valid && parked_last.set == set;
        behind_held_last = held_last.valid && !held_last.started && parked_last.valid && !parked_last.started;
        stale_age = -1;
        if (of_parked) begin
          stale_age = waiting_stale_age(parked);
        end else if (behind_held) begin
          stale_age = waiting_stale_age(held) > waiting_stale_age(parked) ? waiting_stale_age(held) : waiting_stale_age(parked);
        end
        if (stale_age >= 0) begin
          dropped_stale++;
          if (stale_age > longest_stale_drop) begin
            longest_stale_drop = stale_age;
          end
        end
        if (offered.valid && offered.started && offered.entry == port_entry) begin
          report($sformatf("the region fill of entry %0d of set %02h was dropped at the fill port after the engine had started it",
                           offered.entry, set));
        end else if (stale_age > DROP_SLACK) begin
          report($sformatf("a region fill of set %02h was dropped at the fill port %0d cycles after the entry of a waiting fill was marked stale, while the held fill is %s and the parked one %s",
                           set, stale_age, describe_wait(held), describe_wait(parked)));
        end else if (of_parked) begin
          dropped_parked_set++;
        end else if (behind_held) begin
          if (cycle - held.since > longest_blocked_drop) begin
            longest_blocked_drop = cycle - held.since;
          end
          if (cycle - held.since > REGION_FILL_BOUND + DROP_SLACK) begin
            report($sformatf("a region fill of set %02h was dropped at the fill port behind the fill of set %02h held since cycle %0d, beyond the wait limit",
                             set, held.set, held.since));
          end else if (set == held.set) begin
            dropped_held_set++;
          end else if (!offered.valid || offered.entry != port_entry || !offered_read) begin
            report($sformatf("a region fill of set %02h was dropped at the fill port behind the fill of set %02h held since cycle %0d, before any read of its own set (the fill at the port is %s)",
                             set, held.set, held.since, describe_wait(offered)));
          end else if (offered_read_ways != 2'b11) begin
            report($sformatf("a region fill of set %02h was dropped at the fill port behind the fill of set %02h held since cycle %0d, although the first read of its own set, in cycle %0d, found protected_ways %b",
                             set, held.set, held.since, offered_read_cycle, offered_read_ways));
          end else begin
            dropped_blocked++;
            if (offered.free != 2'b00) begin
              dropped_free++;
              note($sformatf("a region fill of set %02h was dropped at the fill port behind the fill of set %02h held since cycle %0d, after the rule had left ways %b of its set free",
                             set, held.set, held.since, offered.free));
            end
          end
        end else if (of_parked_last || behind_held_last) begin
          dropped_late++;
          note($sformatf("a region fill of set %02h was dropped at the fill port one cycle after the held fill was %s and the parked one %s",
                         set, describe_wait(held_last), describe_wait(parked_last)));
        end else begin
          report($sformatf("a region fill of set %02h was dropped at the fill port while the held fill is %s and the parked one %s",
                           set, describe_wait(held), describe_wait(parked)));
        end
      end
      held_last = held;
      parked_last = parked;

      // ways that the rule left free in the wait of each fill, from its first cycle to its start, and the
      // stale mark of its entry over the same cycles. A parked fill keeps these and the start of its wait
      // as the held fill.
      held = observe_wait(held);
      parked = observe_wait(parked);
      offered = observe_wait(offered);

      // the region fill at the fill port, from the cycle after the check takes it until it leaves the port
      if (!fill_offered && offered.valid && !offered.started) begin
        offered = '0;
      end
      if (fill_offered && (!offered.valid || offered.entry != port_entry)) begin
        offered.valid = 1'b1;
        offered.started = 1'b0;
        offered.entry = port_entry;
        offered.set = int'(miss_word[port_entry][31:24]);
        offered.since = cycle;
        offered.free = '0;
        offered.stale = 1'b0;
        offered.stale_since = 0;
        offered_read = 1'b0;
      end

      // the end of a fill's write frees its register
      if (fill_done) begin
        if (running == RUNNING_PARKED) begin
          parked = '0;
        end else if (running == RUNNING_OFFERED) begin
          offered = '0;
        end else begin
          held = '0;
        end
        running = RUNNING_HELD;
      end

      // a held fill moves to the parked register when both ways of its set are protected and it has no
      // way seen free, before the wait limit
      if (park) begin
        parks++;
        if (!held.valid || held.started) begin
          report($sformatf("a region fill was parked while the held fill is %s", describe_wait(held)));
        end else if (parked.valid) begin
          report($sformatf("the held fill (%s) was parked over the parked one (%s)", describe_wait(held),
                           describe_wait(parked)));
        end else if (cycle - held.since > REGION_FILL_BOUND) begin
          report($sformatf("the held fill (%s) was parked after the wait limit", describe_wait(held)));
        end else if (!ways_last_valid || ways_last_set != 8'(held.set) || ways_last != 2'b11) begin
          report($sformatf("the held fill (%s) was parked while protected_ways reported %b for set %02h in the cycle before",
                           describe_wait(held), ways_last, ways_last_set));
        end else if (held.free != 2'b00) begin
          parked_free++;
          note($sformatf("the held fill (%s) was parked after the rule had left ways %b free", describe_wait(held),
                         held.free));
        end
        parked = held;
        held = '0;
      end

      // a region fill that the engine takes is held from the next cycle
      if (engine_take) begin
        if (held.valid) begin
          report($sformatf("the engine took the region fill of entry %0d while holding another (%s)",
                           engine_take_entry, describe_wait(held)));
        end
        held.valid = 1'b1;
        held.started = 1'b0;
        held.entry = int'(engine_take_entry);
        held.set = int'(miss_word[int'(engine_take_entry)][31:24]);
        held.since = cycle + 1;
        held.free = '0;
        held.stale = 1'b0;
        held.stale_since = 0;
      end

      // a region fill starts on the protected ways of its set, which is resolved in the next cycle
      if (fill_start) begin
        start_valid = 1'b1;
        start_resolve = 1'b1;
        start_cycle = cycle;
        start_reported = protected_ways;
        start_held = held;
        start_parked = parked;
        start_offered = offered;
        start_rule = '0;
        if (presented_valid && presented_before == presented_set) begin
          start_rule = {protected_before[{presented_set, 1'b1}], protected_before[{presented_set, 1'b0}]};
        end
      end

      // the sequencer chooses a region fill's way in L2, from the rows that it read
      if (stage_kind[2] == SLOT_RREAD && sequencer_write_entry_valid) begin
        choice_valid = 1'b1;
        choice_cycle = cycle;
        choice_entry = int'(sequencer_write_entry);
        choice_set = sequencer_set;
        choice_reported = protected_ways;
        choice_start = start_valid ? start_cycle : cycle;
        choice_start_rule = start_valid ? start_rule : 2'b00;
        choice_free = start_valid ? start_free : 2'b11;
        choice_waited = start_valid ? start_waited : 1'b0;
        start_valid = 1'b0;
        for (int w = 0; w < 2; w++) begin
          slot = int'({sequencer_set, 1'(w)});
          choice_protected[w] = protected_before[slot];
          choice_reason[w] = protected_before[slot] ? protection_reason(slot) : " not protected;";
        end
      end

      stale_before = entry_stale;
      ways_last = protected_ways;
      ways_last_set = presented_before;
      ways_last_valid = presented_valid;
      presented_valid = 1'b1;
      presented_earlier = presented_before;
      presented_before = presented_set;
    end
  end

  // the run's verdict line comes from the bench before this, so a failure here is repeated as the last
  // verdict line, which the run scripts read
  final begin
    if (test_name == "case8" && decisive == 0) begin
      report("case8: in no trial did a region fill arrive while a stale-marked lookup owed a slot of its set");
    end
    $display("summary protection %s: %0d region fills judged, %0d lookups went round a list stale, %0d region fills arrived while such a lookup owed their set, %0d failures",
             test_name, judged, requeued, decisive, failures);
    $display("summary protection %s: %0d cycles of the presented set checked, %0d protected slot-cycles checked for a record or entry, %0d fills started at the wait limit",
             test_name, presented_checked, held_checked, at_limit);
    $display("summary protection %s: %0d fills parked, %0d parked fills started, %0d fills started from the fill port, %0d region fills dropped at the fill port (%0d of the parked set, %0d of the held set and %0d after a first read of both ways protected behind a waiting held fill, the latest %0d cycles into its wait)",
             test_name, parks, parked_starts, offered_starts, dropped, dropped_parked_set, dropped_held_set, dropped_blocked,
             longest_blocked_drop);
    $display("summary protection %s: %0d waiting fills started with their entry stale, %0d of them with neither way free before the wait limit, %0d region fills dropped behind a waiting fill whose entry was stale, the latest %0d cycles after the mark",
             test_name, stale_starts, stale_early, dropped_stale, longest_stale_drop);
    $display("summary protection %s: notes: %0d dropped behind a held fill after the rule had left a way free, %0d dropped one cycle after the condition ended, %0d parked after the rule had left a way free, %0d took a way that the rule protected again before the choice",
             test_name, dropped_free, dropped_late, parked_free, retaken);
    if (failures != 0) begin
      $display("BENCH FAIL %s with %0d region-way protection failures", test_name, failures);
    end
  end

endmodule

bind mtt mtt_protection_monitor #(
  .PENDING_DEPTH(PENDING_DEPTH)
) u_protection_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .miss_valid(miss_valid),
  .miss_ready(miss_ready),
  .miss_data(miss_data),
  .fill_valid(fill_valid),
  .fill_ready(fill_ready),
  .fill_data(fill_data),
  .fill_take(u_pending.take_fill),
  .stage_kind(stage_kind),
  .stage_aux(stage_aux),
  .stage_aux_valid(stage_aux_valid),
  .l6_miss_row(l6_miss_row),
  .l6_miss_key(l6_miss_key),
  .l6_miss_valid(l6_miss_valid),
  .l6_stale_valid(l6_stale_valid),
  .entry_valid(u_pending.u_table.entry_valid),
  .entry_kind(u_pending.u_table.entry_kind),
  .entry_stale(u_pending.u_table.entry_stale),
  .entry_match_key(u_pending.u_table.entry_match_key),
  .staged_allocate(u_pending.u_table.staged_allocate),
  .staged_born_stale(u_pending.u_table.staged_born_stale),
  .staged_kind(u_pending.u_table.staged_kind),
  .staged_index(u_pending.u_table.staged_index),
  .staged_match_key(u_pending.u_table.staged_match_key),
  .staged_merge(u_pending.u_table.staged_merge),
  .sequencer_set(sequencer_set),
  .sequencer_write_way(sequencer_write_way),
  .sequencer_write_row(sequencer_write_row),
  .sequencer_write_enable(sequencer_write_enable),
  .sequencer_write_entry_valid(sequencer_write_entry_valid),
  .sequencer_write_entry(sequencer_write_entry),
  .engine_take(region_fill_valid && region_fill_ready),
  .engine_take_entry(region_fill_entry),
  .fill_start(u_control.u_sequencer.start && u_control.u_sequencer.start_fill),
  .fill_done(u_control.fill_done),
  .park(u_control.park),
  .fill_held(region_fill_held),
  .fill_parked(region_fill_parked),
  .fill_dropped(u_pending.u_fill.state == u_pending.u_fill.FILL_REGION && u_pending.u_fill.state_next == u_pending.u_fill.FILL_SLOT),
  .fill_offered(u_pending.u_fill.state == u_pending.u_fill.FILL_REGION),
  .presented_set(broadcast_set),
  .protected_ways(protected_ways),
  .record_valid(u_pending.guard_valid),
  .record_slot(u_pending.guard_slot)
);
