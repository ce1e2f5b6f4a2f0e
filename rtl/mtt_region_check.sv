module mtt_region_check
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [2:0] access_kind,
  input  logic [2:0] read_kind,
  input  logic [2:0] check_kind,
  input  lookup_t slot_lookup,
  input  logic [ROW_BITS-1:0] slot_row,
  input  logic [REGION_WAYS-1:0][127:0] region_rows,
  input  logic lookup_enable,

  output logic index_faulted,
  output logic [2:0] index_status,
  output logic index_region_miss,
  output logic index_page_ok,
  output logic index_way,
  output logic [7:0] index_generation,
  output logic [2:0] index_page_code,
  output logic [46:0] index_relative,
  output logic [31:0] index_key,
  output logic [23:0] index_length,
  output logic [7:0] index_tag,
  output logic [ROW_BITS-1:0] index_row
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  logic [64:0] request_end;
  lookup_t read_lookup;
  logic [ROW_BITS-1:0] read_row;
  logic [52:0] read_end_4k;
  logic read_end_aligned;
  lookup_t check_lookup;
  logic [ROW_BITS-1:0] check_row;
  logic [52:0] check_end_4k;
  logic check_end_aligned;

  logic [REGION_WAYS-1:0] way_match;
  logic [REGION_WAYS-1:0] way_present;
  logic [REGION_WAYS-1:0] way_bounds_ok;
  logic [REGION_WAYS-1:0] way_rights_ok;
  logic [REGION_WAYS-1:0][7:0] way_generation;
  logic [REGION_WAYS-1:0][2:0] way_page_code;
  logic [REGION_WAYS-1:0][34:0] way_relative;

  logic hit;
  logic way;
  logic faulted;
  logic [2:0] status;
  logic region_miss;
  logic page_ok;

  function automatic logic span_exceeded(input logic [2:0] page_code, input logic [34:0] length_4k);
    case (page_code)
      3'd0: span_exceeded = length_4k > (35'd1 << 24);
      3'd1: span_exceeded = length_4k > (35'd1 << 25);
      3'd2: span_exceeded = length_4k > (35'd1 << 26);
      3'd3: span_exceeded = length_4k > (35'd1 << 28);
      3'd4: span_exceeded = length_4k > (35'd1 << 30);
      3'd5: span_exceeded = length_4k > (35'd1 << 33);
      default: span_exceeded = 1'b0;
    endcase
  endfunction

  // L0 and L1: end of the request, added in the port register cycle, which has no other work on the offset
  // a zero-length write counts as one byte, so that an offset at the region end is out of bounds
  assign request_end = {1'b0, slot_lookup.offset} + 65'({slot_lookup.length[23:1], slot_lookup.length[0] | (slot_lookup.length == 24'd0)});

  always_ff @(posedge clk) begin
    if (access_kind == SLOT_LOOKUP) begin
      read_lookup <= slot_lookup;
      read_row <= slot_row;
      read_end_4k <= request_end[64:12];
      read_end_aligned <= request_end[11:0] == 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_kind == SLOT_LOOKUP) begin
      check_lookup <= read_lookup;
      check_row <= read_row;
      check_end_4k <= read_end_4k;
      check_end_aligned <= read_end_aligned;
    end
  end

  // L2: both ways are checked in parallel and the hit way is selected last
  for (genvar w = 0; w < REGION_WAYS; w++) begin : g_way
    region_row_t row;
    logic lower_inside;
    logic [52:0] end_base;
    logic [52:0] end_length;
    logic [52:0] end_request;
    logic [52:0] partial_sum;
    logic [52:0] partial_carry;
    logic end_inside;

    assign row = region_row_t'(region_rows[w]);
    assign way_match[w] = row.valid && row.key_tag == check_lookup.key[31:8];
    assign way_present[w] = row.present;
    assign way_rights_ok[w] = row.rights[0];
    assign way_generation[w] = row.generation;
    assign way_page_code[w] = row.page_code;

    // offset >= base, and the offset inside the region, which is below 2^47 when the bounds hold
    assign lower_inside = check_lookup.offset[63:12] >= row.base;
    assign way_relative[w] = 35'(check_lookup.offset[63:12] - row.base);

    // offset + length <= (base + length_4k) * 4 KB, as one carry-save step and a single carry chain whose
    // carry-in rounds a request end that is not 4 KB aligned up to the next unit
    assign end_base = {1'b0, row.base};
    assign end_length = 53'(row.length);
    assign end_request = ~check_end_4k;
    assign partial_sum = end_base ^ end_length ^ end_request;
    assign partial_carry = (end_base & end_length) | (end_base & end_request) | (end_length & end_request);
    assign end_inside = 1'(({1'b0, partial_sum} + {partial_carry, check_end_aligned}) >> 53);

    assign way_bounds_ok[w] = lower_inside && end_inside && !span_exceeded(row.page_code, row.length);
  end

  assign hit = |way_match;
  assign way = !way_match[0];

  always_comb begin
    faulted = 1'b1;
    status = STATUS_OK;
    region_miss = 1'b0;
    page_ok = 1'b0;
    if (!lookup_enable) begin
      status = STATUS_DISABLED;
    end else if (!hit) begin
      faulted = 1'b0;
      region_miss = 1'b1;
    end else if (!way_present[way]) begin
      status = STATUS_NOT_PRESENT;
    end else if (!way_bounds_ok[way]) begin
      status = STATUS_BOUNDS;
    end else if (!way_rights_ok[way]) begin
      status = STATUS_RIGHTS;
    end else begin
      faulted = 1'b0;
      page_ok = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_kind == SLOT_LOOKUP) begin
      index_faulted <= faulted;
      index_status <= status;
      index_region_miss <= region_miss;
      index_page_ok <= page_ok;
      index_way <= way;
      index_generation <= way_generation[way];
      index_page_code <= way_page_code[way];
      index_relative <= {way_relative[way], check_lookup.offset[11:0]};
      index_key <= check_lookup.key;
      index_length <= check_lookup.length;
      index_tag <= check_lookup.tag;
      index_row <= check_row;
    end
  end

  // the sequencer keeps a key in at most one way of its set
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && check_kind == SLOT_LOOKUP)
      assert (!(way_match[0] && way_match[1]));
  end

endmodule
