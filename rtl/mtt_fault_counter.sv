module mtt_fault_counter #(
  parameter int EVENTS = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic [EVENTS-1:0] event_pulse,
  input  logic clear,
  output logic [31:0] count
);

  localparam int STEP_BITS = $clog2(EVENTS + 1);

  // events of one cycle
  logic [STEP_BITS-1:0] step;
  logic [31:0] next_count;

  always_comb begin
    step = '0;
    for (int i = 0; i < EVENTS; i++)
      step = step + STEP_BITS'(event_pulse[i]);
  end

  // the count loads only below the top, so one event adds one, and several can carry past the top,
  // which saturates the count
  if (EVENTS == 1) begin : g_single
    assign next_count = count + 32'd1;
  end else begin : g_several
    logic [32:0] sum;

    assign sum = {1'b0, count} + 33'(step);
    assign next_count = sum[31:0] | {32{sum[32]}};
  end

  // a clear keeps the events of its own cycle, so that no fault is lost
  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else if (clear)
      count <= 32'(step);
    else if (step != '0 && !(&count))
      count <= next_count;
  end

endmodule
