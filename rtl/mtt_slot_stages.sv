module mtt_slot_stages
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [2:0] slot_kind,
  input  logic [7:0] slot_aux,
  input  logic slot_aux_valid,
  input  logic [7:0] slot_set,

  input  logic broadcast_valid,
  input  logic [7:0] broadcast_set,

  output logic [7:0][2:0] stage_kind,
  output logic [7:0][7:0] stage_aux,
  output logic [7:0] stage_aux_valid,
  output logic translate_stale
);

  logic [7:1][2:0] kind_q;
  logic [7:1][7:0] aux_q;
  logic [7:1] aux_valid_q;
  logic [6:1][7:0] set_q;
  logic [6:3] stale_q;
  logic [6:2] stale_now;

  assign stage_kind = {kind_q, slot_kind};
  assign stage_aux = {aux_q, slot_aux};
  assign stage_aux_valid = {aux_valid_q, slot_aux_valid};

  // slot kind and aux move one stage per edge
  always_ff @(posedge clk) begin
    for (int k = 1; k < 8; k++) begin
      if (reset) begin
        kind_q[k] <= SLOT_NONE;
        aux_valid_q[k] <= 1'b0;
      end else begin
        kind_q[k] <= stage_kind[k-1];
        aux_valid_q[k] <= stage_aux_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < 8; k++) begin
      if (stage_kind[k-1] != SLOT_NONE)
        aux_q[k] <= stage_aux[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_kind[0] == SLOT_LOOKUP)
      set_q[1] <= slot_set;
    for (int k = 2; k < 7; k++) begin
      if (stage_kind[k-1] == SLOT_LOOKUP)
        set_q[k] <= set_q[k-1];
    end
  end

  // stale marking of lookups that read the region rows before a write to their set
  for (genvar k = 2; k < 7; k++) begin : g_stale
    logic marked;
    logic hit;
    if (k == 2) begin : g_first
      assign marked = 1'b0;
    end else begin : g_later
      assign marked = stale_q[k];
    end
    assign hit = broadcast_valid && stage_kind[k] == SLOT_LOOKUP && set_q[k] == broadcast_set;
    assign stale_now[k] = marked | hit;
  end

  always_ff @(posedge clk) begin
    for (int k = 3; k < 7; k++) begin
      if (reset)
        stale_q[k] <= 1'b0;
      else
        stale_q[k] <= stale_now[k-1];
    end
  end

  assign translate_stale = stale_now[6] && stage_kind[6] == SLOT_LOOKUP;

endmodule
