module mtt_row_free_list
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic offer,
  input  logic plan_offer,
  input  logic take,
  input  logic release_valid,
  input  logic [ROW_BITS-1:0] release_row,
  output logic [ROW_BITS-1:0] candidate,
  output logic next_available
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  localparam int GROUPS = PAYLOAD_ROWS / 8;

  logic [PAYLOAD_ROWS-1:0] free_rows;
  logic [PAYLOAD_ROWS-1:0] offered;
  logic [PAYLOAD_ROWS-1:0] pick_rows;
  logic [GROUPS-1:0] group_any;
  logic [2:0] first_group;
  logic [7:0] group_rows;
  logic [2:0] first_in_group;

  function automatic logic [2:0] first_set(input logic [7:0] bits);
    first_set = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i])
        first_set = 3'(i);
    end
  endfunction

  // next candidate, never the row on offer now
  always_comb begin
    offered = '0;
    offered[candidate] = offer;
  end

  assign pick_rows = free_rows & ~offered;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |pick_rows[g*8 +: 8];
  end

  assign first_group = first_set(group_any);
  assign group_rows = pick_rows[first_group*8 +: 8];
  assign first_in_group = first_set(group_rows);
  assign next_available = |group_any;

  // an offered row that was not taken stays the candidate, so the candidate is free while offered
  always_ff @(posedge clk) begin
    if (reset)
      candidate <= '0;
    else if (plan_offer && (take || !offer))
      candidate <= {first_group, first_in_group};
  end

  // row ownership
  always_ff @(posedge clk) begin
    for (int r = 0; r < PAYLOAD_ROWS; r++) begin
      if (reset)
        free_rows[r] <= 1'b1;
      else if (take && candidate == ROW_BITS'(r))
        free_rows[r] <= 1'b0;
      else if (release_valid && release_row == ROW_BITS'(r))
        free_rows[r] <= 1'b1;
    end
  end

  // no row is handed out twice or freed twice
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && offer)
      assert (free_rows[candidate]);
    if (reset_seen && !reset && release_valid)
      assert (!free_rows[release_row]);
  end

endmodule
