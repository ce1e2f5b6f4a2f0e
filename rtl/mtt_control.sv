module mtt_control
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic block_ready,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [255:0] cmd_data,

  output logic fence_valid,
  input  logic fence_ready,
  output logic [63:0] fence_data,

  output logic scan_request,
  input  logic scan_grant,
  output logic hold_lookups,
  output logic sequencer_read_request,
  input  logic sequencer_read_grant,
  output logic sequencer_write_request,
  input  logic sequencer_write_grant,
  output logic sequencer_write_entry_valid,
  output logic [ENTRY_BITS-1:0] sequencer_write_entry,
  output logic [7:0] sequencer_set,
  output logic sequencer_write_way,
  output logic [127:0] sequencer_write_row,
  output logic sequencer_write_enable,
  input  logic [127:0] region_row_0,
  input  logic [127:0] region_row_1,
  input  logic [7:0][2:0] stage_kind,
  input  logic [7:0][7:0] stage_aux,
  input  logic [7:0] stage_aux_valid,

  output logic [7:0] scan_read_set,
  output logic [7:0] scan_write_set,
  output logic [PAGE_WAYS-1:0] scan_write_mask,
  input  logic [PAGE_WAYS*34-1:0] scan_tags,
  input  logic [7:0] fill_set,
  input  logic [2:0] fill_way,
  input  logic fill_write,

  input  logic region_fill_valid,
  output logic region_fill_ready,
  input  logic [ENTRY_BITS-1:0] region_fill_entry,
  input  logic [31:0] region_fill_key,
  input  logic region_fill_not_present,
  input  logic [93:0] region_fill_fields,
  output logic [ENTRY_BITS-1:0] stale_query_entry,
  input  logic stale_query_result,
  input  logic [1:0] protected_ways,
  input  logic record_room,
  output logic region_fill_held,
  output logic region_fill_refused,
  output logic region_fill_written,
  output logic region_fill_parked,
  output logic [7:0] region_fill_parked_set,
  output logic count_stale_held_fill,

  output logic broadcast_valid,
  output logic [7:0] broadcast_set,
  output logic broadcast_way,
  output logic broadcast_slot_valid,
  output logic [31:0] broadcast_key,

  input  logic [4:0] responses_ahead,
  input  logic response_transfer,
  input  logic scan_enable,
  output logic [2:0] dead_entries
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  logic engine_clk;
  logic engine_enable;
  logic engine_busy;

  localparam int WAKE_CYCLES = 4;
  localparam int SWEEP_WAKE_CYCLES = 63;
  localparam int WAKE_BITS = $clog2(SWEEP_WAKE_CYCLES + 1);

  command_t command_word;
  logic command_held;
  logic command_started;
  logic command_written;
  logic [3:0] command_opcode;
  logic [47:0] command_id;
  logic [31:0] command_key;
  region_fields_t command_fields;
  logic command_transfer;
  logic command_known;
  logic command_oversized;
  logic command_reregister;
  logic command_waiting;
  logic command_without_slot;
  logic command_held_next;
  logic command_room;
  logic command_room_next;
  logic [WAKE_BITS-1:0] command_wake_count;
  logic command_awake;
  fence_t fence_word;

  logic fill_held;
  logic [ENTRY_BITS-1:0] fill_entry;
  logic [31:0] fill_key;
  logic fill_not_present;
  region_fields_t fill_fields;
  logic fill_transfer;
  logic fill_held_next;

  logic park_held;
  logic [ENTRY_BITS-1:0] park_entry;
  logic [31:0] park_key;
  logic park_not_present;
  region_fields_t park_fields;
  logic park_held_next;
  logic park;
  logic operation_from_park;
  logic operation_from_port;

  logic command_taken;
  logic command_broadcast;
  logic fill_done;
  logic dead_add;
  logic [8:0] dead_add_slot;
  logic [7:0] dead_add_generation;
  logic dead_fill_room;
  logic wrap_detected;
  logic blocking_start;
  logic blocking_busy;
  logic sequencer_busy;
  logic scan_busy;
  logic background_load;
  logic background_write;
  logic [1:0] writes_in_flight;
  logic scan_needed;
  logic fence_transfer;
  logic fence_waiting;

  logic [DEAD_DEPTH-1:0] pair_valid;
  logic [DEAD_DEPTH-1:0][8:0] pair_slot;
  logic [DEAD_DEPTH-1:0][7:0] pair_generation;

  // engine clock gate
  assign engine_busy = cmd_valid | command_held | region_fill_valid | fill_held | park_held | sequencer_busy | scan_busy | fence_waiting | (|pair_valid);

  always_ff @(posedge clk) begin
    if (reset)
      engine_enable <= 1'b1;
    else
      engine_enable <= engine_busy;
  end

  mtt_clock_gate u_engine_gate (
    .clk(clk),
    .enable(engine_enable),
    .test_enable(test_enable),
    .gated_clk(engine_clk)
  );

  // command port register
  // it loads whenever cmd_ready is high and is read only while a command is held, so that its clock
  // gate enable comes from a register and not from the cmd_valid pin
  assign command_word = cmd_data;
  assign command_transfer = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (cmd_ready) begin
      command_opcode <= command_word.opcode;
      command_id <= command_word.id;
      command_key <= command_word.key;
      command_fields.base <= command_word.base;
      command_fields.length <= command_word.length;
      command_fields.page_code <= command_word.page_code;
      command_fields.rights <= command_word.rights;
    end
  end

  assign command_held_next = command_transfer | (command_held & ~fence_transfer);
  assign command_room_next = block_ready & ~command_held_next & ((dead_entries < 3'd3) | ((dead_entries == 3'd3) & ~dead_add));

  always_ff @(posedge clk) begin
    if (reset) begin
      command_held <= 1'b0;
      command_started <= 1'b0;
      command_written <= 1'b0;
      command_room <= 1'b0;
      cmd_ready <= 1'b0;
    end
    else begin
      command_held <= command_held_next;
      if (command_transfer | fence_transfer) begin
        command_started <= 1'b0;
        command_written <= 1'b0;
      end
      else begin
        if (command_taken | command_without_slot)
          command_started <= 1'b1;
        if (command_broadcast | command_without_slot)
          command_written <= 1'b1;
      end
      command_room <= command_room_next;
      cmd_ready <= command_room_next & (cmd_valid | command_awake);
    end
  end

  // cmd_ready rises only while the port is awake, in the five cycles after one with cmd_valid high and
  // for 63 cycles after the clear sweep, so that the command register, which loads on cmd_ready, stops
  // in idle. The dead-list reservation of a fill follows command_room, as if the port were always awake.
  assign command_awake = command_wake_count != '0;

  always_ff @(posedge clk) begin
    if (reset)
      command_wake_count <= WAKE_BITS'(SWEEP_WAKE_CYCLES);
    else if (cmd_valid)
      command_wake_count <= WAKE_BITS'(WAKE_CYCLES);
    else
      command_wake_count <= command_wake_count - WAKE_BITS'(command_awake && block_ready);
  end

  // command decode
  always_comb begin
    case (command_fields.page_code)
      3'd0: command_oversized = command_fields.length > (35'd1 << 24);
      3'd1: command_oversized = command_fields.length > (35'd1 << 25);
      3'd2: command_oversized = command_fields.length > (35'd1 << 26);
      3'd3: command_oversized = command_fields.length > (35'd1 << 28);
      3'd4: command_oversized = command_fields.length > (35'd1 << 30);
      3'd5: command_oversized = command_fields.length > (35'd1 << 33);
      default: command_oversized = 1'b0;
    endcase
  end

  assign command_known = (command_opcode == OPCODE_REREGISTER) | (command_opcode == OPCODE_INVALIDATE);
  assign command_reregister = (command_opcode == OPCODE_REREGISTER) & ~command_oversized;
  assign command_waiting = command_held & ~command_started & command_known;
  assign command_without_slot = command_held & ~command_started & ~command_known;

  always_comb begin
    fence_word = '0;
    fence_word.id = command_id;
    fence_word.opcode = command_opcode;
    fence_word.status = (command_known & ~((command_opcode == OPCODE_REREGISTER) & command_oversized)) ? FENCE_DONE : FENCE_REJECTED;
  end

  // region fill register
  assign fill_transfer = region_fill_valid & region_fill_ready;
  assign fill_held_next = fill_transfer | (fill_held & ~(fill_done & ~operation_from_park & ~operation_from_port) & ~park);

  always_ff @(posedge clk) begin
    if (reset)
      fill_entry <= '0;
    else if (fill_transfer)
      fill_entry <= region_fill_entry;
  end

  always_ff @(posedge clk) begin
    if (fill_transfer) begin
      fill_key <= region_fill_key;
      fill_not_present <= region_fill_not_present;
      fill_fields <= region_fill_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_held <= 1'b0;
      region_fill_ready <= 1'b0;
    end
    else begin
      fill_held <= fill_held_next;
      region_fill_ready <= block_ready & ~fill_held_next;
    end
  end

  // parked fill, which waits on protection while region fills of other sets go ahead
  assign park_held_next = park | (park_held & ~(fill_done & operation_from_park));

  always_ff @(posedge clk) begin
    if (reset)
      park_entry <= '0;
    else if (park)
      park_entry <= fill_entry;
  end

  always_ff @(posedge clk) begin
    if (park) begin
      park_key <= fill_key;
      park_not_present <= fill_not_present;
      park_fields <= fill_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      park_held <= 1'b0;
    else
      park_held <= park_held_next;
  end

  assign region_fill_held = fill_held | park_held;
  assign region_fill_parked = park_held;
  assign region_fill_parked_set = park_key[7:0];

  // a fill that the engine runs from the fill port's register leaves the port at its write
  assign region_fill_written = fill_done & operation_from_port;

  // a fill keeps one dead-list entry free for the command that is held or may be accepted now
  assign dead_fill_room = ({1'b0, dead_entries} + {3'd0, command_held & command_known & ~command_written} + {3'd0, command_room}) < 4'd4;

  mtt_region_sequencer u_sequencer (
    .clk(engine_clk),
    .reset(reset),
    .command_waiting(command_waiting),
    .command_reregister(command_reregister),
    .command_key(command_key),
    .command_fields(command_fields),
    .fill_waiting(fill_held),
    .fill_entry(fill_entry),
    .fill_key(fill_key),
    .fill_not_present(fill_not_present),
    .fill_fields(fill_fields),
    .park_waiting(park_held),
    .park_entry(park_entry),
    .park_key(park_key),
    .park_not_present(park_not_present),
    .park_fields(park_fields),
    .port_offered(region_fill_valid),
    .port_entry(region_fill_entry),
    .port_key(region_fill_key),
    .port_not_present(region_fill_not_present),
    .port_fields(region_fill_fields),
    .stale_query_entry(stale_query_entry),
    .stale_query_result(stale_query_result),
    .protected_ways(protected_ways),
    .record_room(record_room),
    .dead_fill_room(dead_fill_room),
    .blocking_busy(blocking_busy),
    .sequencer_read_request(sequencer_read_request),
    .sequencer_read_grant(sequencer_read_grant),
    .sequencer_write_request(sequencer_write_request),
    .sequencer_write_grant(sequencer_write_grant),
    .sequencer_write_entry_valid(sequencer_write_entry_valid),
    .sequencer_write_entry(sequencer_write_entry),
    .sequencer_set(sequencer_set),
    .sequencer_write_way(sequencer_write_way),
    .sequencer_write_row(sequencer_write_row),
    .sequencer_write_enable(sequencer_write_enable),
    .region_row_0(region_row_0),
    .region_row_1(region_row_1),
    .stage0_kind(stage_kind[0]),
    .stage1_kind(stage_kind[1]),
    .stage2_kind(stage_kind[2]),
    .broadcast_valid(broadcast_valid),
    .broadcast_set(broadcast_set),
    .broadcast_way(broadcast_way),
    .broadcast_slot_valid(broadcast_slot_valid),
    .broadcast_key(broadcast_key),
    .command_broadcast(command_broadcast),
    .command_taken(command_taken),
    .fill_done(fill_done),
    .stale_fill_dropped(count_stale_held_fill),
    .dead_add(dead_add),
    .dead_add_slot(dead_add_slot),
    .dead_add_generation(dead_add_generation),
    .wrap_detected(wrap_detected),
    .blocking_start(blocking_start),
    .park(park),
    .operation_from_park(operation_from_park),
    .operation_from_port(operation_from_port),
    .port_refused(region_fill_refused),
    .busy(sequencer_busy)
  );

  mtt_dead_list u_dead_list (
    .clk(engine_clk),
    .reset(reset),
    .add(dead_add),
    .add_slot(dead_add_slot),
    .add_generation(dead_add_generation),
    .background_load(background_load),
    .background_write(background_write),
    .writes_in_flight(writes_in_flight),
    .purge(blocking_start),
    .purge_slot({sequencer_set, sequencer_write_way}),
    .pair_valid(pair_valid),
    .pair_slot(pair_slot),
    .pair_generation(pair_generation),
    .dead_entries(dead_entries),
    .scan_needed(scan_needed)
  );

  mtt_scan u_scan (
    .clk(engine_clk),
    .reset(reset),
    .scan_enable(scan_enable),
    .scan_needed(scan_needed),
    .pair_valid(pair_valid),
    .pair_slot(pair_slot),
    .pair_generation(pair_generation),
    .wrap_detected(wrap_detected),
    .blocking_start(blocking_start),
    .wrap_slot({sequencer_set, sequencer_write_way}),
    .scan_request(scan_request),
    .scan_grant(scan_grant),
    .stage3_kind(stage_kind[3]),
    .stage4_kind(stage_kind[4]),
    .stage5_kind(stage_kind[5]),
    .scan_read_set(scan_read_set),
    .scan_write_set(scan_write_set),
    .scan_write_mask(scan_write_mask),
    .scan_tags(scan_tags),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_write(fill_write),
    .hold_lookups(hold_lookups),
    .blocking_busy(blocking_busy),
    .background_load(background_load),
    .background_write(background_write),
    .writes_in_flight(writes_in_flight),
    .busy(scan_busy)
  );

  mtt_fence u_fence (
    .clk(clk),
    .engine_clk(engine_clk),
    .reset(reset),
    .command_broadcast(command_broadcast),
    .command_without_slot(command_without_slot),
    .responses_ahead(responses_ahead),
    .response_transfer(response_transfer),
    .blocking_busy(blocking_busy),
    .fence_word(fence_word),
    .fence_valid(fence_valid),
    .fence_ready(fence_ready),
    .fence_data(fence_data),
    .fence_transfer(fence_transfer),
    .waiting(fence_waiting)
  );

  // invariants
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(stage_kind[1] == SLOT_RWRITE) | (stage_aux_valid[1] == sequencer_write_entry_valid));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !((stage_kind[1] == SLOT_RWRITE) & stage_aux_valid[1]) | (stage_aux[1][ENTRY_BITS-1:0] == sequencer_write_entry));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(cmd_valid & cmd_ready) | ~command_held);

endmodule
