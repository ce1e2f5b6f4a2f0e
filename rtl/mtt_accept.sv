module mtt_accept
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic lookup_valid,
  output logic lookup_ready,
  input  logic [127:0] lookup_data,

  input  logic scan_request,
  output logic scan_grant,
  input  logic hold_lookups,
  input  logic sequencer_read_request,
  output logic sequencer_read_grant,
  input  logic sequencer_write_request,
  output logic sequencer_write_grant,
  input  logic sequencer_write_entry_valid,
  input  logic [ENTRY_BITS-1:0] sequencer_write_entry,
  input  logic fill_slot_request,
  output logic fill_slot_grant,
  input  logic [ENTRY_BITS-1:0] fill_slot_entry,
  input  logic replay_request,
  output logic replay_grant,
  input  logic [127:0] replay_lookup,
  input  logic [ROW_BITS-1:0] replay_row,

  output logic slot_entering,
  output logic [2:0] slot_kind,
  output logic [7:0] slot_aux,
  output logic slot_aux_valid,
  output lookup_t slot_lookup,
  output logic [ROW_BITS-1:0] slot_row,

  output logic payload_write,
  output logic [ROW_BITS-1:0] payload_write_row,
  output logic [127:0] payload_write_data,

  input  logic reservation_release,
  input  logic response_transfer,
  input  logic [ROW_BITS-1:0] response_row,

  output logic block_ready
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  logic sweeping;
  logic [7:0] sweep_set;
  logic plan_sweep;
  logic last_sweep;
  logic [3:0] reserved;
  logic [3:0] reservations_kept;
  logic reservation_room;
  logic reservation_take;
  logic reservation_unused;
  logic lookups_open;
  logic accept;
  logic [ROW_BITS-1:0] row_candidate;
  logic row_available;

  logic plan_sweep_next;
  logic scan_grant_next;
  logic sequencer_write_grant_next;
  logic sequencer_read_grant_next;
  logic fill_slot_grant_next;
  logic replay_grant_next;
  logic lookup_offer;
  logic lookup_offer_next;
  logic [6:0] plan_vector;

  // slot plan for the edge after next
  assign last_sweep = plan_sweep && sweep_set == 8'd255;
  assign reservation_room = reservations_kept < 4'(RESPONSE_DEPTH);
  assign lookups_open = !hold_lookups && reservation_room;

  always_comb begin
    plan_sweep_next = 1'b0;
    scan_grant_next = 1'b0;
    sequencer_write_grant_next = 1'b0;
    sequencer_read_grant_next = 1'b0;
    fill_slot_grant_next = 1'b0;
    replay_grant_next = 1'b0;
    lookup_offer_next = 1'b0;
    if (sweeping)
      plan_sweep_next = !last_sweep;
    else if (scan_request)
      scan_grant_next = 1'b1;
    else if (sequencer_write_request && !sequencer_write_grant)
      sequencer_write_grant_next = 1'b1;
    else if (sequencer_read_request && !sequencer_read_grant)
      sequencer_read_grant_next = 1'b1;
    else if (fill_slot_request && !fill_slot_grant)
      fill_slot_grant_next = 1'b1;
    else if (replay_request && !replay_grant && lookups_open)
      replay_grant_next = 1'b1;
    else if (lookups_open && row_available)
      lookup_offer_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      plan_sweep <= 1'b0;
      scan_grant <= 1'b0;
      sequencer_write_grant <= 1'b0;
      sequencer_read_grant <= 1'b0;
      fill_slot_grant <= 1'b0;
      replay_grant <= 1'b0;
      lookup_offer <= 1'b0;
    end else begin
      plan_sweep <= plan_sweep_next;
      scan_grant <= scan_grant_next;
      sequencer_write_grant <= sequencer_write_grant_next;
      sequencer_read_grant <= sequencer_read_grant_next;
      fill_slot_grant <= fill_slot_grant_next;
      replay_grant <= replay_grant_next;
      lookup_offer <= lookup_offer_next;
    end
  end

  assign plan_vector = {plan_sweep, scan_grant, sequencer_write_grant, sequencer_read_grant, fill_slot_grant, replay_grant, lookup_offer};

  // lookup_ready is the offer register itself, so it never waits for lookup_valid
  assign lookup_ready = lookup_offer;

  // clear sweep after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
      block_ready <= 1'b0;
    end else if (plan_sweep) begin
      sweep_set <= sweep_set + 8'd1;
      if (last_sweep) begin
        sweeping <= 1'b0;
        block_ready <= 1'b1;
      end
    end
  end

  // L0 slot register
  assign accept = lookup_ready & lookup_valid;

  // the unit clock opens for a slot that enters, so that an idle lookup_ready keeps it closed
  assign slot_entering = plan_sweep | scan_grant | sequencer_write_grant | sequencer_read_grant | fill_slot_grant | replay_grant | accept;

  always_ff @(posedge clk) begin
    if (reset)
      slot_kind <= SLOT_NONE;
    else if (plan_sweep)
      slot_kind <= SLOT_SWEEP;
    else if (scan_grant)
      slot_kind <= SLOT_SCAN;
    else if (sequencer_write_grant)
      slot_kind <= SLOT_RWRITE;
    else if (sequencer_read_grant)
      slot_kind <= SLOT_RREAD;
    else if (fill_slot_grant)
      slot_kind <= SLOT_PFILL;
    else if (replay_grant || accept)
      slot_kind <= SLOT_LOOKUP;
    else
      slot_kind <= SLOT_NONE;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_aux <= '0;
      slot_aux_valid <= 1'b0;
    end else if (plan_sweep) begin
      slot_aux <= sweep_set;
      slot_aux_valid <= 1'b0;
    end else if (fill_slot_grant) begin
      slot_aux <= 8'(fill_slot_entry);
      slot_aux_valid <= 1'b1;
    end else if (sequencer_write_grant) begin
      slot_aux <= 8'(sequencer_write_entry);
      slot_aux_valid <= sequencer_write_entry_valid;
    end else if (slot_aux_valid) begin
      slot_aux_valid <= 1'b0;
    end
  end

  // the slot register loads whenever lookup_ready is high, since only a slot marked as an accepted
  // lookup is read, and only in the next cycle. Its clock gate enable then comes from registers
  // alone: a path from the lookup_valid pin to the gate does not fit the input budget.
  always_ff @(posedge clk) begin
    if (replay_grant) begin
      slot_lookup <= replay_lookup;
      slot_row <= replay_row;
    end else if (lookup_ready) begin
      slot_lookup <= lookup_data;
      slot_row <= row_candidate;
    end
  end

  // payload store write, new lookups only
  always_ff @(posedge clk) begin
    if (reset)
      payload_write <= 1'b0;
    else
      payload_write <= accept;
  end

  assign payload_write_row = slot_row;
  assign payload_write_data = slot_lookup;

  // response reservations, taken at the plan and returned by misses, stale lookups and transfers
  // returns are registered first, which keeps the resp_ready and lookup_valid pins and the stage-6
  // decision out of the counter. The room decision subtracts the registered returns, so at full rate
  // 10 of the 12 cover hits from plan to transfer, one a response that may not transfer in the cycle
  // being decided, and one is spare.
  logic unused_returned;
  logic release_returned;
  logic transfer_returned;

  assign reservation_take = replay_grant_next | lookup_offer_next;
  assign reservation_unused = lookup_offer & !accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      unused_returned <= 1'b0;
      release_returned <= 1'b0;
      transfer_returned <= 1'b0;
    end
    else begin
      unused_returned <= reservation_unused;
      release_returned <= reservation_release;
      transfer_returned <= response_transfer;
    end
  end

  assign reservations_kept = reserved - 4'(unused_returned) - 4'(release_returned) - 4'(transfer_returned);

  always_ff @(posedge clk) begin
    if (reset)
      reserved <= '0;
    else if ((reservation_take ^ unused_returned) || release_returned || transfer_returned)
      reserved <= reservations_kept + 4'(reservation_take);
  end

  mtt_row_free_list u_rows (
    .clk(clk),
    .reset(reset),
    .offer(lookup_offer),
    .plan_offer(lookup_offer_next),
    .take(accept),
    .release_valid(response_transfer),
    .release_row(response_row),
    .candidate(row_candidate),
    .next_available(row_available)
  );

  // plan is one-hot and reservations stay within the queue
  always_ff @(posedge clk) begin
    if (reset_seen && !reset)
      assert (reserved <= 4'(RESPONSE_DEPTH));
    if (reset_seen && !reset)
      assert ((plan_vector & (plan_vector - 7'd1)) == 7'd0);
    if (reset_seen && !reset && scan_request)
      assert (!sweeping);
  end

endmodule
