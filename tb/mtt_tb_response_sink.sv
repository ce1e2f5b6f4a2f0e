`timescale 1ns/1ps

module mtt_tb_response_sink
  import mtt_tb_pkg::*;
(
  input  logic clk,
  output logic ready
);

  localparam int MODE_ALWAYS = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_LOW = 2;
  localparam int MODE_BURSTS = 3;

  int mode = MODE_ALWAYS;
  int ready_percent = 100;
  int burst_limit = 16;
  int burst_left = 0;
  int garbage = 0;
  logic burst_high = 1'b1;
  logic [63:0] random_state = 64'h0F0F_5555_AAAA_1234;

  initial begin
    ready = 1'b0;
  end

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_step(random_state);
    if (limit == 0) begin
      return 0;
    end
    return int'(random_state % 64'(limit));
  endfunction

  function automatic void seed(logic [63:0] value);
    random_state = mix64(value ^ 64'h7265_7370) | 64'd1;
  endfunction

  function automatic void set_mode(int new_mode, int percent = 100, int limit = 16);
    mode = new_mode;
    ready_percent = percent;
    burst_limit = limit;
    burst_left = 0;
  endfunction

  always @(posedge clk) begin
    if (garbage != 0) begin
      ready <= random_below(2) != 0;
    end else begin
      case (mode)
        MODE_ALWAYS: ready <= 1'b1;
        MODE_RANDOM: ready <= random_below(100) < ready_percent;
        MODE_LOW: ready <= 1'b0;
        default: begin
          if (burst_left <= 0) begin
            burst_high = !burst_high;
            burst_left = 1 + random_below(burst_limit);
          end
          burst_left--;
          ready <= burst_high;
        end
      endcase
    end
  end

endmodule
