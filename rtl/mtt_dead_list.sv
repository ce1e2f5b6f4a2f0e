module mtt_dead_list
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic add,
  input  logic [8:0] add_slot,
  input  logic [7:0] add_generation,
  input  logic background_load,
  input  logic background_write,
  input  logic [1:0] writes_in_flight,
  input  logic purge,
  input  logic [8:0] purge_slot,

  output logic [DEAD_DEPTH-1:0] pair_valid,
  output logic [DEAD_DEPTH-1:0][8:0] pair_slot,
  output logic [DEAD_DEPTH-1:0][7:0] pair_generation,
  output logic [2:0] dead_entries,
  output logic scan_needed
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // sets written by the background scan since the pair joined
  logic [DEAD_DEPTH-1:0][7:0] covered;
  logic [DEAD_DEPTH-1:0] included;

  logic [DEAD_DEPTH-1:0] add_select;
  logic [DEAD_DEPTH-1:0] retire;
  logic [DEAD_DEPTH-1:0] valid_next;
  logic [2:0] count_next;

  // first free entry
  always_comb begin
    add_select = '0;
    for (int i = DEAD_DEPTH - 1; i >= 0; i--) begin
      if (!pair_valid[i])
        add_select = DEAD_DEPTH'(1) << i;
    end
    if (!add)
      add_select = '0;
  end

  // a pair retires on its 256th covered write, or when its slot wraps, since the
  // blocking scan then clears the slot and its old generations come back into use
  always_comb begin
    for (int i = 0; i < DEAD_DEPTH; i++) begin
      retire[i] = pair_valid[i] & included[i] & background_write & (covered[i] == 8'hFF);
      if (purge & (pair_slot[i] == purge_slot))
        retire[i] = pair_valid[i];
    end
  end

  assign valid_next = (pair_valid & ~retire) | add_select;

  // stop asking for slots once those in flight give every pair its last write,
  // so that a pass ends on its 257th slot
  always_comb begin
    scan_needed = 1'b0;
    for (int i = 0; i < DEAD_DEPTH; i++) begin
      if (pair_valid[i] & (({1'b0, covered[i]} + 9'(writes_in_flight)) < 9'd256))
        scan_needed = 1'b1;
    end
  end

  always_comb begin
    count_next = '0;
    for (int i = 0; i < DEAD_DEPTH; i++) begin
      count_next = count_next + {2'b00, valid_next[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= '0;
      included <= '0;
      dead_entries <= '0;
    end
    else begin
      pair_valid <= valid_next;
      dead_entries <= count_next;
      for (int i = 0; i < DEAD_DEPTH; i++) begin
        if (add_select[i])
          included[i] <= 1'b0;
        else if (background_load)
          included[i] <= pair_valid[i];
        else if (background_write)
          included[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEAD_DEPTH; i++) begin
      if (add_select[i]) begin
        pair_slot[i] <= add_slot;
        pair_generation[i] <= add_generation;
        covered[i] <= '0;
      end
      else if (background_write & included[i]) begin
        covered[i] <= covered[i] + 8'd1;
      end
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !add | ~&pair_valid);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) dead_entries <= 3'd4);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(background_load & background_write));

endmodule
