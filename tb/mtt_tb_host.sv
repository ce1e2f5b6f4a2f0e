`timescale 1ns/1ps

module mtt_tb_host
  import mtt_tb_pkg::*;
(
  input  logic         clk,
  input  int           cycle,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [255:0] cmd_data,
  input  logic         fence_valid,
  output logic         fence_ready,
  input  logic [63:0]  fence_data
);

  typedef struct packed {
    logic [255:0] word;
    int           earliest;
  } command_t;

  command_t commands[$];
  int gap_percent = 0;
  int garbage = 0;
  logic garbage_offered = 1'b0;
  int accepted = 0;
  int fences = 0;
  int sent = 0;
  logic [63:0] id_seed = 64'h0000_C0DE_0000_0000;
  logic [63:0] random_state = 64'h3333_0000_7777_1111;

  mtt_tb_response_sink fence_sink (
    .clk  (clk),
    .ready(fence_ready)
  );

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
  end

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_step(random_state);
    if (limit == 0) begin
      return 0;
    end
    return int'(random_state % 64'(limit));
  endfunction

  function automatic void seed(logic [63:0] value);
    random_state = mix64(value ^ 64'h686F_7374) | 64'd1;
    id_seed = mix64(value ^ 64'h6964);
    fence_sink.seed(value ^ 64'h1);
  endfunction

  function automatic logic [47:0] send(logic [3:0] opcode, logic [31:0] key, registration_t registration,
                                       int earliest = 0);
    command_t command;
    logic [47:0] command_id;
    sent++;
    command_id = 48'(mix64(id_seed ^ 64'(sent)));
    command.word = command_word(opcode, command_id, key, registration);
    command.earliest = earliest;
    commands.push_back(command);
    return command_id;
  endfunction

  function automatic void send_word(logic [255:0] word, int earliest = 0);
    command_t command;
    command.word = word;
    command.earliest = earliest;
    commands.push_back(command);
  endfunction

  function automatic int idle();
    return (commands.size() == 0 && !cmd_valid) ? 1 : 0;
  endfunction

  always @(posedge clk) begin
    logic transfer;
    transfer = cmd_valid && cmd_ready;
    if (garbage != 0) begin
      random_state = random_step(random_state);
      cmd_valid <= random_state[0];
      cmd_data <= {random_state, mix64(random_state), ~random_state, mix64(~random_state)};
      garbage_offered = 1'b1;
    end else if (garbage_offered) begin
      cmd_valid <= 1'b0;
      garbage_offered = 1'b0;
    end else begin
      if (transfer) begin
        accepted++;
      end
      if (fence_valid && fence_ready) begin
        fences++;
      end
      if (!cmd_valid || transfer) begin
        cmd_valid <= 1'b0;
        if (commands.size() != 0 && commands[0].earliest <= cycle && random_below(100) >= gap_percent) begin
          command_t command;
          command = commands.pop_front();
          cmd_valid <= 1'b1;
          cmd_data <= command.word;
        end
      end
    end
  end

endmodule
