`timescale 1ns/1ps

module mtt_tb_apb
  import mtt_tb_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [11:0] apb_addr,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);

  localparam int STATE_IDLE = 0;
  localparam int STATE_SETUP = 1;
  localparam int STATE_ACCESS = 2;
  localparam int WAIT_LIMIT = 400;
  localparam int READY_LIMIT = 9;

  int state = STATE_IDLE;
  int requested = 0;
  int completed = 0;
  int apb_cycle = 0;
  int wait_cycles = 0;
  int errors = 0;
  int garbage = 0;
  logic request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] result_data = '0;
  logic result_error = 1'b0;
  logic result_aborted = 1'b0;
  int setup_cycle = 0;
  int done_cycle = 0;
  real setup_time = 0.0;
  real done_time = 0.0;
  int done_core_cycle = 0;
  logic [63:0] random_state = 64'h0A0B_0C0D_1122_3344;

  initial begin
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
  end

  function automatic void report(string text);
    errors++;
    $display("BENCH FAIL apb at %0t ns: %s", $time, text);
  endfunction

  function automatic void start(logic write, logic [11:0] address, logic [31:0] data);
    request_write = write;
    request_address = address;
    request_data = data;
    result_aborted = 1'b0;
    requested++;
  endfunction

  function automatic int busy();
    return (requested != completed) ? 1 : 0;
  endfunction

  always @(posedge apb_clk) begin
    apb_cycle <= apb_cycle + 1;
    if (garbage != 0) begin
      random_state = random_step(random_state);
      apb_sel <= random_state[0];
      apb_enable <= random_state[1];
      apb_write <= random_state[2];
      apb_addr <= random_state[15:4];
      apb_wdata <= random_state[63:32];
    end else if (!apb_rst_n) begin
      apb_sel <= 1'b0;
      apb_enable <= 1'b0;
      if (state != STATE_IDLE || requested != completed) begin
        result_aborted = 1'b1;
        result_error = 1'b0;
        result_data = '0;
        done_cycle = apb_cycle;
        completed = requested;
      end
      state = STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (requested != completed) begin
            apb_sel <= 1'b1;
            apb_enable <= 1'b0;
            apb_write <= request_write;
            apb_addr <= request_address;
            apb_wdata <= request_write ? request_data : 32'd0;
            setup_cycle = apb_cycle;
            setup_time = $realtime;
            state = STATE_SETUP;
          end
        end
        STATE_SETUP: begin
          apb_enable <= 1'b1;
          wait_cycles = 0;
          state = STATE_ACCESS;
        end
        default: begin
          if (apb_ready) begin
            result_data = apb_rdata;
            result_error = apb_slverr;
            done_cycle = apb_cycle;
            done_time = $realtime;
            done_core_cycle = mtt_tb.cycle;
            if (apb_cycle - setup_cycle > READY_LIMIT) begin
              report($sformatf("access to %03h took %0d apb_clk cycles from its setup phase", request_address,
                               apb_cycle - setup_cycle - 1));
            end
            apb_sel <= 1'b0;
            apb_enable <= 1'b0;
            completed = requested;
            state = STATE_IDLE;
          end else begin
            wait_cycles++;
            if (wait_cycles == WAIT_LIMIT) begin
              report($sformatf("access to %03h waited %0d apb_clk cycles for apb_ready", request_address,
                               WAIT_LIMIT));
            end
          end
        end
      endcase
    end
  end

endmodule
