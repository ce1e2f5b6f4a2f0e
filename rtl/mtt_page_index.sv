module mtt_page_index
  import mtt_pkg::*;
(
  input  logic clk,

  input  logic [2:0] index_kind,
  input  logic [2:0] fetch_kind,
  input  logic index_faulted,
  input  logic [2:0] index_status,
  input  logic index_region_miss,
  input  logic index_page_ok,
  input  logic index_way,
  input  logic [7:0] index_generation,
  input  logic [2:0] index_page_code,
  input  logic [46:0] index_relative,
  input  logic [31:0] index_key,
  input  logic [23:0] index_length,
  input  logic [7:0] index_tag,
  input  logic [ROW_BITS-1:0] index_row,

  output logic page_read,
  output logic [7:0] page_set,
  output logic fetch_page_read,

  output page_tag_t select_compare,
  output logic select_page_read,
  output logic select_faulted,
  output logic [2:0] select_status,
  output logic select_region_miss,
  output logic [2:0] select_page_code,
  output logic [23:0] select_page,
  output logic [23:0] select_bytes_valid,
  output logic [29:0] select_in_page,
  output logic [31:0] select_key,
  output logic [7:0] select_tag,
  output logic [ROW_BITS-1:0] select_row
);

  logic [41:0] relative_4k;
  logic [23:0] page_number;

  logic fetch_faulted;
  logic [2:0] fetch_status;
  logic fetch_region_miss;
  logic [8:0] fetch_slot;
  logic [7:0] fetch_generation;
  logic [2:0] fetch_page_code;
  logic [23:0] fetch_page;
  logic [29:0] fetch_relative;
  logic [31:0] fetch_key;
  logic [23:0] fetch_length;
  logic [7:0] fetch_tag;
  logic [ROW_BITS-1:0] fetch_row;

  logic [29:0] offset_mask;
  logic [29:0] in_page;
  logic [29:0] room_less_one;
  logic [23:0] bytes_valid;

  // L3: page number by page size, the set goes out to the 16 page macros
  assign relative_4k = 42'(index_relative[46:12]);

  always_comb begin
    case (index_page_code)
      3'd0: page_number = relative_4k[0 +: 24];
      3'd1: page_number = relative_4k[1 +: 24];
      3'd2: page_number = relative_4k[2 +: 24];
      3'd3: page_number = relative_4k[4 +: 24];
      3'd4: page_number = relative_4k[6 +: 24];
      3'd5: page_number = relative_4k[9 +: 24];
      3'd6: page_number = relative_4k[12 +: 24];
      default: page_number = relative_4k[18 +: 24];
    endcase
  end

  assign page_read = index_kind == SLOT_LOOKUP && index_page_ok;
  assign page_set = page_number[7:0];

  always_ff @(posedge clk) begin
    if (index_kind == SLOT_LOOKUP) begin
      fetch_page_read <= index_page_ok;
      fetch_faulted <= index_faulted;
      fetch_status <= index_status;
      fetch_region_miss <= index_region_miss;
      fetch_slot <= {index_key[7:0], index_way};
      fetch_generation <= index_generation;
      fetch_page_code <= index_page_code;
      fetch_page <= page_number;
      fetch_relative <= index_relative[29:0];
      fetch_key <= index_key;
      fetch_length <= index_length;
      fetch_tag <= index_tag;
      fetch_row <= index_row;
    end
  end

  // L4: bytes of the request inside the page, while the page macros read
  assign offset_mask = 30'((31'd1 << page_shift(fetch_page_code)) - 31'd1);
  assign in_page = fetch_relative & offset_mask;

  // the room left in the page, less one, is the inverted offset under the mask
  assign room_less_one = ~fetch_relative & offset_mask;
  assign bytes_valid = room_less_one >= 30'(fetch_length) ? fetch_length : room_less_one[23:0] + 24'd1;

  always_ff @(posedge clk) begin
    if (fetch_kind == SLOT_LOOKUP) begin
      select_compare.slot <= fetch_slot;
      select_compare.generation <= fetch_generation;
      select_compare.index <= fetch_page[23:8];
      select_compare.valid <= 1'b1;
      select_page_read <= fetch_page_read;
      select_faulted <= fetch_faulted;
      select_status <= fetch_status;
      select_region_miss <= fetch_region_miss;
      select_page_code <= fetch_page_code;
      select_page <= fetch_page;
      select_bytes_valid <= bytes_valid;
      select_in_page <= in_page;
      select_key <= fetch_key;
      select_tag <= fetch_tag;
      select_row <= fetch_row;
    end
  end

endmodule
