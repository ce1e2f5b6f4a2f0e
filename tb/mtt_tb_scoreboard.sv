`timescale 1ns/1ps

module mtt_tb_scoreboard
  import mtt_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input int           cycle,
  input logic         lookup_valid,
  input logic         lookup_ready,
  input logic [127:0] lookup_data,
  input logic         resp_valid,
  input logic         resp_ready,
  input logic [127:0] resp_data,
  input logic         miss_valid,
  input logic         miss_ready,
  input logic [95:0]  miss_data,
  input logic         fill_valid,
  input logic         fill_ready,
  input logic         cmd_valid,
  input logic         cmd_ready,
  input logic [255:0] cmd_data,
  input logic         fence_valid,
  input logic         fence_ready,
  input logic [63:0]  fence_data,
  input logic         apb_clk,
  input logic         apb_rst_n,
  input logic         apb_ready,
  input logic         apb_slverr
);

  localparam int FOREVER = 32'h7FFF_FFFF;
  localparam int CLEAN_HISTORY = 24;
  localparam int ENABLE_OFF = 0;
  localparam int ENABLE_ON = 1;
  localparam int ENABLE_UNKNOWN = 2;
  localparam int SWEEP_LIMIT = 264;

  // outstanding lookups by tag
  logic         lookup_live[256];
  logic [127:0] lookup_request[256];
  int           lookup_accept[256];
  int           lookup_offered[256];
  int           key_count[logic [31:0]];
  int           outstanding = 0;

  // registration versions, linked newest first per key
  typedef struct packed {
    registration_t registration;
    logic [31:0]   key;
    int            salt;
    int            first_cycle;
    int            last_cycle;
    int            older;
  } version_t;

  version_t versions[$];
  int       key_latest[logic [31:0]];

  logic         command_pending = 1'b0;
  logic [255:0] command_pending_word = '0;
  int           command_accept = 0;
  logic         fence_seen = 1'b0;
  int           fence_first = 0;
  int           command_old_version = -1;
  logic         window_open = 1'b0;
  logic [31:0]  window_key = '0;
  int           commands = 0;
  int           fences = 0;
  logic [63:0]  last_fence = '0;

  // a page line whose data row the bench upset through the macro models
  logic         upset_armed = 1'b0;
  logic [31:0]  upset_key = '0;
  logic [23:0]  upset_page = '0;
  logic [63:0]  upset_mask = '0;

  int enable_time[$];
  int enable_state[$];

  int fault_bounds = 0;
  int fault_rights = 0;
  int fault_not_present = 0;
  int fault_parity = 0;

  int responses = 0;
  int lookups = 0;
  logic [127:0] last_response = '0;
  int last_dirty = -1000;
  logic held_since_empty = 1'b0;
  int last_clean_accept = -1000;
  int clean_checked = 0;
  int clean_latency_max = 0;
  int measure_latency = 0;
  int window_latency_max = 0;
  int window_responses = 0;
  int record_stalls = 0;
  int stall_cycles[$];
  int accept_cycles[$];

  // first edge at which the lookup on offer was valid at the port
  logic offer_open = 1'b0;
  int   offer_first = 0;

  // responses with the edges of their offer, acceptance and transfer
  int record_latency = 0;
  int latency_offered[$];
  int latency_accepted[$];
  int latency_transferred[$];

  logic armed = 1'b0;
  logic apb_armed = 1'b0;
  logic in_reset = 1'b0;
  int reset_count = 0;
  int release_cycle = 0;
  logic watch_sweep = 1'b0;
  int first_lookup_ready = 0;
  int errors = 0;

  logic         previous_live = 1'b0;
  logic         previous_resp_valid = 1'b0;
  logic         previous_resp_ready = 1'b0;
  logic [127:0] previous_resp_data = '0;
  logic         previous_miss_valid = 1'b0;
  logic         previous_miss_ready = 1'b0;
  logic [95:0]  previous_miss_data = '0;
  logic         previous_fence_valid = 1'b0;
  logic         previous_fence_ready = 1'b0;
  logic [63:0]  previous_fence_data = '0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      lookup_live[i] = 1'b0;
      lookup_request[i] = '0;
      lookup_accept[i] = 0;
      lookup_offered[i] = 0;
    end
    enable_time.push_back(0);
    enable_state.push_back(ENABLE_ON);
  end

  function automatic void report(string text);
    errors++;
    $display("BENCH FAIL scoreboard at %0t ns (cycle %0d): %s", $time, cycle, text);
  endfunction

  // registrations

  function automatic int add_version(logic [31:0] key, registration_t registration, int salt, int start,
                                     int previous);
    version_t version;
    version.registration = registration;
    version.key = key;
    version.salt = salt;
    version.first_cycle = start;
    version.last_cycle = FOREVER;
    version.older = previous;
    versions.push_back(version);
    key_latest[key] = versions.size() - 1;
    return versions.size() - 1;
  endfunction

  function automatic void ensure_key(logic [31:0] key);
    registration_t unregistered;
    if (!key_latest.exists(key)) begin
      unregistered = '0;
      void'(add_version(key, unregistered, 0, 0, -1));
    end
  endfunction

  function automatic void define_key(logic [31:0] key, registration_t registration);
    if (key_latest.exists(key)) begin
      report($sformatf("bench defines key %h twice", key));
    end else begin
      void'(add_version(key, registration, 0, 0, -1));
    end
  endfunction

  function automatic logic defined(logic [31:0] key);
    return key_latest.exists(key);
  endfunction

  function automatic registration_t current_registration(logic [31:0] key);
    ensure_key(key);
    return versions[key_latest[key]].registration;
  endfunction

  function automatic int current_salt(logic [31:0] key);
    ensure_key(key);
    return versions[key_latest[key]].salt;
  endfunction

  function automatic int key_outstanding(logic [31:0] key);
    return key_count.exists(key) ? key_count[key] : 0;
  endfunction

  function automatic int key_first_accept(logic [31:0] key);
    int first;
    first = cycle;
    for (int i = 0; i < 256; i++) begin
      if (lookup_live[i] && lookup_request[i][31:0] == key && lookup_accept[i] < first) begin
        first = lookup_accept[i];
      end
    end
    return first;
  endfunction

  function automatic logic [127:0] expected_response(int version, logic [127:0] request, logic enabled);
    translation_t result;
    registration_t registration;
    logic [127:0] row;
    logic [31:0] key;
    key = request[31:0];
    registration = versions[version].registration;
    row = region_row(registration, key, 8'd0);
    result = translate(request, 1'b1, row, 1'b0, 64'd0, {2'b11, enabled});
    if (result.outcome == OUTCOME_PAGE_MISS) begin
      logic [63:0] data;
      data = page_data_row(key, versions[version].salt, registration.holes, result.page_number);
      if (upset_armed && key == upset_key && result.page_number == upset_page) begin
        data = data ^ upset_mask;
      end
      result = translate(request, 1'b1, row, 1'b1, data, {2'b11, enabled});
    end
    return result.response;
  endfunction

  function automatic logic [127:0] reference_response(logic [31:0] key, logic [63:0] offset, logic [23:0] length);
    ensure_key(key);
    return expected_response(key_latest[key], lookup_word(key, offset, length, 8'd0), 1'b1);
  endfunction

  // lookup_enable as the bench last wrote it, with the crossing time unknown

  function automatic void control_write_started();
    enable_time.push_back(cycle);
    enable_state.push_back(ENABLE_UNKNOWN);
  endfunction

  function automatic void control_write_finished(logic [31:0] value, int at_cycle);
    enable_time.push_back(at_cycle);
    enable_state.push_back(value[0] ? ENABLE_ON : ENABLE_OFF);
  endfunction

  function automatic void enable_states(int first, int last, output logic may_be_on, output logic may_be_off);
    int state;
    may_be_on = 1'b0;
    may_be_off = 1'b0;
    state = ENABLE_ON;
    foreach (enable_time[i]) begin
      if (enable_time[i] <= first) begin
        state = enable_state[i];
      end
    end
    may_be_on = state != ENABLE_OFF;
    may_be_off = state != ENABLE_ON;
    foreach (enable_time[i]) begin
      if (enable_time[i] > first && enable_time[i] <= last) begin
        may_be_on |= enable_state[i] != ENABLE_OFF;
        may_be_off |= enable_state[i] != ENABLE_ON;
      end
    end
  endfunction

  function automatic void upset_line(logic [31:0] key, logic [23:0] page, logic [63:0] mask);
    upset_armed = 1'b1;
    upset_key = key;
    upset_page = page;
    upset_mask = mask;
  endfunction

  function automatic void clear_counts();
    fault_bounds = 0;
    fault_rights = 0;
    fault_not_present = 0;
    fault_parity = 0;
  endfunction

  function automatic void clear_count(logic [11:0] address);
    case (address)
      ADDRESS_BOUNDS_FAULTS: fault_bounds = 0;
      ADDRESS_RIGHTS_FAULTS: fault_rights = 0;
      ADDRESS_NOT_PRESENT_FAULTS: fault_not_present = 0;
      ADDRESS_PARITY_FAULTS: fault_parity = 0;
      default: ;
    endcase
  endfunction

  function automatic int fault_count(logic [11:0] address);
    case (address)
      ADDRESS_BOUNDS_FAULTS: return fault_bounds;
      ADDRESS_RIGHTS_FAULTS: return fault_rights;
      ADDRESS_NOT_PRESENT_FAULTS: return fault_not_present;
      ADDRESS_PARITY_FAULTS: return fault_parity;
      default: return 0;
    endcase
  endfunction

  // port events

  function automatic void on_reset();
    for (int i = 0; i < 256; i++) begin
      lookup_live[i] = 1'b0;
    end
    key_count.delete();
    outstanding = 0;
    if (command_pending && !fence_seen && command_old_version >= 0) begin
      versions[command_old_version].last_cycle = cycle;
    end
    command_pending = 1'b0;
    window_open = 1'b0;
    upset_armed = 1'b0;
    enable_time.push_back(cycle);
    enable_state.push_back(ENABLE_ON);
    clear_counts();
    reset_count++;
  endfunction

  function automatic void on_lookup(logic [127:0] request, int offered);
    logic [7:0] tag;
    logic [31:0] key;
    tag = request[127:120];
    key = request[31:0];
    if (lookup_live[tag]) begin
      report($sformatf("bench reused tag %0d while outstanding", tag));
    end
    ensure_key(key);
    lookup_live[tag] = 1'b1;
    lookup_request[tag] = request;
    lookup_accept[tag] = cycle;
    lookup_offered[tag] = offered;
    key_count[key] = key_outstanding(key) + 1;
    outstanding++;
    lookups++;
  endfunction

  function automatic void on_response(logic [127:0] response);
    logic [7:0] tag;
    logic [127:0] request;
    logic [127:0] expected;
    logic [31:0] key;
    logic may_be_on;
    logic may_be_off;
    logic legal;
    int accept;
    int latency;
    int port_latency;
    int live;

    tag = response[7:0];
    if (!lookup_live[tag]) begin
      report($sformatf("response %h carries tag %0d, which has no outstanding lookup (lost, repeated or invented)",
                       response, tag));
      return;
    end
    request = lookup_request[tag];
    accept = lookup_accept[tag];
    key = request[31:0];
    enable_states(accept, cycle, may_be_on, may_be_off);

    legal = 1'b0;
    live = 0;
    // a registration ends where its successor's fence is first presented, and a response may use only
    // the registration in force when it transfers
    for (int index = key_latest[key]; index >= 0 && !legal; index = versions[index].older) begin
      if (versions[index].first_cycle <= cycle && versions[index].last_cycle >= cycle) begin
        live++;
        if (may_be_on && response == expected_response(index, request, 1'b1)) begin
          legal = 1'b1;
        end
        if (may_be_off && response == expected_response(index, request, 1'b0)) begin
          legal = 1'b1;
        end
      end
    end
    if (!legal) begin
      expected = expected_response(key_latest[key], request, may_be_on);
      report($sformatf("lookup tag %0d key %h offset %h length %0d accepted at cycle %0d: response %h matches none of the %0d registrations in force at its transfer (newest gives %h)",
                       tag, key, request[95:32], request[119:96], accept, response, live, expected));
    end

    case (response[10:8])
      STATUS_BOUNDS: fault_bounds++;
      STATUS_RIGHTS: fault_rights++;
      STATUS_NOT_PRESENT: fault_not_present++;
      STATUS_PARITY: fault_parity++;
      default: ;
    endcase

    latency = cycle - accept;
    port_latency = cycle - lookup_offered[tag];
    if (measure_latency != 0) begin
      window_responses++;
      if (port_latency > window_latency_max) begin
        window_latency_max = port_latency;
      end
    end
    if (record_latency != 0) begin
      latency_offered.push_back(lookup_offered[tag]);
      latency_accepted.push_back(accept);
      latency_transferred.push_back(cycle);
    end
    // the latency bound covers a hit only if no response was held at the port since the queue was last
    // empty, because a held response can stay queued for as long as lookups keep coming
    if (last_dirty < accept - CLEAN_HISTORY && !held_since_empty) begin
      clean_checked++;
      if (latency > clean_latency_max) begin
        clean_latency_max = latency;
      end
      if (latency > HIT_LATENCY_LIMIT) begin
        report($sformatf("hit tag %0d key %h accepted at cycle %0d took %0d cycles with no miss in flight",
                         tag, key, accept, latency));
      end
      if (accept < last_clean_accept) begin
        report($sformatf("hit accepted at cycle %0d left after the hit accepted at cycle %0d", accept,
                         last_clean_accept));
      end
      last_clean_accept = accept;
    end

    lookup_live[tag] = 1'b0;
    key_count[key] = key_count[key] - 1;
    outstanding--;
    responses++;
    last_response = response;
  endfunction

  function automatic void on_command(logic [255:0] word);
    logic [3:0] opcode;
    logic [31:0] key;
    registration_t previous;
    registration_t registration;
    int previous_version;

    opcode = word[3:0];
    key = word[95:64];
    if (command_pending) begin
      report($sformatf("command %h accepted while the fence of command %h is outstanding", word[63:16],
                       command_pending_word[63:16]));
    end
    ensure_key(key);
    mtt_tb.walker.note_command(key);
    command_pending = 1'b1;
    command_pending_word = word;
    command_accept = cycle;
    fence_seen = 1'b0;
    command_old_version = -1;
    commands++;
    if (opcode == OPCODE_REREGISTER || opcode == OPCODE_INVALIDATE) begin
      previous_version = key_latest[key];
      previous = versions[previous_version].registration;
      registration = previous;
      if (opcode == OPCODE_REREGISTER && !command_rejected(word)) begin
        registration.present = 1'b1;
        registration.base = word[147:96];
        registration.length = word[182:148];
        registration.page_code = word[185:183];
        registration.rights = word[189:186];
      end else begin
        registration.present = 1'b0;
      end
      void'(add_version(key, registration, versions[previous_version].salt + 1, cycle, previous_version));
      command_old_version = previous_version;
      window_open = 1'b1;
      window_key = key;
    end
  endfunction

  // fence_valid seen first at this edge was raised at the edge before, and responses that use the old
  // registration must transfer before that edge
  function automatic void on_fence_presented();
    fence_seen = 1'b1;
    fence_first = cycle;
    if (command_old_version >= 0) begin
      versions[command_old_version].last_cycle = cycle - 2;
    end
    window_open = 1'b0;
    mtt_tb.walker.note_fence();
  endfunction

  function automatic void on_fence(logic [63:0] word);
    logic [63:0] expected;
    expected = fence_word(command_pending_word);
    if (word != expected) begin
      report($sformatf("fence %h for command %h, expected %h", word, command_pending_word[63:16], expected));
    end
    command_pending = 1'b0;
    fences++;
    last_fence = word;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      armed = 1'b1;
    end
    if (armed) begin
      if (!rst_n) begin
        if (lookup_ready || resp_valid || miss_valid || fill_ready || cmd_ready || fence_valid) begin
          report($sformatf("port handshake output high in reset (lookup_ready %b resp_valid %b miss_valid %b fill_ready %b cmd_ready %b fence_valid %b)",
                           lookup_ready, resp_valid, miss_valid, fill_ready, cmd_ready, fence_valid));
        end
        if (!in_reset) begin
          on_reset();
          in_reset = 1'b1;
        end
        last_dirty = cycle;
        held_since_empty = 1'b0;
        previous_live = 1'b0;
        offer_open = 1'b0;
      end else begin
        if (in_reset) begin
          in_reset = 1'b0;
          release_cycle = cycle;
          watch_sweep = 1'b1;
        end
        if ($isunknown({lookup_ready, resp_valid, miss_valid, fill_ready, cmd_ready, fence_valid})) begin
          report("unknown value on a handshake output after reset");
        end

        if (watch_sweep) begin
          if (lookup_ready || cmd_ready || fill_ready) begin
            first_lookup_ready = cycle - release_cycle;
            if (!(lookup_ready && cmd_ready && fill_ready)) begin
              report($sformatf("after reset release lookup_ready %b cmd_ready %b fill_ready %b did not rise together",
                               lookup_ready, cmd_ready, fill_ready));
            end
            if (first_lookup_ready < CLEAR_SWEEP_CYCLES || first_lookup_ready > SWEEP_LIMIT) begin
              report($sformatf("readies rose %0d cycles after reset release, outside %0d to %0d", first_lookup_ready,
                               CLEAR_SWEEP_CYCLES, SWEEP_LIMIT));
            end
            watch_sweep = 1'b0;
          end else if (cycle - release_cycle > SWEEP_LIMIT) begin
            report($sformatf("readies still low %0d cycles after reset release", cycle - release_cycle));
            watch_sweep = 1'b0;
          end
        end

        if (previous_live) begin
          if (previous_resp_valid && !previous_resp_ready && (!resp_valid || resp_data != previous_resp_data)) begin
            report($sformatf("response %h changed or withdrawn before resp_ready", previous_resp_data));
          end
          if (previous_miss_valid && !previous_miss_ready && (!miss_valid || miss_data != previous_miss_data)) begin
            report($sformatf("miss %h changed or withdrawn before miss_ready", previous_miss_data));
          end
          if (previous_fence_valid && !previous_fence_ready
              && (!fence_valid || fence_data != previous_fence_data)) begin
            report($sformatf("fence %h changed or withdrawn before fence_ready", previous_fence_data));
          end
        end

        if (lookup_valid && !offer_open) begin
          offer_open = 1'b1;
          offer_first = cycle;
        end
        if (lookup_valid && lookup_ready) begin
          on_lookup(lookup_data, offer_first);
          offer_open = 1'b0;
        end
        if (resp_valid && resp_ready) begin
          on_response(resp_data);
        end
        if (cmd_valid && cmd_ready) begin
          on_command(cmd_data);
        end
        if (fence_valid) begin
          if (!command_pending) begin
            if (!previous_fence_valid || previous_fence_ready) begin
              report($sformatf("fence %h presented with no command outstanding", fence_data));
            end
          end else if (!fence_seen) begin
            on_fence_presented();
          end
          if (fence_ready && command_pending) begin
            on_fence(fence_data);
          end
        end

        if (miss_valid || fill_valid || cmd_valid || command_pending || mtt_tb.walker.outstanding != 0) begin
          last_dirty = cycle;
        end
        if (!resp_valid) begin
          held_since_empty = 1'b0;
        end else if (!resp_ready) begin
          held_since_empty = 1'b1;
        end
        if (record_stalls != 0 && lookup_valid) begin
          if (lookup_ready) begin
            accept_cycles.push_back(cycle);
          end else begin
            stall_cycles.push_back(cycle);
          end
        end
        previous_live = 1'b1;
      end
    end
    previous_resp_valid = resp_valid;
    previous_resp_ready = resp_ready;
    previous_resp_data = resp_data;
    previous_miss_valid = miss_valid;
    previous_miss_ready = miss_ready;
    previous_miss_data = miss_data;
    previous_fence_valid = fence_valid;
    previous_fence_ready = fence_ready;
    previous_fence_data = fence_data;
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_armed = 1'b1;
      if (apb_ready || apb_slverr) begin
        report($sformatf("apb_ready %b apb_slverr %b while apb_rst_n is asserted", apb_ready, apb_slverr));
      end
    end else if (apb_armed && $isunknown({apb_ready, apb_slverr})) begin
      report("unknown value on apb_ready or apb_slverr after reset");
    end
  end

endmodule
