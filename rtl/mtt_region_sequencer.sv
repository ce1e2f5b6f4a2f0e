module mtt_region_sequencer
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic command_waiting,
  input  logic command_reregister,
  input  logic [31:0] command_key,
  input  region_fields_t command_fields,
  input  logic fill_waiting,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [31:0] fill_key,
  input  logic fill_not_present,
  input  region_fields_t fill_fields,
  input  logic park_waiting,
  input  logic [ENTRY_BITS-1:0] park_entry,
  input  logic [31:0] park_key,
  input  logic park_not_present,
  input  region_fields_t park_fields,
  input  logic port_offered,
  input  logic [ENTRY_BITS-1:0] port_entry,
  input  logic [31:0] port_key,
  input  logic port_not_present,
  input  region_fields_t port_fields,
  output logic [ENTRY_BITS-1:0] stale_query_entry,
  input  logic stale_query_result,
  input  logic [1:0] protected_ways,
  input  logic record_room,
  input  logic dead_fill_room,
  input  logic blocking_busy,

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
  input  logic [2:0] stage0_kind,
  input  logic [2:0] stage1_kind,
  input  logic [2:0] stage2_kind,

  output logic broadcast_valid,
  output logic [7:0] broadcast_set,
  output logic broadcast_way,
  output logic broadcast_slot_valid,
  output logic [31:0] broadcast_key,
  output logic command_broadcast,

  output logic command_taken,
  output logic fill_done,
  output logic stale_fill_dropped,
  output logic dead_add,
  output logic [8:0] dead_add_slot,
  output logic [7:0] dead_add_generation,
  output logic wrap_detected,
  output logic blocking_start,
  output logic park,
  output logic operation_from_park,
  output logic operation_from_port,
  output logic port_refused,
  output logic busy
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  typedef enum logic [2:0] {
    SEQUENCER_IDLE,
    SEQUENCER_READ_REQUEST,
    SEQUENCER_READ_WAIT,
    SEQUENCER_WRITE_REQUEST,
    SEQUENCER_WRITE_SLOT
  } sequencer_state_t;

  typedef enum logic [1:0] {
    QUERY_HELD,
    QUERY_PARKED,
    QUERY_PORT
  } query_source_t;

  sequencer_state_t state;
  query_source_t query_source;
  query_source_t query_next;
  logic operation_is_fill;
  logic prefer_fill;
  logic stale_seen;
  logic victim_way;
  logic target_way;
  logic [1:0] eligible;
  logic query_held;
  logic query_park;
  logic query_port;
  logic port_waiting;
  logic port_same_set;
  logic held_blocked;
  logic queried_waiting;
  logic [7:0] queried_set;
  logic [1:0] queried_released;
  logic queried_limit;
  logic [1:0] released_held;
  logic [1:0] released_parked;
  logic [1:0] released_port;
  logic [9:0] wait_held;
  logic [9:0] wait_parked;
  logic blocked_now;
  logic queried_stale;
  logic queried_stale_park;
  logic stale_ready;

  logic decided_write;
  logic decided_broadcast;
  logic decided_wrap;
  logic decided_dead;
  logic [7:0] decided_dead_generation;

  logic start;
  logic start_fill;
  logic fill_may_start;
  logic [1:0] query_age;
  logic query_ready;
  logic read_data_valid;
  logic write_granted;
  logic write_slot_now;
  logic stale_now;

  logic [31:0] operation_key;
  region_fields_t operation_fields;
  logic operation_present;
  logic operation_installs;

  region_row_t row_0;
  region_row_t row_1;
  logic [REGION_WAYS-1:0] way_hit;
  logic any_hit;
  logic hit_way;
  logic free_way;
  logic chosen_way;
  logic old_valid;
  logic [7:0] old_generation;
  logic [7:0] new_generation;
  logic choose_write;
  logic choose_wrap;
  region_row_t new_row;

  // operation source
  // the key and the install flag are registered at the start, which keeps the source select out of the
  // way compare and the command's span check out of the row build
  always_ff @(posedge clk) begin
    if (start) begin
      operation_key <= !start_fill ? command_key : query_park ? park_key : query_port ? port_key : fill_key;
      operation_installs <= start_fill | command_reregister;
    end
  end

  always_comb begin
    if (!operation_is_fill)
      operation_fields = command_fields;
    else if (operation_from_park)
      operation_fields = park_fields;
    else if (operation_from_port)
      operation_fields = port_fields;
    else
      operation_fields = fill_fields;
  end

  assign operation_present = !operation_is_fill | (operation_from_park ? ~park_not_present : operation_from_port ? ~port_not_present : ~fill_not_present);

  // the fill whose set is presented to the pending table: the held one, the parked one, or each in turn
  // the protection read is valid two cycles after the set was presented, and never in the cycle in which
  // the turn has just passed to another fill
  assign query_held = query_source == QUERY_HELD;
  assign query_park = query_source == QUERY_PARKED;
  assign query_port = query_source == QUERY_PORT;
  assign queried_waiting = query_park ? park_waiting : query_port ? port_waiting : fill_waiting & ~park;
  assign queried_set = query_park ? park_key[7:0] : query_port ? port_key[7:0] : fill_key[7:0];
  assign queried_released = query_park ? released_parked : query_port ? released_port : released_held;
  assign queried_limit = query_park ? &wait_parked : ~query_port & (&wait_held);
  assign query_ready = (query_age == 2'd2) & (broadcast_set == queried_set);
  assign eligible = queried_released | ~protected_ways;
  assign fill_may_start = queried_waiting & query_ready & ((((|eligible) | queried_limit) & record_room) | stale_ready);
  assign start = (state == SEQUENCER_IDLE) & ~blocking_busy & (command_waiting | fill_may_start);
  assign start_fill = fill_may_start & (prefer_fill | ~command_waiting);
  assign command_taken = start & ~start_fill;
  assign read_data_valid = (state == SEQUENCER_READ_WAIT) & (stage2_kind == SLOT_RREAD);
  assign write_granted = (state == SEQUENCER_WRITE_REQUEST) & sequencer_write_grant;
  assign write_slot_now = (state == SEQUENCER_WRITE_SLOT) & (stage0_kind == SLOT_RWRITE);
  assign stale_now = operation_is_fill & (stale_seen | stale_query_result);

  // way choice on the rows read
  assign row_0 = region_row_0;
  assign row_1 = region_row_1;
  assign way_hit[0] = row_0.valid & (row_0.key_tag == operation_key[31:8]);
  assign way_hit[1] = row_1.valid & (row_1.key_tag == operation_key[31:8]);
  assign any_hit = |way_hit;
  assign hit_way = ~way_hit[0];

  // a fill takes an invalid way first and then the way chosen at its start
  always_comb begin
    if (!row_0.valid)
      free_way = 1'b0;
    else if (!row_1.valid)
      free_way = 1'b1;
    else if (operation_is_fill)
      free_way = target_way;
    else
      free_way = victim_way;
  end

  assign chosen_way = any_hit ? hit_way : free_way;
  assign old_valid = chosen_way ? row_1.valid : row_0.valid;
  assign old_generation = chosen_way ? row_1.generation : row_0.generation;
  assign new_generation = old_generation + 8'd1;

  always_comb begin
    if (operation_is_fill)
      choose_write = ~any_hit & ~stale_now;
    else
      choose_write = any_hit;
  end

  assign choose_wrap = choose_write & (old_generation == 8'hFF);

  always_comb begin
    new_row = '0;
    new_row.generation = new_generation;
    if (operation_installs) begin
      new_row.valid = 1'b1;
      new_row.present = operation_present;
      new_row.key_tag = operation_key[31:8];
      new_row.page_code = operation_fields.page_code;
      new_row.rights = operation_fields.rights;
      new_row.base = operation_fields.base;
      new_row.length = operation_fields.length;
    end
  end

  assign wrap_detected = read_data_valid & choose_wrap;
  assign blocking_start = write_granted & decided_wrap;

  // one read-modify-write at a time
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SEQUENCER_IDLE;
      operation_is_fill <= 1'b0;
      operation_from_park <= 1'b0;
      operation_from_port <= 1'b0;
      prefer_fill <= 1'b0;
      stale_seen <= 1'b0;
      sequencer_read_request <= 1'b0;
      sequencer_write_request <= 1'b0;
      sequencer_write_enable <= 1'b0;
      decided_write <= 1'b0;
      decided_broadcast <= 1'b0;
      decided_wrap <= 1'b0;
      decided_dead <= 1'b0;
    end
    else begin
      case (state)
        SEQUENCER_IDLE: begin
          if (start) begin
            operation_is_fill <= start_fill;
            operation_from_park <= start_fill & query_park;
            operation_from_port <= start_fill & query_port;
            prefer_fill <= ~start_fill;
            stale_seen <= 1'b0;
            sequencer_read_request <= 1'b1;
            state <= SEQUENCER_READ_REQUEST;
          end
        end

        SEQUENCER_READ_REQUEST: begin
          stale_seen <= stale_now;
          if (sequencer_read_grant) begin
            sequencer_read_request <= 1'b0;
            state <= SEQUENCER_READ_WAIT;
          end
        end

        SEQUENCER_READ_WAIT: begin
          stale_seen <= stale_now;
          if (read_data_valid) begin
            decided_write <= choose_write;
            decided_broadcast <= ~operation_is_fill | choose_write;
            decided_wrap <= choose_wrap;
            decided_dead <= choose_write & old_valid & ~choose_wrap;
            sequencer_write_request <= 1'b1;
            state <= SEQUENCER_WRITE_REQUEST;
          end
        end

        SEQUENCER_WRITE_REQUEST: begin
          stale_seen <= stale_now;
          if (sequencer_write_grant) begin
            sequencer_write_request <= 1'b0;
            sequencer_write_enable <= decided_write & ~stale_now;
            state <= SEQUENCER_WRITE_SLOT;
          end
        end

        SEQUENCER_WRITE_SLOT: begin
          if (write_slot_now) begin
            sequencer_write_enable <= 1'b0;
            state <= SEQUENCER_IDLE;
          end
        end

        default: begin
          state <= SEQUENCER_IDLE;
        end
      endcase
    end
  end

  // protected ways of a waiting fill's set
  // a fill starts once a way of its set has been free of protection in a cycle of its wait, and takes that
  // way even if a later walk protects it again, so that a key with lookups in flight all the time cannot
  // keep its way. It gives up waiting after 1,023 cycles. It also waits for a free protection record,
  // which replays alone release. A held fill that finds both ways protected moves to the parked register,
  // so that region fills of other sets go ahead of it, and the fill port drops region fills of a parked
  // fill's set, so that the page fills which end the protection are never held up.
  assign blocked_now = queried_waiting & (state == SEQUENCER_IDLE) & ~start & query_ready & ~(|eligible) & ~queried_limit & ~stale_ready;

  // stale mark of the waiting fills
  // while idle the stale query reads the queried fill's entry, and a fill found stale starts at once, needing
  // neither a free way nor a record, because it writes nothing. The mark is registered with the fill it
  // belongs to, which keeps the pending table's read out of the start.
  always_comb begin
    if (state == SEQUENCER_IDLE)
      stale_query_entry = query_park ? park_entry : fill_entry;
    else if (operation_from_park)
      stale_query_entry = park_entry;
    else if (operation_from_port)
      stale_query_entry = port_entry;
    else
      stale_query_entry = fill_entry;
  end

  assign stale_ready = queried_stale & (queried_stale_park == query_park) & ~query_port;

  always_ff @(posedge clk) begin
    if (reset || state != SEQUENCER_IDLE || start) begin
      queried_stale <= 1'b0;
      queried_stale_park <= 1'b0;
    end else begin
      queried_stale <= stale_query_result & queried_waiting;
      queried_stale_park <= query_park;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      park <= 1'b0;
    else
      park <= blocked_now & query_held & ~park_waiting;
  end

  always_ff @(posedge clk) begin
    if (reset || !fill_waiting || !park_waiting || (start_fill && !query_port))
      held_blocked <= 1'b0;
    else if (query_ready && query_held && state == SEQUENCER_IDLE && !start)
      held_blocked <= ~(|eligible) & ~queried_limit & ~stale_ready;
  end

  // region fill at the fill port
  // while the held fill waits on protection beside the parked one, the fill at the port takes a turn of its
  // own. It starts from the port's register once a way of its set has been free, and it is refused, and
  // dropped by the port, when its first read finds both ways protected. A fill of the held fill's set is
  // refused at once and gets no turn, so that it can never start and be refused in one cycle. The port
  // therefore waits for the engine only on reads, records, commands and the write, never on a walk.
  assign port_waiting = port_offered & fill_waiting & park_waiting & held_blocked;
  assign port_same_set = port_key[7:0] == fill_key[7:0];

  always_ff @(posedge clk) begin
    if (reset)
      port_refused <= 1'b0;
    else
      port_refused <= port_waiting & (port_same_set | (query_port & query_ready & (state == SEQUENCER_IDLE) & ~(|eligible)));
  end

  always_ff @(posedge clk) begin
    if (reset || !port_waiting || (start_fill && query_port))
      released_port <= '0;
    else if (query_ready && query_port)
      released_port <= eligible;
  end

  // the held, the parked and the port's fill each in turn while they wait
  always_comb begin
    if (query_held)
      query_next = QUERY_PARKED;
    else if (query_park && port_waiting && !port_same_set)
      query_next = QUERY_PORT;
    else
      query_next = QUERY_HELD;
  end

  always_ff @(posedge clk) begin
    if (reset || !park_waiting)
      query_source <= QUERY_HELD;
    else if (!fill_waiting)
      query_source <= QUERY_PARKED;
    else if (query_port && !port_waiting)
      query_source <= QUERY_HELD;
    else if (query_ready && state == SEQUENCER_IDLE && !start)
      query_source <= query_next;
  end

  always_ff @(posedge clk) begin
    if (reset || !fill_waiting || park || (start_fill && query_held))
      released_held <= '0;
    else if (query_ready && query_held)
      released_held <= eligible;
  end

  always_ff @(posedge clk) begin
    if (reset || !park_waiting || (start_fill && query_park))
      released_parked <= '0;
    else if (query_ready && query_park)
      released_parked <= eligible;
  end

  // way taken at the start: one that has been free of protection, the victim counter when both have
  always_ff @(posedge clk) begin
    if (reset)
      target_way <= 1'b0;
    else if (start_fill)
      target_way <= (&eligible | ~(|eligible)) ? victim_way : eligible[1];
  end

  always_ff @(posedge clk) begin
    if (reset)
      broadcast_set <= '0;
    else if (start)
      broadcast_set <= start_fill ? queried_set : command_key[7:0];
    else if (state == SEQUENCER_IDLE && queried_waiting)
      broadcast_set <= queried_set;
  end

  always_ff @(posedge clk) begin
    if (reset || start || state != SEQUENCER_IDLE || !queried_waiting || broadcast_set != queried_set)
      query_age <= '0;
    else if (query_age != 2'd2)
      query_age <= query_age + 2'd1;
  end

  // wait limits, the parked fill keeping the count of its time as the held fill
  always_ff @(posedge clk) begin
    if (reset || !fill_waiting || park || (start_fill && query_held))
      wait_held <= '0;
    else if (!(&wait_held))
      wait_held <= wait_held + 10'd1;
  end

  always_ff @(posedge clk) begin
    if (reset || (start_fill && query_park))
      wait_parked <= '0;
    else if (park)
      wait_parked <= wait_held;
    else if (!park_waiting)
      wait_parked <= '0;
    else if (!(&wait_parked))
      wait_parked <= wait_parked + 10'd1;
  end

  // operation set and fill entry, held to the end of the write slot
  always_ff @(posedge clk) begin
    if (reset) begin
      sequencer_set <= '0;
      sequencer_write_entry_valid <= 1'b0;
      sequencer_write_entry <= '0;
    end
    else if (start) begin
      sequencer_set <= start_fill ? queried_set : command_key[7:0];
      sequencer_write_entry_valid <= start_fill;
      sequencer_write_entry <= query_park ? park_entry : query_port ? port_entry : fill_entry;
    end
  end

  // write row, built from the rows read in stage 2
  always_ff @(posedge clk) begin
    if (reset)
      sequencer_write_way <= 1'b0;
    else if (read_data_valid)
      sequencer_write_way <= chosen_way;
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      sequencer_write_row <= new_row;
      decided_dead_generation <= old_generation;
    end
  end

  // free-running victim choice
  always_ff @(posedge clk) begin
    if (reset)
      victim_way <= 1'b0;
    else
      victim_way <= ~victim_way;
  end

  // broadcast while the write slot is in stage 1
  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
      command_broadcast <= 1'b0;
    end
    else begin
      broadcast_valid <= write_slot_now & (decided_broadcast & (~operation_is_fill | sequencer_write_enable));
      command_broadcast <= write_slot_now & ~operation_is_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_way <= 1'b0;
      broadcast_slot_valid <= 1'b0;
      broadcast_key <= '0;
    end
    else if (write_slot_now) begin
      broadcast_way <= sequencer_write_way;
      broadcast_slot_valid <= sequencer_write_enable;
      broadcast_key <= operation_key;
    end
  end

  // completion events
  assign fill_done = write_slot_now & operation_is_fill;
  assign dead_add = write_slot_now & decided_dead & sequencer_write_enable & (~operation_is_fill | dead_fill_room);
  assign dead_add_slot = {sequencer_set, sequencer_write_way};
  assign dead_add_generation = decided_dead_generation;
  assign busy = (state != SEQUENCER_IDLE) | broadcast_valid;

  // stale fill count
  // a broadcast that matched the fill after the fill port's check has dropped it by its write grant
  always_ff @(posedge clk) begin
    if (reset)
      stale_fill_dropped <= 1'b0;
    else
      stale_fill_dropped <= write_granted & operation_is_fill & stale_now;
  end

  // invariants
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(sequencer_read_request & sequencer_write_request));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !sequencer_read_grant | (state == SEQUENCER_READ_REQUEST));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !sequencer_write_grant | (state == SEQUENCER_WRITE_REQUEST));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) (state != SEQUENCER_WRITE_SLOT) | (stage0_kind == SLOT_RWRITE));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !broadcast_valid | (stage1_kind == SLOT_RWRITE));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !broadcast_valid | (state == SEQUENCER_IDLE) | (state == SEQUENCER_READ_REQUEST));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) (stage0_kind != SLOT_RREAD) | (state == SEQUENCER_READ_WAIT));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) (stage0_kind != SLOT_RWRITE) | (state == SEQUENCER_WRITE_SLOT));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(operation_from_port & (state != SEQUENCER_IDLE)) | port_offered);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) query_source != 2'b11);

endmodule
