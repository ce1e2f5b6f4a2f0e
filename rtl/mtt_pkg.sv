package mtt_pkg;

  // sizes
  localparam int PAYLOAD_ROWS = 64;
  localparam int ROW_BITS = 6;
  localparam int ENTRY_BITS = 6;
  localparam int RESPONSE_DEPTH = 12;
  localparam int DEAD_DEPTH = 4;
  localparam int REGION_WAYS = 2;
  localparam int PAGE_WAYS = 8;
  localparam int SETS = 256;
  localparam int SCAN_CHAINS = 16;

  // slot kinds, one slot enters L0 on every edge
  localparam logic [2:0] SLOT_NONE = 3'd0;
  localparam logic [2:0] SLOT_LOOKUP = 3'd1;
  localparam logic [2:0] SLOT_PFILL = 3'd2;
  localparam logic [2:0] SLOT_RREAD = 3'd3;
  localparam logic [2:0] SLOT_RWRITE = 3'd4;
  localparam logic [2:0] SLOT_SCAN = 3'd5;
  localparam logic [2:0] SLOT_SWEEP = 3'd6;

  // response status
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BOUNDS = 3'd1;
  localparam logic [2:0] STATUS_RIGHTS = 3'd2;
  localparam logic [2:0] STATUS_NOT_PRESENT = 3'd3;
  localparam logic [2:0] STATUS_PARITY = 3'd4;
  localparam logic [2:0] STATUS_DISABLED = 3'd5;

  // command opcodes and fence status
  localparam logic [3:0] OPCODE_REREGISTER = 4'd1;
  localparam logic [3:0] OPCODE_INVALIDATE = 4'd2;
  localparam logic [1:0] FENCE_DONE = 2'd0;
  localparam logic [1:0] FENCE_REJECTED = 2'd1;

  // miss kinds
  localparam logic MISS_REGION = 1'b0;
  localparam logic MISS_PAGE = 1'b1;

  typedef struct packed {
    logic [7:0] tag;
    logic [23:0] length;
    logic [63:0] offset;
    logic [31:0] key;
  } lookup_t;

  typedef struct packed {
    logic [63:0] address;
    logic [17:0] reserved_high;
    logic [23:0] bytes_valid;
    logic reserved_mid;
    logic [8:0] attributes;
    logic reserved_low;
    logic [2:0] status;
    logic [7:0] tag;
  } response_t;

  typedef struct packed {
    logic [34:0] length;
    logic [51:0] base;
    logic [3:0] rights;
    logic [2:0] page_code;
    logic [7:0] generation;
    logic [23:0] key_tag;
    logic present;
    logic valid;
  } region_row_t;

  typedef struct packed {
    logic [8:0] slot;
    logic [7:0] generation;
    logic [15:0] index;
    logic valid;
  } page_tag_t;

  typedef struct packed {
    logic parity;
    logic reclaimed;
    logic present;
    logic [8:0] attributes;
    logic [51:0] ppn;
  } page_data_t;

  typedef struct packed {
    logic [15:0] reserved;
    logic [23:0] page;
    logic [31:0] key;
    logic [7:0] generation;
    logic [8:0] slot;
    logic [5:0] index;
    logic kind;
  } miss_t;

  typedef struct packed {
    logic [8:0] reserved;
    logic [93:0] payload;
    logic not_present;
    logic [7:0] generation;
    logic [8:0] slot;
    logic [5:0] index;
    logic kind;
  } fill_t;

  typedef struct packed {
    logic [3:0] rights;
    logic [2:0] page_code;
    logic [34:0] length;
    logic [51:0] base;
  } region_fields_t;

  typedef struct packed {
    logic [8:0] attributes;
    logic [51:0] ppn;
  } page_fields_t;

  typedef struct packed {
    logic [65:0] reserved_high;
    logic [3:0] rights;
    logic [2:0] page_code;
    logic [34:0] length;
    logic [51:0] base;
    logic [31:0] key;
    logic [47:0] id;
    logic [11:0] reserved_low;
    logic [3:0] opcode;
  } command_t;

  typedef struct packed {
    logic [9:0] reserved;
    logic [1:0] status;
    logic [3:0] opcode;
    logic [47:0] id;
  } fence_t;

  // page shift by page size code
  function automatic logic [4:0] page_shift(input logic [2:0] code);
    case (code)
      3'd0: page_shift = 5'd12;
      3'd1: page_shift = 5'd13;
      3'd2: page_shift = 5'd14;
      3'd3: page_shift = 5'd16;
      3'd4: page_shift = 5'd18;
      3'd5: page_shift = 5'd21;
      3'd6: page_shift = 5'd24;
      default: page_shift = 5'd30;
    endcase
  endfunction

  // scan reclaim pattern for a page data row
  localparam logic [63:0] RECLAIM_ROW = 64'hC000_0000_0000_0000;

endpackage
