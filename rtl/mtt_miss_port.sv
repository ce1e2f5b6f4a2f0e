module mtt_miss_port
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  output logic miss_valid,
  input  logic miss_ready,
  output logic [95:0] miss_data,

  input  logic read_free,
  input  logic queue_valid,
  input  logic [ENTRY_BITS-1:0] queue_head,
  output logic queue_pop,
  input  logic read_kind,
  input  logic [40:0] read_match_key,
  input  logic [23:0] read_key_tag,

  output logic miss_sent,
  output logic [ENTRY_BITS-1:0] miss_sent_entry
);

  logic load;
  logic miss_kind;
  logic [ENTRY_BITS-1:0] miss_entry;
  logic [8:0] miss_slot;
  logic [7:0] miss_generation;
  logic [31:0] miss_key;
  logic [23:0] miss_page;

  // the port register takes the oldest unsent entry
  assign load = queue_valid & read_free & (~miss_valid | miss_ready);
  assign queue_pop = load;

  always_ff @(posedge clk) begin
    if (reset)
      miss_valid <= 1'b0;
    else if (load)
      miss_valid <= 1'b1;
    else if (miss_ready)
      miss_valid <= 1'b0;
  end

  // a page entry keeps only the key tag, because key[7:0] is the set of its region slot
  always_ff @(posedge clk) begin
    if (load) begin
      miss_kind <= read_kind;
      miss_entry <= queue_head;
      miss_slot <= read_kind ? read_match_key[40:32] : 9'd0;
      miss_generation <= read_kind ? read_match_key[31:24] : 8'd0;
      miss_key <= read_kind ? {read_key_tag, read_match_key[40:33]} : read_match_key[31:0];
      miss_page <= read_kind ? read_match_key[23:0] : 24'd0;
    end
  end

  assign miss_data = {16'd0, miss_page, miss_key, miss_generation, miss_slot, miss_entry, miss_kind};
  assign miss_sent = miss_valid & miss_ready;
  assign miss_sent_entry = miss_entry;

endmodule
