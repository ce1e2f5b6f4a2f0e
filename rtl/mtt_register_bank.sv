module mtt_register_bank #(
  parameter int PENDING_DEPTH = 48
) (
  input  logic clk,
  input  logic reset,

  input  logic request_async,
  input  logic [11:0] address,
  input  logic write,
  input  logic [31:0] write_data,
  output logic acknowledge,
  output logic [31:0] read_data,
  output logic error,

  input  logic block_ready,
  input  logic [6:0] entries_in_use,
  input  logic [2:0] dead_entries,
  input  logic count_bounds,
  input  logic count_rights,
  input  logic count_not_present,
  input  logic count_parity,
  input  logic count_stale_fill,
  input  logic count_stale_held_fill,

  output logic lookup_enable,
  output logic scan_enable,
  output logic parity_enable
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h008;
  localparam logic [11:0] ADDRESS_BOUNDS_FAULTS = 12'h010;
  localparam logic [11:0] ADDRESS_RIGHTS_FAULTS = 12'h014;
  localparam logic [11:0] ADDRESS_NOT_PRESENT_FAULTS = 12'h018;
  localparam logic [11:0] ADDRESS_PARITY_FAULTS = 12'h01C;
  localparam logic [11:0] ADDRESS_STALE_FILLS = 12'h020;

  localparam logic [5:0] QUIET_CYCLES = 6'd48;

  localparam logic [7:0] CONFIG_DEPTH = 8'(PENDING_DEPTH);
  localparam logic [7:0] CONFIG_ROWS = 8'd64;
  localparam logic [7:0] CONFIG_QUEUE = 8'd12;

  logic request;
  logic [5:0] quiet_count;
  logic open;
  logic access;
  logic [4:0] counter_clear;
  logic [31:0] bounds_faults;
  logic [31:0] rights_faults;
  logic [31:0] not_present_faults;
  logic [31:0] parity_faults;
  logic [31:0] stale_fills;
  logic [31:0] read_value;
  logic mapped;

  mtt_sync u_request_sync (
    .clk(clk),
    .async_in(request_async),
    .sync_out(request)
  );

  // requests are ignored for 48 cycles after a core reset, by when the bridge
  // has dropped every request that it answers with an error, so no access is
  // both performed and failed. this needs an APB clock of 60 MHz or more.
  always_ff @(posedge clk) begin
    if (reset)
      quiet_count <= '0;
    else if (!open)
      quiet_count <= quiet_count + 6'd1;
  end

  assign open = (quiet_count == QUIET_CYCLES);
  assign access = open & request & ~acknowledge;

  always_ff @(posedge clk) begin
    if (reset)
      acknowledge <= 1'b0;
    else if (access)
      acknowledge <= 1'b1;
    else if (!request)
      acknowledge <= 1'b0;
  end

  // address decode and read multiplexer
  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (address)
      ADDRESS_CONTROL: read_value = {29'd0, parity_enable, scan_enable, lookup_enable};
      ADDRESS_STATUS: read_value = {13'd0, dead_entries, 1'b0, entries_in_use, 7'd0, block_ready};
      ADDRESS_CONFIG: read_value = {8'd0, CONFIG_QUEUE, CONFIG_ROWS, CONFIG_DEPTH};
      ADDRESS_BOUNDS_FAULTS: read_value = bounds_faults;
      ADDRESS_RIGHTS_FAULTS: read_value = rights_faults;
      ADDRESS_NOT_PRESENT_FAULTS: read_value = not_present_faults;
      ADDRESS_PARITY_FAULTS: read_value = parity_faults;
      ADDRESS_STALE_FILLS: read_value = stale_fills;
      default: mapped = 1'b0;
    endcase
  end

  // read data and error keep no reset, so that a core reset cannot change
  // them while the bridge samples them
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= write ? '0 : read_value;
      error <= ~mapped;
    end
  end

  // control register
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_enable <= 1'b1;
      scan_enable <= 1'b1;
      parity_enable <= 1'b1;
    end
    else if (access & write & (address == ADDRESS_CONTROL)) begin
      lookup_enable <= write_data[0];
      scan_enable <= write_data[1];
      parity_enable <= write_data[2];
    end
  end

  // fault counters
  assign counter_clear[0] = access & write & (address == ADDRESS_BOUNDS_FAULTS);
  assign counter_clear[1] = access & write & (address == ADDRESS_RIGHTS_FAULTS);
  assign counter_clear[2] = access & write & (address == ADDRESS_NOT_PRESENT_FAULTS);
  assign counter_clear[3] = access & write & (address == ADDRESS_PARITY_FAULTS);
  assign counter_clear[4] = access & write & (address == ADDRESS_STALE_FILLS);

  mtt_fault_counter u_bounds_faults (
    .clk(clk),
    .reset(reset),
    .event_pulse(count_bounds),
    .clear(counter_clear[0]),
    .count(bounds_faults)
  );

  mtt_fault_counter u_rights_faults (
    .clk(clk),
    .reset(reset),
    .event_pulse(count_rights),
    .clear(counter_clear[1]),
    .count(rights_faults)
  );

  mtt_fault_counter u_not_present_faults (
    .clk(clk),
    .reset(reset),
    .event_pulse(count_not_present),
    .clear(counter_clear[2]),
    .count(not_present_faults)
  );

  mtt_fault_counter u_parity_faults (
    .clk(clk),
    .reset(reset),
    .event_pulse(count_parity),
    .clear(counter_clear[3]),
    .count(parity_faults)
  );

  // the fill port and the invalidation engine can each drop a fill in one cycle
  mtt_fault_counter #(
    .EVENTS(2)
  ) u_stale_fills (
    .clk(clk),
    .reset(reset),
    .event_pulse({count_stale_held_fill, count_stale_fill}),
    .clear(counter_clear[4]),
    .count(stale_fills)
  );

  // invariants
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(access & $past(access)));

endmodule
