module mtt_region_cache
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [2:0] access_kind,
  input  logic [7:0] lookup_set,
  input  logic [7:0] sweep_set,
  input  logic [7:0] sequencer_set,
  input  logic sequencer_write_way,
  input  logic [127:0] sequencer_write_row,
  input  logic sequencer_write_enable,

  input  logic [2:0] capture_kind,
  output logic [REGION_WAYS-1:0][127:0] region_rows
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  logic lookup_read;
  logic sequencer_read;
  logic sequencer_write;
  logic sweep_write;
  logic capture;
  logic [7:0] address;
  logic [127:0] write_data;

  // macro access in the L0 cycle
  assign lookup_read = access_kind == SLOT_LOOKUP;
  assign sequencer_read = access_kind == SLOT_RREAD;
  assign sequencer_write = access_kind == SLOT_RWRITE && sequencer_write_enable;
  assign sweep_write = access_kind == SLOT_SWEEP;

  always_comb begin
    if (lookup_read)
      address = lookup_set;
    else if (sweep_write)
      address = sweep_set;
    else
      address = sequencer_set;
  end

  assign write_data = sweep_write ? '0 : sequencer_write_row;

  // rows are captured only in the cycle after a read, the macro output is undefined otherwise
  assign capture = capture_kind == SLOT_LOOKUP || capture_kind == SLOT_RREAD;

  for (genvar w = 0; w < REGION_WAYS; w++) begin : g_way
    logic chip_enable;
    logic write_enable;
    logic [127:0] read_data;
    logic [127:0] row;

    assign chip_enable = lookup_read | sequencer_read | sweep_write | (sequencer_write && sequencer_write_way == 1'(w));
    assign write_enable = sweep_write | sequencer_write;

    mtt_region_ram u_ram (
      .clk(clk),
      .chip_enable(chip_enable),
      .write_enable(write_enable),
      .address(address),
      .write_data(write_data),
      .read_data(read_data)
    );

    always_ff @(posedge clk) begin
      if (capture)
        row <= read_data;
    end

    assign region_rows[w] = row;
  end

  // one operation per macro and edge
  always_ff @(posedge clk) begin
    if (reset_seen && !reset)
      assert ((4'(lookup_read) + 4'(sequencer_read) + 4'(sequencer_write) + 4'(sweep_write)) <= 4'd1);
  end

endmodule
