module mtt_fill_port
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic block_ready,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [127:0] fill_data,

  output logic check,
  output logic [ENTRY_BITS-1:0] check_entry,
  input  logic read_valid,
  input  logic read_kind,
  input  logic read_stale,
  input  logic checked_stale,
  input  logic read_sent,
  input  logic read_taken,
  input  logic [40:0] read_match_key,
  input  logic [2:0] read_victim,
  output logic take_fill,

  input  logic [2:0] write_stage_kind,
  input  logic [ENTRY_BITS-1:0] write_stage_entry,
  input  logic region_write,
  input  logic [8:0] region_write_slot,

  output logic fill_slot_request,
  input  logic fill_slot_grant,
  output logic [ENTRY_BITS-1:0] fill_slot_entry,
  output logic [7:0] fill_set,
  output logic [2:0] fill_way,
  output logic [33:0] fill_tag_row,
  output logic [63:0] fill_data_row,
  output logic fill_write,
  output logic slot_granted,

  output logic region_fill_valid,
  input  logic region_fill_ready,
  input  logic region_fill_refused,
  input  logic region_fill_written,
  input  logic region_fill_parked,
  input  logic [7:0] region_fill_parked_set,
  output logic [ENTRY_BITS-1:0] region_fill_entry,
  output logic [31:0] region_fill_key,
  output logic region_fill_not_present,
  output logic [93:0] region_fill_fields,

  output logic count_stale_fill,
  output logic busy
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_CHECK,
    FILL_SLOT,
    FILL_FLIGHT,
    FILL_REGION
  } fill_state_t;

  fill_state_t state;
  fill_state_t state_next;
  fill_t fill_word;
  logic transfer;

  assign fill_word = fill_data;
  assign transfer = fill_valid & fill_ready;

  // fill register, held until its slot or the sequencer takes it
  logic echo_kind;
  logic [ENTRY_BITS-1:0] echo_index;
  logic [8:0] echo_slot;
  logic [7:0] echo_generation;
  logic fill_not_present;
  logic [93:0] fill_payload;

  always_ff @(posedge clk) begin
    if (transfer) begin
      echo_kind <= fill_word.kind;
      echo_index <= fill_word.index;
      echo_slot <= fill_word.slot;
      echo_generation <= fill_word.generation;
      fill_not_present <= fill_word.not_present;
      fill_payload <= fill_word.payload;
    end
  end

  // check against the entry, one cycle after the transfer
  logic echo_match;
  logic accept;
  logic to_slot;

  assign check_entry = echo_index;
  assign echo_match = read_kind ? {echo_slot, echo_generation} == read_match_key[40:24] : {echo_slot, echo_generation} == 17'd0;
  assign accept = read_valid & read_sent & ~read_taken & (read_kind == echo_kind) & echo_match;
  assign take_fill = check & accept;
  assign to_slot = read_stale | (echo_kind == MISS_PAGE);

  // a region fill of a parked fill's set, or one that the engine refuses, is dropped and its lookups walk
  // again. It is counted when a command has marked its entry since the check.
  logic region_dropped;
  logic [31:0] entry_key;

  assign region_dropped = state == FILL_REGION && ((region_fill_parked && entry_key[7:0] == region_fill_parked_set) || region_fill_refused);

  always_comb begin
    state_next = state;
    case (state)
      FILL_IDLE: begin
        if (transfer)
          state_next = FILL_CHECK;
      end
      FILL_CHECK: begin
        if (!accept)
          state_next = FILL_IDLE;
        else if (to_slot)
          state_next = FILL_SLOT;
        else
          state_next = FILL_REGION;
      end
      FILL_SLOT: begin
        if (fill_slot_grant)
          state_next = FILL_FLIGHT;
      end
      FILL_FLIGHT: begin
        if (write_stage_kind == SLOT_PFILL)
          state_next = FILL_IDLE;
      end
      FILL_REGION: begin
        if (region_dropped)
          state_next = FILL_SLOT;
        else if (region_fill_ready || region_fill_written)
          state_next = FILL_IDLE;
      end
      default: begin
        state_next = FILL_IDLE;
      end
    endcase
  end

  // stale decision up to the write
  // a page fill is dropped when a region write of its slot is in L0 from its check to the cycle before its
  // L3 cycle, because the broadcast of that write comes before the page macros latch the fill. The region
  // write signals are registers, so the compare stays off the macro write enable.
  logic slot_rewritten;
  logic in_transit;

  assign slot_rewritten = region_write && region_write_slot == echo_slot && echo_kind == MISS_PAGE;
  assign in_transit = state == FILL_SLOT || (state == FILL_FLIGHT && write_stage_kind != SLOT_PFILL);

  // check is its own flop, the state decode being too slow for the entry read behind it
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FILL_IDLE;
      check <= 1'b0;
      fill_ready <= 1'b0;
      count_stale_fill <= 1'b0;
      fill_write <= 1'b0;
    end else begin
      state <= state_next;
      check <= state_next == FILL_CHECK;
      fill_ready <= block_ready && state_next == FILL_IDLE;
      count_stale_fill <= check ? (~accept | read_stale | slot_rewritten) : ((in_transit & fill_write & slot_rewritten) | (region_dropped & checked_stale));
      if (check)
        fill_write <= ~read_stale & ~slot_rewritten & (echo_kind == MISS_PAGE);
      else if (in_transit & slot_rewritten)
        fill_write <= 1'b0;
    end
  end

  // entry fields for the slot and the sequencer
  // they load at every check, not only on acceptance, so that their enable comes straight from a flop
  logic [2:0] entry_victim;
  logic data_parity;

  always_ff @(posedge clk) begin
    if (check) begin
      entry_key <= read_match_key[31:0];
      entry_victim <= read_victim;
      data_parity <= ^{~fill_not_present, fill_payload[60:0]};
    end
  end

  // page fill slot, written at stage 3
  assign fill_slot_request = state == FILL_SLOT && !fill_slot_grant;
  assign fill_slot_entry = echo_index;
  assign fill_set = entry_key[7:0];
  assign fill_way = entry_victim;
  assign fill_tag_row = {echo_slot, echo_generation, entry_key[23:8], 1'b1};
  assign fill_data_row = {data_parity, 1'b0, ~fill_not_present, fill_payload[60:0]};
  assign slot_granted = (state == FILL_SLOT && fill_slot_grant) || state == FILL_FLIGHT;

  // region fill to the sequencer
  assign region_fill_valid = state == FILL_REGION && !region_dropped;
  assign region_fill_entry = echo_index;
  assign region_fill_key = entry_key;
  assign region_fill_not_present = fill_not_present;
  assign region_fill_fields = fill_payload;

  assign busy = state != FILL_IDLE;

  // only this port asks for fill slots, one at a time
  always @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (write_stage_kind != SLOT_PFILL || (state == FILL_FLIGHT && write_stage_entry == echo_index));
      assert (!fill_slot_grant || state == FILL_SLOT);
      assert (!transfer || state == FILL_IDLE);
      assert (check == (state == FILL_CHECK));
    end
  end

endmodule
