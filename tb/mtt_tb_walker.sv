`timescale 1ns/1ps

module mtt_tb_walker
  import mtt_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [95:0]  miss_data,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [127:0] fill_data
);

  localparam int ENTRIES = 64;
  localparam int PENDING_DEPTH = 48;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_BURSTS = 3;
  localparam int INJECT_FREE = 1;
  localparam int INJECT_MISMATCH = 2;
  localparam int INJECT_DUPLICATE = 4;
  localparam int EVENT_MARGIN = 16;
  localparam int COMMAND_SETTLE = 32;
  localparam int STILL_OPEN = 32'h7FFF_FFFF;
  localparam int REGION_WAIT_LIMIT = 1023;
  localparam int MISS_QUIET = 4;

  typedef struct packed {
    logic        page;
    logic [7:0]  region_set;
    int          entry_time;
    int          miss_time;
    int          fill_time;
  } fill_record_t;

  typedef struct packed {
    logic droppable;
    logic commanded;
    int   entry_time;
    int   miss_time;
    int   fill_time;
  } line_record_t;

  typedef struct packed {
    logic [31:0] key;
    int          entry_time;
    int          miss_time;
    int          fill_time;
    int          next_fill;
  } region_hold_t;

  typedef struct packed {
    logic [31:0] key;
    int          fill_time;
    logic [31:0] held_key;
    int          held_fill;
    int          deadline;
  } drop_watch_t;

  logic        pending_valid[ENTRIES];
  logic [95:0] pending_word[ENTRIES];
  int          pending_time[ENTRIES];
  int          pending_entry_time[ENTRIES];
  int          pending_due[ENTRIES];

  int latency_min = 2;
  int latency_max = 6;
  int random_order = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int burst_limit = 16;
  int burst_left = 0;
  logic burst_high = 1'b1;
  int inject_percent = 0;
  int inject_kinds = 0;
  int hold_all = 0;
  int garbage = 0;
  int check_lines = 1;
  int command_settle = COMMAND_SETTLE;
  logic hold_keys[logic [31:0]];
  logic [127:0] inject_words[$];

  int outstanding = 0;
  int misses = 0;
  int region_misses = 0;
  int good_fills = 0;
  int bogus_fills = 0;
  int errors = 0;
  int region_fills = 0;
  int droppable_fills = 0;
  int commanded_fills = 0;
  int commanded_droppable = 0;
  int excused_region_misses = 0;
  logic print_counts = 1'b0;
  int quiet_cycles = 0;
  int quiet_start = -1000;
  int last_reset = -1000;
  int last_fill_time = -1000;
  int bogus_since_clear = 0;

  logic presenting_bogus = 1'b0;
  int presenting_index = 0;
  logic [127:0] last_good_word = '0;
  int last_good_index = -1;
  logic [63:0] random_state = 64'h5A5A_1234_0F0F_9999;

  fill_record_t fill_records[$];
  int command_events[256][$];
  int command_ends[256][$];
  int open_command_set = -1;
  int region_fill_events[256][$];
  int page_set_last_fill[256];
  int region_set_last_fill[256];
  int region_set_last_command[256];
  line_record_t line_fills[logic [40:0]];
  line_record_t region_key_fills[logic [31:0]];
  logic [95:0] last_miss[logic [31:0]];
  int key_region_misses[logic [31:0]];
  int key_page_misses[logic [31:0]];
  region_hold_t region_holds[$];
  drop_watch_t drop_watches[$];
  int key_command_end[logic [31:0]];
  logic [31:0] open_command_key = '0;

  initial begin
    print_counts = $test$plusargs("walker_counts");
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < ENTRIES; i++) begin
      pending_valid[i] = 1'b0;
      pending_word[i] = '0;
      pending_time[i] = 0;
      pending_entry_time[i] = 0;
      pending_due[i] = 0;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++) begin
      page_set_last_fill[i] = -1000;
      region_set_last_fill[i] = -1000;
      region_set_last_command[i] = -1000;
    end
  end

  function automatic void report(string text);
    errors++;
    $display("BENCH FAIL walker at %0t ns (cycle %0d): %s", $time, cycle, text);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_step(random_state);
    if (limit == 0) begin
      return 0;
    end
    return int'(random_state % 64'(limit));
  endfunction

  function automatic void seed(logic [63:0] value);
    random_state = mix64(value ^ 64'h7761_6C6B) | 64'd1;
  endfunction

  function automatic void set_ready(int mode, int percent = 100, int limit = 16);
    ready_mode = mode;
    ready_percent = percent;
    burst_limit = limit;
    burst_left = 0;
  endfunction

  function automatic void set_latency(int minimum, int maximum, int shuffle = 0);
    latency_min = minimum;
    latency_max = maximum;
    random_order = shuffle;
  endfunction

  function automatic void hold_key(logic [31:0] key);
    hold_keys[key] = 1'b1;
  endfunction

  function automatic void release_key(logic [31:0] key);
    if (hold_keys.exists(key)) begin
      hold_keys.delete(key);
    end
  endfunction

  function automatic void inject(logic [127:0] word);
    inject_words.push_back(word);
  endfunction

  function automatic int entries_for(logic [31:0] key, int kind);
    int count;
    count = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < ENTRIES; i++) begin
      if (pending_valid[i] && pending_word[i][55:24] == key && (kind < 0 || int'(pending_word[i][0]) == kind)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int find_entry(logic [31:0] key, int kind, logic [23:0] page_number);
    /*verilator unroll_disable*/
    for (int i = 0; i < ENTRIES; i++) begin
      if (pending_valid[i] && pending_word[i][55:24] == key && int'(pending_word[i][0]) == kind
          && (kind == 0 || pending_word[i][79:56] == page_number)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int region_misses_of(logic [31:0] key);
    return key_region_misses.exists(key) ? key_region_misses[key] : 0;
  endfunction

  function automatic int page_misses_of(logic [31:0] key);
    return key_page_misses.exists(key) ? key_page_misses[key] : 0;
  endfunction

  function automatic void schedule(int index, int due);
    pending_due[index] = due;
  endfunction

  // a command's region write and broadcast can come long after its acceptance (behind a region fill of its
  // set or a blocking scan), and the interface bounds them only by its fence, so a command counts as
  // active on its set from its acceptance until its fence word is first presented
  function automatic void note_command(logic [31:0] key);
    command_events[key[7:0]].push_back(cycle);
    command_ends[key[7:0]].push_back(STILL_OPEN);
    region_set_last_command[key[7:0]] = cycle;
    open_command_set = int'(key[7:0]);
    open_command_key = key;
    key_command_end[key] = STILL_OPEN;
  endfunction

  function automatic void note_fence();
    int last;
    if (open_command_set < 0) begin
      return;
    end
    last = command_ends[open_command_set].size() - 1;
    if (last >= 0) begin
      command_ends[open_command_set][last] = cycle;
    end
    region_set_last_command[open_command_set] = cycle;
    key_command_end[open_command_key] = cycle;
    open_command_set = -1;
  endfunction

  function automatic logic key_command_since(logic [31:0] key, int first);
    return key_command_end.exists(key) && key_command_end[key] >= first;
  endfunction

  function automatic logic command_since(logic [7:0] region_set, int first);
    return open_command_set == int'(region_set) || region_set_last_command[region_set] >= first;
  endfunction

  // the entry of a miss was made after the oldest lookup of its key still waiting, which can be long before
  // the miss is sent when the walker holds miss_ready low
  function automatic int entry_bound(logic [31:0] key);
    int oldest;
    oldest = mtt_tb.scoreboard.key_first_accept(key);
    return (oldest < cycle - EVENT_MARGIN) ? oldest : cycle - EVENT_MARGIN;
  endfunction

  function automatic void clear_stale_records();
    fill_records.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++) begin
      command_events[i].delete();
      command_ends[i].delete();
      region_fill_events[i].delete();
    end
    bogus_since_clear = 0;
  endfunction

  function automatic int events_between(int events[$], int first, int last, int skip);
    int count;
    count = 0;
    foreach (events[i]) begin
      if (events[i] >= first && events[i] <= last && events[i] != skip) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int commands_over(logic [7:0] region_set, int first, int last);
    int count;
    count = 0;
    foreach (command_events[region_set][i]) begin
      if (command_events[region_set][i] <= last && command_ends[region_set][i] >= first) begin
        count++;
      end
    end
    return count;
  endfunction

  // a good fill can be dropped as stale when a region row of its set was written around it
  function automatic void stale_bounds(output int minimum, output int maximum);
    int possible;
    possible = 0;
    foreach (fill_records[i]) begin
      int first;
      int last;
      first = fill_records[i].miss_time - EVENT_MARGIN;
      last = fill_records[i].fill_time + EVENT_MARGIN;
      if (commands_over(fill_records[i].region_set, fill_records[i].entry_time, last) != 0
          || (fill_records[i].page
              && events_between(region_fill_events[fill_records[i].region_set], first, last, -1) != 0)) begin
        possible++;
      end
    end
    minimum = bogus_since_clear;
    maximum = bogus_since_clear + possible;
  endfunction

  function automatic logic [127:0] good_fill(int index);
    logic [95:0] miss;
    logic [31:0] key;
    registration_t registration;
    miss = pending_word[index];
    key = miss[55:24];
    registration = mtt_tb.scoreboard.current_registration(key);
    if (miss[0]) begin
      return page_fill_word(6'(index), miss[15:7], miss[23:16],
                            page_data_row(key, mtt_tb.scoreboard.current_salt(key), registration.holes,
                                          miss[79:56]));
    end
    return region_fill_word(6'(index), registration);
  endfunction

  function automatic logic eligible(int index);
    logic [31:0] key;
    if (!pending_valid[index] || hold_all != 0 || pending_due[index] > cycle) begin
      return 1'b0;
    end
    key = pending_word[index][55:24];
    if (hold_keys.exists(key)) begin
      return 1'b0;
    end
    // a fill chosen between a command and its region write could mix two registrations, so fills for
    // that key wait out the write and no longer, since the fence may itself wait for them
    if (mtt_tb.scoreboard.window_open && mtt_tb.scoreboard.window_key == key
        && cycle - mtt_tb.scoreboard.command_accept < command_settle) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [127:0] bogus_fill(output logic made);
    logic [127:0] word;
    int kind;
    int index;
    int bit_choice;
    int bit_offset;
    made = 1'b0;
    word = '0;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 8 && !made; attempt++) begin
      kind = random_below(3);
      if (kind == 0 && (inject_kinds & INJECT_FREE) != 0) begin
        index = random_below(ENTRIES);
        if (!pending_valid[index]) begin
          random_state = random_step(random_state);
          word[0] = random_state[0];
          word[6:1] = 6'(index);
          word[23:7] = random_state[24:8];
          word[24] = random_state[30];
          word[85:25] = random_state[63:3] ^ mix64(random_state)[60:0];
          made = 1'b1;
        end
      end else if (kind == 1 && (inject_kinds & INJECT_MISMATCH) != 0 && outstanding != 0) begin
        index = random_below(ENTRIES);
        if (pending_valid[index]) begin
          word = good_fill(index);
          bit_choice = random_below(3);
          bit_offset = random_below(8);
          case (bit_choice)
            0: word[0] = !word[0];
            1: word[7 + bit_offset] = !word[7 + bit_offset];
            default: word[16 + bit_offset] = !word[16 + bit_offset];
          endcase
          made = 1'b1;
        end
      end else if (kind == 2 && (inject_kinds & INJECT_DUPLICATE) != 0 && last_good_index >= 0) begin
        if (!pending_valid[last_good_index]) begin
          word = last_good_word;
          made = 1'b1;
        end
      end
    end
    return word;
  endfunction

  // a region fill taken while an earlier one may still wait on protection in the engine can be dropped,
  // and its key then misses the region again. The earlier fill stops counting once every lookup of its key
  // from up to its miss is answered, since one of them waits in its entry, or once the wait limit has
  // passed from the next fill taken, by which time the engine held it.
  function automatic logic hold_settled(region_hold_t hold);
    return (hold.next_fill != STILL_OPEN && cycle > hold.next_fill + REGION_WAIT_LIMIT + EVENT_MARGIN)
           || mtt_tb.scoreboard.key_first_accept(hold.key) > hold.miss_time;
  endfunction

  function automatic void drop_hold(int index);
    for (int i = drop_watches.size() - 1; i >= 0; i--) begin
      if (drop_watches[i].held_key == region_holds[index].key
          && drop_watches[i].held_fill == region_holds[index].fill_time) begin
        drop_watches.delete(i);
      end
    end
    region_holds.delete(index);
  endfunction

  // only outstanding lookups of the held fill's set protect its ways, and those of the held key that came
  // after its miss wait in its entry and protect nothing, as does one from before
  function automatic logic protector_outstanding(region_hold_t hold);
    int early;
    early = 0;
    for (int tag = 0; tag < 256; tag++) begin
      if (mtt_tb.scoreboard.lookup_live[tag] && mtt_tb.scoreboard.lookup_request[tag][7:0] == hold.key[7:0]) begin
        if (mtt_tb.scoreboard.lookup_request[tag][31:0] != hold.key) begin
          return 1'b1;
        end
        if (mtt_tb.scoreboard.lookup_accept[tag] <= hold.miss_time) begin
          early++;
        end
      end
    end
    return early >= 2;
  endfunction

  // droppable at once, or once such a lookup is accepted before the next fill is taken
  function automatic logic judge_region_fill(logic [31:0] key);
    logic droppable;
    drop_watch_t watch;
    droppable = 1'b0;
    for (int i = region_holds.size() - 1; i >= 0; i--) begin
      if (hold_settled(region_holds[i])) begin
        drop_hold(i);
      end
    end
    foreach (region_holds[i]) begin
      if (protector_outstanding(region_holds[i])) begin
        droppable = 1'b1;
      end
    end
    if (!droppable) begin
      foreach (region_holds[i]) begin
        watch.key = key;
        watch.fill_time = cycle;
        watch.held_key = region_holds[i].key;
        watch.held_fill = region_holds[i].fill_time;
        watch.deadline = region_holds[i].next_fill + REGION_WAIT_LIMIT + EVENT_MARGIN;
        drop_watches.push_back(watch);
      end
    end
    return droppable;
  endfunction

  function automatic void note_lookup(logic [31:0] key);
    line_record_t line;
    for (int i = drop_watches.size() - 1; i >= 0; i--) begin
      if (cycle > drop_watches[i].deadline) begin
        drop_watches.delete(i);
      end else if (drop_watches[i].held_key[7:0] == key[7:0] && drop_watches[i].held_key != key) begin
        if (region_key_fills.exists(drop_watches[i].key)) begin
          line = region_key_fills[drop_watches[i].key];
          if (line.fill_time == drop_watches[i].fill_time && !line.droppable) begin
            line.droppable = 1'b1;
            region_key_fills[drop_watches[i].key] = line;
            droppable_fills++;
            commanded_droppable += line.commanded ? 1 : 0;
          end
        end
        drop_watches.delete(i);
      end
    end
  endfunction

  // a page miss made after the key's region miss finds the row that only the fill can have written, and a
  // command on the key would have let it make another entry
  function automatic void note_key_miss(logic [95:0] miss);
    logic [31:0] key;
    key = miss[55:24];
    for (int i = region_holds.size() - 1; i >= 0; i--) begin
      if (region_holds[i].key == key && !key_command_since(key, region_holds[i].entry_time)
          && (!miss[0] || quiet_start > region_holds[i].miss_time)) begin
        drop_hold(i);
      end
    end
  endfunction

  // a lookup accepted after the held key's miss reads the region before that key's row is written, so
  // any answer to it other than DISABLED comes from the written row
  function automatic void note_response(logic [7:0] tag, logic [2:0] status);
    logic [31:0] key;
    key = mtt_tb.scoreboard.lookup_request[tag][31:0];
    for (int i = region_holds.size() - 1; i >= 0; i--) begin
      if (region_holds[i].key == key && status != STATUS_DISABLED
          && mtt_tb.scoreboard.lookup_accept[tag] > region_holds[i].miss_time
          && !key_command_since(key, region_holds[i].entry_time)) begin
        drop_hold(i);
      end
    end
  endfunction

  // a fill is dropped before the fill port takes the next one
  function automatic void note_fill_taken();
    foreach (region_holds[i]) begin
      if (region_holds[i].next_fill == STILL_OPEN) begin
        region_holds[i].next_fill = cycle;
      end
    end
    foreach (drop_watches[i]) begin
      if (drop_watches[i].deadline > cycle + EVENT_MARGIN) begin
        drop_watches[i].deadline = cycle + EVENT_MARGIN;
      end
    end
  endfunction

  function automatic void check_miss(logic [95:0] miss);
    logic [31:0] key;
    int index;
    line_record_t line;
    key = miss[55:24];
    index = int'(miss[6:1]);
    if (index >= PENDING_DEPTH) begin
      report($sformatf("miss names pending index %0d, beyond the %0d entries", index, PENDING_DEPTH));
    end
    if (pending_valid[index]) begin
      report($sformatf("miss for pending index %0d while its earlier miss (%h) has no fill", index,
                       pending_word[index]));
    end
    if (miss[95:80] != 0) begin
      report($sformatf("miss word %h has reserved bits set", miss));
    end
    if (!miss[0] && miss[23:7] != 0) begin
      report($sformatf("region miss word %h carries a slot or generation", miss));
    end
    if (!miss[0] && miss[79:56] != 0) begin
      report($sformatf("region miss word %h carries a page number", miss));
    end
    if (miss[0] && miss[15:8] != key[7:0]) begin
      report($sformatf("page miss word %h names slot %0d outside the region set of key %h", miss, miss[15:7], key));
    end
    if (mtt_tb.scoreboard.key_outstanding(key) == 0) begin
      report($sformatf("miss %h for key %h with no lookup outstanding", miss, key));
    end

    /*verilator unroll_disable*/
    for (int i = 0; i < ENTRIES; i++) begin
      if (pending_valid[i] && pending_word[i][0] == miss[0] && pending_word[i][55:24] == key
          && (!miss[0] || pending_word[i][79:7] == miss[79:7])
          && !command_since(key[7:0], pending_entry_time[i])
          && (!miss[0] || region_set_last_fill[key[7:0]] < pending_time[i] - EVENT_MARGIN)) begin
        report($sformatf("miss %h duplicates the unanswered miss of entry %0d (one entry per page or key)", miss, i));
      end
    end

    if (check_lines != 0 && miss[0] && line_fills.exists({miss[15:7], miss[23:16], miss[79:56]})) begin
      line = line_fills[{miss[15:7], miss[23:16], miss[79:56]}];
      if (line.miss_time > last_reset && page_set_last_fill[miss[63:56]] == line.fill_time
          && !command_since(key[7:0], line.entry_time)
          && region_set_last_fill[key[7:0]] < line.miss_time - EVENT_MARGIN) begin
        report($sformatf("page miss %h for a line filled at cycle %0d with no fill to its set or region write since",
                         miss, line.fill_time));
      end
    end
    if (check_lines != 0 && !miss[0] && region_key_fills.exists(key)) begin
      line = region_key_fills[key];
      if (line.miss_time > last_reset && region_set_last_fill[key[7:0]] == line.fill_time
          && !command_since(key[7:0], line.entry_time)) begin
        if (line.droppable) begin
          excused_region_misses++;
        end else begin
          report($sformatf("region miss %h for a key filled at cycle %0d with no region write to its set since, and no earlier region fill could still be held",
                           miss, line.fill_time));
        end
      end
    end
  endfunction

  function automatic void note_good_fill(int index);
    logic [95:0] miss;
    fill_record_t record;
    line_record_t line;
    region_hold_t hold;
    miss = pending_word[index];
    record.page = miss[0];
    record.region_set = miss[31:24];
    record.entry_time = pending_entry_time[index];
    record.miss_time = pending_time[index];
    record.fill_time = cycle;
    fill_records.push_back(record);
    line.droppable = 1'b0;
    line.commanded = 1'b0;
    line.entry_time = pending_entry_time[index];
    line.miss_time = pending_time[index];
    line.fill_time = cycle;
    if (miss[0]) begin
      line_fills[{miss[15:7], miss[23:16], miss[79:56]}] = line;
      page_set_last_fill[miss[63:56]] = cycle;
    end else begin
      line.droppable = judge_region_fill(miss[55:24]);
      line.commanded = command_since(miss[31:24], line.entry_time);
      region_fills++;
      droppable_fills += line.droppable ? 1 : 0;
      commanded_fills += line.commanded ? 1 : 0;
      commanded_droppable += (line.commanded && line.droppable) ? 1 : 0;
      region_key_fills[miss[55:24]] = line;
      region_set_last_fill[miss[31:24]] = cycle;
      region_fill_events[miss[31:24]].push_back(cycle);
      hold.key = miss[55:24];
      hold.entry_time = pending_entry_time[index];
      hold.miss_time = pending_time[index];
      hold.fill_time = cycle;
      hold.next_fill = STILL_OPEN;
      region_holds.push_back(hold);
    end
  endfunction

  // the run's verdict is the last line that the sign-off bench reads, so these counts follow it only on request
  final begin
    if (print_counts) begin
      $display("summary walker: %0d region fills, %0d droppable behind an earlier fill that may still be held, %0d held to the rule (%0d of them with no command on their set since their entry), %0d region misses excused as after a droppable fill",
               region_fills, droppable_fills, region_fills - droppable_fills,
               region_fills - droppable_fills - (commanded_fills - commanded_droppable), excused_region_misses);
    end
  end

  always @(posedge clk) begin
    logic miss_transfer;
    logic fill_transfer;
    logic made;
    logic [127:0] word;
    int index;
    int choice;
    int count;

    miss_transfer = miss_valid && miss_ready;
    fill_transfer = fill_valid && fill_ready;
    made = 1'b0;

    if (rst_n && garbage == 0 && mtt_tb.lookup_valid && mtt_tb.lookup_ready) begin
      note_lookup(mtt_tb.lookup_data[31:0]);
    end
    if (rst_n && garbage == 0 && mtt_tb.resp_valid && mtt_tb.resp_ready) begin
      note_response(mtt_tb.resp_data[7:0], mtt_tb.resp_data[10:8]);
    end

    // miss_valid can fall for a cycle or two between misses, so four low cycles show that every entry made
    // before them has sent its miss
    quiet_cycles = miss_valid ? 0 : quiet_cycles + 1;
    if (quiet_cycles >= MISS_QUIET) begin
      quiet_start = cycle - MISS_QUIET + 1;
    end

    if (garbage != 0) begin
      random_state = random_step(random_state);
      miss_ready <= random_state[0];
      fill_valid <= random_state[1];
      fill_data <= {random_state, mix64(random_state)};
    end else if (!rst_n) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < ENTRIES; i++) begin
        pending_valid[i] = 1'b0;
      end
      outstanding = 0;
      presenting_bogus = 1'b0;
      last_good_index = -1;
      inject_words.delete();
      last_reset = cycle;
      if (open_command_set >= 0) begin
        key_command_end[open_command_key] = cycle;
      end
      open_command_set = -1;
      line_fills.delete();
      region_key_fills.delete();
      region_holds.delete();
      drop_watches.delete();
      clear_stale_records();
      fill_valid <= 1'b0;
      miss_ready <= 1'b0;
    end else begin
      if (fill_transfer) begin
        last_fill_time = cycle;
        note_fill_taken();
        if (presenting_bogus) begin
          bogus_fills++;
          bogus_since_clear++;
        end else begin
          good_fills++;
          note_good_fill(presenting_index);
          last_good_word = fill_data;
          last_good_index = presenting_index;
          pending_valid[presenting_index] = 1'b0;
          outstanding--;
        end
        presenting_bogus = 1'b0;
      end

      if (miss_transfer) begin
        check_miss(miss_data);
        index = int'(miss_data[6:1]);
        pending_valid[index] = 1'b1;
        pending_word[index] = miss_data;
        pending_time[index] = cycle;
        pending_entry_time[index] = entry_bound(miss_data[55:24]);
        pending_due[index] = cycle + latency_min + random_below(latency_max - latency_min + 1);
        outstanding = 0;
        /*verilator unroll_disable*/
        for (int i = 0; i < ENTRIES; i++) begin
          outstanding += pending_valid[i] ? 1 : 0;
        end
        misses++;
        note_key_miss(miss_data);
        if (!miss_data[0]) begin
          region_misses++;
          key_region_misses[miss_data[55:24]] = region_misses_of(miss_data[55:24]) + 1;
        end else begin
          last_miss[miss_data[55:24]] = miss_data;
          key_page_misses[miss_data[55:24]] = page_misses_of(miss_data[55:24]) + 1;
        end
      end

      if (!fill_valid || fill_transfer) begin
        fill_valid <= 1'b0;
        made = 1'b0;
        if (inject_words.size() != 0) begin
          word = inject_words.pop_front();
          made = 1'b1;
          presenting_bogus = 1'b1;
        end else if (inject_percent != 0 && random_below(100) < inject_percent) begin
          word = bogus_fill(made);
          presenting_bogus = made;
        end
        if (!made) begin
          choice = -1;
          count = 0;
          /*verilator unroll_disable*/
          for (int i = 0; i < ENTRIES; i++) begin
            if (eligible(i)) begin
              count++;
              if (choice < 0 || (random_order != 0 && random_below(count) == 0)
                  || (random_order == 0 && pending_time[i] < pending_time[choice])) begin
                choice = i;
              end
            end
          end
          if (choice >= 0) begin
            word = good_fill(choice);
            presenting_index = choice;
            presenting_bogus = 1'b0;
            made = 1'b1;
          end
        end
        if (made) begin
          fill_valid <= 1'b1;
          fill_data <= word;
        end
      end

      // misses are held off while a bogus fill is offered, so every entry that has sent its miss is known
      if ((fill_valid && !fill_transfer && presenting_bogus) || (made && presenting_bogus)) begin
        miss_ready <= 1'b0;
      end else begin
        case (ready_mode)
          READY_ALWAYS: miss_ready <= 1'b1;
          READY_RANDOM: miss_ready <= random_below(100) < ready_percent;
          READY_LOW: miss_ready <= 1'b0;
          default: begin
            if (burst_left <= 0) begin
              burst_high = !burst_high;
              burst_left = 1 + random_below(burst_limit);
            end
            burst_left--;
            miss_ready <= burst_high;
          end
        endcase
      end
    end
  end

endmodule
