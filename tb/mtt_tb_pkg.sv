`timescale 1ns/1ps

package mtt_tb_pkg;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BOUNDS = 3'd1;
  localparam logic [2:0] STATUS_RIGHTS = 3'd2;
  localparam logic [2:0] STATUS_NOT_PRESENT = 3'd3;
  localparam logic [2:0] STATUS_PARITY = 3'd4;
  localparam logic [2:0] STATUS_DISABLED = 3'd5;

  localparam logic [1:0] OUTCOME_RESPOND = 2'd0;
  localparam logic [1:0] OUTCOME_REGION_MISS = 2'd1;
  localparam logic [1:0] OUTCOME_PAGE_MISS = 2'd2;

  localparam logic [3:0] OPCODE_REREGISTER = 4'd1;
  localparam logic [3:0] OPCODE_INVALIDATE = 4'd2;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h008;
  localparam logic [11:0] ADDRESS_BOUNDS_FAULTS = 12'h010;
  localparam logic [11:0] ADDRESS_RIGHTS_FAULTS = 12'h014;
  localparam logic [11:0] ADDRESS_NOT_PRESENT_FAULTS = 12'h018;
  localparam logic [11:0] ADDRESS_PARITY_FAULTS = 12'h01C;
  localparam logic [11:0] ADDRESS_STALE_FILLS = 12'h020;

  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd12, 8'd64, 8'd48};
  localparam int HIT_LATENCY_LIMIT = 9;
  localparam int CLEAR_SWEEP_CYCLES = 256;
  localparam int CORE_RESET_MINIMUM = 16;
  localparam int APB_RESET_MINIMUM = 4;

  typedef struct packed {
    logic        present;
    logic [51:0] base;
    logic [34:0] length;
    logic [2:0]  page_code;
    logic [3:0]  rights;
    logic [7:0]  holes;
  } registration_t;

  typedef struct packed {
    logic [1:0]   outcome;
    logic [23:0]  page_number;
    logic [127:0] response;
  } translation_t;

  function automatic int page_shift(logic [2:0] code);
    case (code)
      3'd0: return 12;
      3'd1: return 13;
      3'd2: return 14;
      3'd3: return 16;
      3'd4: return 18;
      3'd5: return 21;
      3'd6: return 24;
      default: return 30;
    endcase
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] random_step(logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [127:0] lookup_word(logic [31:0] key, logic [63:0] offset, logic [23:0] length,
                                               logic [7:0] tag);
    return {tag, length, offset, key};
  endfunction

  function automatic logic [127:0] response_word(logic [7:0] tag, logic [2:0] status, logic [8:0] attributes,
                                                 logic [23:0] bytes_valid, logic [63:0] address);
    return {address, 18'd0, bytes_valid, 1'b0, attributes, 1'b0, status, tag};
  endfunction

  function automatic logic [127:0] region_row(registration_t registration, logic [31:0] key,
                                              logic [7:0] generation);
    return {registration.length, registration.base, registration.rights, registration.page_code, generation,
            key[31:8], registration.present, 1'b1};
  endfunction

  // walker page tables

  function automatic logic [63:0] page_data_row(logic [31:0] key, int salt, logic [7:0] holes,
                                                logic [23:0] page_number);
    logic [63:0] hashed;
    logic [63:0] row;
    logic present;
    hashed = mix64({key, salt[7:0], page_number});
    present = 1'b1;
    if (holes != 0) begin
      present = (mix64(hashed) % {56'd0, holes}) != 0;
    end
    row = {1'b0, 1'b0, present, hashed[60:52], hashed[51:0]};
    row[63] = ^row;
    return row;
  endfunction

  // translation rules

  function automatic translation_t translate(logic [127:0] lookup, logic region_hit, logic [127:0] row,
                                             logic page_hit, logic [63:0] data, logic [2:0] control);
    translation_t result;
    logic [63:0] offset;
    logic [23:0] length;
    logic [7:0] tag;
    int shift;
    logic [64:0] region_start;
    logic [64:0] region_end;
    logic [64:0] request_end;
    logic [64:0] span_limit;
    logic [63:0] relative;
    logic [63:0] mask;
    logic [63:0] address;
    logic [63:0] room;
    logic [23:0] bytes_valid;

    offset = lookup[95:32];
    length = lookup[119:96];
    tag = lookup[127:120];
    result = '0;
    if (!control[0]) begin
      result.response = response_word(tag, STATUS_DISABLED, 9'd0, 24'd0, 64'd0);
      return result;
    end
    if (!region_hit) begin
      result.outcome = OUTCOME_REGION_MISS;
      return result;
    end
    if (!row[1]) begin
      result.response = response_word(tag, STATUS_NOT_PRESENT, 9'd0, 24'd0, 64'd0);
      return result;
    end

    shift = page_shift(row[36:34]);
    region_start = {1'b0, row[92:41], 12'd0};
    region_end = region_start + {18'd0, row[127:93], 12'd0};
    request_end = {1'b0, offset} + {41'd0, length};
    span_limit = 65'd1 << (24 + shift - 12);
    if ({30'd0, row[127:93]} > span_limit || {1'b0, offset} < region_start || {1'b0, offset} >= region_end
        || request_end > region_end) begin
      result.response = response_word(tag, STATUS_BOUNDS, 9'd0, 24'd0, 64'd0);
      return result;
    end
    if (!row[37]) begin
      result.response = response_word(tag, STATUS_RIGHTS, 9'd0, 24'd0, 64'd0);
      return result;
    end

    relative = offset - region_start[63:0];
    result.page_number = 24'(relative >> shift);
    if (!page_hit || data[62]) begin
      result.outcome = OUTCOME_PAGE_MISS;
      return result;
    end
    if (!data[61]) begin
      result.response = response_word(tag, STATUS_NOT_PRESENT, 9'd0, 24'd0, 64'd0);
      return result;
    end
    if ((^data) && control[2]) begin
      result.response = response_word(tag, STATUS_PARITY, 9'd0, 24'd0, 64'd0);
      return result;
    end
    mask = (64'd1 << shift) - 64'd1;
    address = ({data[51:0], 12'd0} & ~mask) | (relative & mask);
    room = (64'd1 << shift) - (relative & mask);
    bytes_valid = ({40'd0, length} < room) ? length : room[23:0];
    result.response = response_word(tag, STATUS_OK, data[60:52], bytes_valid, address);
    return result;
  endfunction

  // command and fill words

  function automatic logic [255:0] command_word(logic [3:0] opcode, logic [47:0] command_id, logic [31:0] key,
                                                registration_t registration);
    logic [255:0] word;
    word = '0;
    word[3:0] = opcode;
    word[63:16] = command_id;
    word[95:64] = key;
    if (opcode == OPCODE_REREGISTER) begin
      word[147:96] = registration.base;
      word[182:148] = registration.length;
      word[185:183] = registration.page_code;
      word[189:186] = registration.rights;
    end
    return word;
  endfunction

  function automatic logic span_ok(logic [34:0] length, logic [2:0] page_code);
    return {30'd0, length} <= (65'd1 << (24 + page_shift(page_code) - 12));
  endfunction

  // other opcodes are rejected, and a reregister beyond the span limit is rejected and acts as an invalidate
  function automatic logic command_rejected(logic [255:0] word);
    if (word[3:0] == OPCODE_REREGISTER) begin
      return !span_ok(word[182:148], word[185:183]);
    end
    return word[3:0] != OPCODE_INVALIDATE;
  endfunction

  function automatic logic [63:0] fence_word(logic [255:0] command);
    return {10'd0, 1'b0, command_rejected(command), command[3:0], command[63:16]};
  endfunction

  function automatic logic [127:0] page_fill_word(logic [5:0] index, logic [8:0] slot, logic [7:0] generation,
                                                  logic [63:0] data);
    logic [127:0] word;
    word = '0;
    word[0] = 1'b1;
    word[6:1] = index;
    word[15:7] = slot;
    word[23:16] = generation;
    word[24] = !data[61];
    word[76:25] = data[51:0];
    word[85:77] = data[60:52];
    return word;
  endfunction

  function automatic logic [127:0] region_fill_word(logic [5:0] index, registration_t registration);
    logic [127:0] word;
    word = '0;
    word[6:1] = index;
    word[24] = !registration.present;
    if (registration.present) begin
      word[76:25] = registration.base;
      word[111:77] = registration.length;
      word[114:112] = registration.page_code;
      word[118:115] = registration.rights;
    end
    return word;
  endfunction

endpackage
