`timescale 1ns/1ps

module mtt_tb_lookup_driver
  import mtt_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,
  output logic         lookup_valid,
  input  logic         lookup_ready,
  output logic [127:0] lookup_data,
  input  logic         resp_valid,
  input  logic         resp_ready,
  input  logic [127:0] resp_data
);

  typedef struct packed {
    logic [31:0] key;
    logic [63:0] offset;
    logic [23:0] length;
    int          earliest;
  } request_t;

  typedef struct packed {
    logic [31:0] key;
    logic [63:0] offset;
    logic [63:0] span;
    logic [23:0] length_limit;
  } region_window_t;

  request_t requests[$];
  region_window_t windows[$];
  logic tag_busy[256];
  logic [7:0] tag_pointer = 8'd0;
  logic [7:0] offered_tag = 8'd0;
  logic [63:0] random_state = 64'h1234_5678_9ABC_DEF1;

  int gap_percent = 0;
  int generate_lookups = 0;
  int sequential_windows = 0;
  int window_pointer = 0;
  int outstanding_limit = 256;
  int garbage = 0;
  logic garbage_offered = 1'b0;
  int outstanding = 0;
  int accepted = 0;
  int keep_offer_in_reset = 1;

  initial begin
    lookup_valid = 1'b0;
    lookup_data = '0;
    for (int i = 0; i < 256; i++) begin
      tag_busy[i] = 1'b0;
    end
  end

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_step(random_state);
    if (limit == 0) begin
      return 0;
    end
    return int'(random_state % 64'(limit));
  endfunction

  function automatic void seed(logic [63:0] value);
    random_state = mix64(value ^ 64'h6C6F_6F6B_7570) | 64'd1;
  endfunction

  function automatic void push(logic [31:0] key, logic [63:0] offset, logic [23:0] length, int earliest = 0);
    request_t request;
    request.key = key;
    request.offset = offset;
    request.length = length;
    request.earliest = earliest;
    requests.push_back(request);
  endfunction

  function automatic void add_window(logic [31:0] key, logic [63:0] offset, logic [63:0] span,
                                     logic [23:0] length_limit);
    region_window_t window;
    window.key = key;
    window.offset = offset;
    window.span = span;
    window.length_limit = length_limit;
    windows.push_back(window);
  endfunction

  function automatic void clear_windows();
    windows.delete();
    window_pointer = 0;
  endfunction

  function automatic void clear_requests();
    requests.delete();
  endfunction

  function automatic int idle();
    return (requests.size() == 0 && generate_lookups == 0 && !lookup_valid) ? 1 : 0;
  endfunction

  function automatic logic find_tag(output logic [7:0] tag);
    for (int i = 0; i < 256; i++) begin
      logic [7:0] candidate;
      candidate = tag_pointer + 8'(i);
      if (!tag_busy[candidate]) begin
        tag = candidate;
        tag_pointer = candidate + 8'd1;
        return 1'b1;
      end
    end
    tag = 8'd0;
    return 1'b0;
  endfunction

  function automatic logic next_request(output request_t request);
    region_window_t window;
    int choice;
    if (requests.size() != 0) begin
      if (requests[0].earliest > cycle) begin
        return 1'b0;
      end
      request = requests.pop_front();
      return 1'b1;
    end
    if (generate_lookups == 0 || windows.size() == 0) begin
      return 1'b0;
    end
    if (sequential_windows != 0) begin
      choice = window_pointer;
      window_pointer = (window_pointer + 1) % windows.size();
    end else begin
      choice = random_below(windows.size());
    end
    window = windows[choice];
    request.key = window.key;
    random_state = random_step(random_state);
    request.offset = window.offset + ((window.span == 0) ? 64'd0 : random_state % window.span);
    request.length = 24'(random_below(int'(window.length_limit) + 1));
    request.earliest = 0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    request_t request;
    logic [7:0] tag;
    logic transfer;

    transfer = lookup_valid && lookup_ready;
    if (garbage != 0) begin
      random_state = random_step(random_state);
      lookup_valid <= random_state[0];
      lookup_data <= {random_state, mix64(random_state)};
      garbage_offered = 1'b1;
    end else if (garbage_offered) begin
      lookup_valid <= 1'b0;
      garbage_offered = 1'b0;
    end else begin
      if (!rst_n) begin
        for (int i = 0; i < 256; i++) begin
          tag_busy[i] = 1'b0;
        end
        outstanding = 0;
        if (lookup_valid) begin
          tag_busy[offered_tag] = 1'b1;
        end
      end
      if (rst_n && resp_valid && resp_ready && tag_busy[resp_data[7:0]]
          && !(lookup_valid && offered_tag == resp_data[7:0])) begin
        tag_busy[resp_data[7:0]] = 1'b0;
        outstanding--;
      end
      if (transfer) begin
        accepted++;
        outstanding++;
      end
      if (!rst_n && lookup_valid && !transfer && keep_offer_in_reset == 0) begin
        lookup_valid <= 1'b0;
        tag_busy[offered_tag] = 1'b0;
      end else if (!lookup_valid || transfer) begin
        lookup_valid <= 1'b0;
        if (outstanding < outstanding_limit && random_below(100) >= gap_percent && next_request(request)) begin
          if (find_tag(tag)) begin
            tag_busy[tag] = 1'b1;
            offered_tag = tag;
            lookup_valid <= 1'b1;
            lookup_data <= lookup_word(request.key, request.offset, request.length, tag);
          end else begin
            requests.push_front(request);
          end
        end
      end
    end
  end

endmodule
