`timescale 1ns/1ps

module mtt_tb;
  import mtt_tb_pkg::*;

  localparam int ERROR_LIMIT = 20;
  localparam int STALL_LIMIT = 20000;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_BURSTS = 3;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  int cycle = 0;
  real period_ns = 1.0;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int cycle_limit = 100000;
  int progress_cycle = 0;
  int progress_responses = 0;
  logic finished = 1'b0;
  logic [63:0] random_state = 64'h7E57_BE9C_0000_0001;
  real core_assert_time = -1000.0;
  real core_release_time = -1000.0;

  logic         lookup_valid;
  logic         lookup_ready;
  logic [127:0] lookup_data;
  logic         resp_valid;
  logic         resp_ready;
  logic [127:0] resp_data;
  logic         miss_valid;
  logic         miss_ready;
  logic [95:0]  miss_data;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [255:0] cmd_data;
  logic         fence_valid;
  logic         fence_ready;
  logic [63:0]  fence_data;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [15:0]  scan_out;

  mtt dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_data (lookup_data),
    .resp_valid  (resp_valid),
    .resp_ready  (resp_ready),
    .resp_data   (resp_data),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .miss_data   (miss_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .fence_valid (fence_valid),
    .fence_ready (fence_ready),
    .fence_data  (fence_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  mtt_tb_lookup_driver lookups (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_data (lookup_data),
    .resp_valid  (resp_valid),
    .resp_ready  (resp_ready),
    .resp_data   (resp_data)
  );

  mtt_tb_response_sink responses (
    .clk  (clk),
    .ready(resp_ready)
  );

  mtt_tb_walker walker (
    .clk       (clk),
    .rst_n     (rst_n),
    .cycle     (cycle),
    .miss_valid(miss_valid),
    .miss_ready(miss_ready),
    .miss_data (miss_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data (fill_data)
  );

  mtt_tb_host host (
    .clk        (clk),
    .cycle      (cycle),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .fence_valid(fence_valid),
    .fence_ready(fence_ready),
    .fence_data (fence_data)
  );

  mtt_tb_apb apb (
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .apb_sel   (apb_sel),
    .apb_enable(apb_enable),
    .apb_write (apb_write),
    .apb_addr  (apb_addr),
    .apb_wdata (apb_wdata),
    .apb_rdata (apb_rdata),
    .apb_ready (apb_ready),
    .apb_slverr(apb_slverr)
  );

  mtt_tb_scoreboard scoreboard (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready),
    .lookup_data (lookup_data),
    .resp_valid  (resp_valid),
    .resp_ready  (resp_ready),
    .resp_data   (resp_data),
    .miss_valid  (miss_valid),
    .miss_ready  (miss_ready),
    .miss_data   (miss_data),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .fence_valid (fence_valid),
    .fence_ready (fence_ready),
    .fence_data  (fence_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr)
  );

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // the offset keeps apb_clk edges away from clk edges at the usual periods
  initial begin
    #3.3;
    forever begin
      #5.0;
      apb_clk = !apb_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reporting

  function automatic int total_errors();
    return errors + scoreboard.errors + walker.errors + apb.errors;
  endfunction

  function automatic void report(string text);
    errors++;
    $display("BENCH FAIL %s at %0t ns (cycle %0d): %s", test_name, $time, cycle, text);
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("summary %s: %0d cycles, %0d lookups, %0d responses, %0d misses, %0d good fills, %0d bogus fills, %0d commands, %0d core resets, %0d clean hits checked",
             test_name, cycle, scoreboard.lookups, scoreboard.responses, walker.misses, walker.good_fills,
             walker.bogus_fills, scoreboard.commands, scoreboard.reset_count, scoreboard.clean_checked);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, total_errors());
    end
    $finish;
  endfunction

  always @(negedge clk) begin
    if (!finished) begin
      if (cycle > cycle_limit) begin
        report($sformatf("watchdog: the run passed its limit of %0d cycles", cycle_limit));
        finish_run();
      end
      if (total_errors() >= ERROR_LIMIT) begin
        finish_run();
      end
      if (scoreboard.responses != progress_responses || scoreboard.outstanding == 0) begin
        progress_responses = scoreboard.responses;
        progress_cycle = cycle;
      end else if (cycle - progress_cycle > STALL_LIMIT) begin
        report($sformatf("watchdog: no response for %0d cycles with %0d lookups outstanding", STALL_LIMIT,
                         scoreboard.outstanding));
        finish_run();
      end
    end
  end

  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_step(random_state);
    if (limit == 0) begin
      return 0;
    end
    return int'(random_state % 64'(limit));
  endfunction

  // registrations

  function automatic registration_t make_registration(logic present, logic [51:0] base, logic [34:0] length,
                                                      logic [2:0] page_code, logic [3:0] rights,
                                                      logic [7:0] holes = 8'd0);
    registration_t registration;
    registration.present = present;
    registration.base = base;
    registration.length = length;
    registration.page_code = page_code;
    registration.rights = rights;
    registration.holes = holes;
    return registration;
  endfunction

  function automatic logic [63:0] region_start(registration_t registration);
    return {registration.base, 12'd0};
  endfunction

  function automatic logic [63:0] page_address(registration_t registration, int page);
    return region_start(registration) + (64'(page) << page_shift(registration.page_code));
  endfunction

  function automatic void define(logic [31:0] key, registration_t registration);
    scoreboard.define_key(key, registration);
  endfunction

  function automatic logic [63:0] page_of(logic [31:0] key, int page);
    return page_address(scoreboard.current_registration(key), page);
  endfunction

  function automatic registration_t moved_registration(logic [31:0] key, logic [51:0] step);
    registration_t registration;
    registration = scoreboard.current_registration(key);
    registration.base = registration.base + step;
    return registration;
  endfunction

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_apb_cycles(int count);
    repeat (count) @(negedge apb_clk);
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  function automatic logic quiet();
    return lookups.idle() && scoreboard.outstanding == 0 && walker.outstanding == 0 && !fill_valid
           && walker.inject_words.size() == 0 && host.idle() && !scoreboard.command_pending;
  endfunction

  // every task call is inlined by the simulator, so the longer steps run in service processes and the tests
  // only post a request and wait for it

  int service_requested = 0;
  int service_done = 0;
  int service_kind = 0;
  string service_label = "";
  int service_limit = 0;
  logic [31:0] service_key = '0;
  logic [63:0] service_offset = '0;
  logic [23:0] service_length = '0;
  logic [3:0] service_opcode = '0;
  registration_t service_registration = '0;
  logic [127:0] service_response = '0;
  logic [63:0] service_fence = '0;

  localparam int SERVICE_DRAIN = 1;
  localparam int SERVICE_LOOKUP = 2;
  localparam int SERVICE_COMMAND = 3;
  localparam int SERVICE_COUNTERS = 4;
  localparam int SERVICE_READY = 5;
  localparam int SERVICE_KEY_DONE = 6;
  localparam int SERVICE_FENCE = 7;
  localparam int SERVICE_DEAD_LIST = 8;

  task automatic call_service(int kind);
    service_kind = kind;
    service_requested++;
    wait (service_done == service_requested);
  endtask

  task automatic drain(string where, int limit = 40000);
    service_label = where;
    service_limit = limit;
    call_service(SERVICE_DRAIN);
  endtask

  task automatic wait_ready(int limit = 1000);
    service_limit = limit;
    call_service(SERVICE_READY);
  endtask

  task automatic wait_key_done(logic [31:0] key, int limit = 4000);
    service_key = key;
    service_limit = limit;
    call_service(SERVICE_KEY_DONE);
  endtask

  task automatic wait_fence(int count_before, int limit = 20000);
    service_offset = 64'(count_before);
    service_limit = limit;
    call_service(SERVICE_FENCE);
  endtask

  task automatic lookup_serial(logic [31:0] key, logic [63:0] offset, logic [23:0] length,
                               output logic [127:0] response);
    service_key = key;
    service_offset = offset;
    service_length = length;
    call_service(SERVICE_LOOKUP);
    response = service_response;
  endtask

  task automatic command_serial(logic [3:0] opcode, logic [31:0] key, registration_t registration,
                                output logic [63:0] fence);
    service_opcode = opcode;
    service_key = key;
    service_registration = registration;
    call_service(SERVICE_COMMAND);
    fence = service_fence;
  endtask

  task automatic check_counters(string where);
    service_label = where;
    call_service(SERVICE_COUNTERS);
  endtask

  task automatic wait_dead_list_empty(int limit = 8000);
    service_limit = limit;
    service_offset = 64'd0;
    call_service(SERVICE_DEAD_LIST);
  endtask

  // a command waits while the dead list is full, so sweeps that place a command on a given cycle
  // first leave room for its pair and for a refill's
  task automatic wait_command_room(int limit = 8000);
    service_limit = limit;
    service_offset = 64'd2;
    call_service(SERVICE_DEAD_LIST);
  endtask

  // register bank, served by its own process so that register reads can run beside the other services

  int apb_requested = 0;
  int apb_done = 0;
  logic apb_op_write = 1'b0;
  logic [11:0] apb_op_address = '0;
  logic [31:0] apb_op_data = '0;
  int apb_op_check = 0;
  logic [31:0] apb_op_expected = '0;
  logic [31:0] apb_op_mask = '0;
  logic apb_op_expected_error = 1'b0;
  int apb_op_allow_abort = 0;
  logic [31:0] apb_op_result = '0;
  logic apb_op_error = 1'b0;
  logic apb_op_aborted = 1'b0;

  task automatic apb_call(logic write, logic [11:0] address, logic [31:0] data, int check, logic [31:0] expected,
                          logic [31:0] mask, logic expected_error, int allow_abort);
    apb_op_write = write;
    apb_op_address = address;
    apb_op_data = data;
    apb_op_check = check;
    apb_op_expected = expected;
    apb_op_mask = mask;
    apb_op_expected_error = expected_error;
    apb_op_allow_abort = allow_abort;
    apb_requested++;
    wait (apb_done == apb_requested);
  endtask

  task automatic apb_access(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output logic error, output logic aborted);
    apb_call(write, address, data, 0, 32'd0, 32'd0, 1'b0, 1);
    read_data = apb_op_result;
    error = apb_op_error;
    aborted = apb_op_aborted;
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] read_data, output logic error);
    apb_call(1'b0, address, 32'd0, 0, 32'd0, 32'd0, 1'b0, 0);
    read_data = apb_op_result;
    error = apb_op_error;
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                             logic expected_error = 1'b0);
    apb_call(1'b0, address, 32'd0, 1, expected, mask, expected_error, 0);
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, logic expected_error = 1'b0);
    apb_call(1'b1, address, data, 1, 32'd0, 32'd0, expected_error, 0);
  endtask

  initial begin
    int start;
    forever begin
      wait (apb_requested != apb_done);
      @(negedge apb_clk);
      if (apb_op_write && apb_op_address == ADDRESS_CONTROL) begin
        scoreboard.control_write_started();
      end
      apb.start(apb_op_write, apb_op_address, apb_op_data);
      start = apb.apb_cycle;
      while (apb.busy() && apb.apb_cycle - start < 600) begin
        @(negedge apb_clk);
      end
      if (apb.busy()) begin
        report($sformatf("apb access to %03h did not complete", apb_op_address));
      end
      apb_op_result = apb.result_data;
      apb_op_error = apb.result_error;
      apb_op_aborted = apb.result_aborted;
      if (apb_op_aborted && apb_op_allow_abort == 0) begin
        report($sformatf("apb access to %03h abandoned without a reset", apb_op_address));
      end
      if (apb_op_write && !apb_op_aborted && !apb_op_error) begin
        if (apb_op_address == ADDRESS_CONTROL) begin
          scoreboard.control_write_finished(apb_op_data, apb.done_core_cycle);
        end
        if (apb_op_address >= ADDRESS_BOUNDS_FAULTS && apb_op_address <= ADDRESS_PARITY_FAULTS) begin
          scoreboard.clear_count(apb_op_address);
        end
        if (apb_op_address == ADDRESS_STALE_FILLS) begin
          walker.clear_stale_records();
        end
      end
      if (apb_op_check != 0 && !apb_op_write
          && (apb_op_error != apb_op_expected_error || (apb_op_result & apb_op_mask) != (apb_op_expected & apb_op_mask))) begin
        report($sformatf("read of %03h gave %08h slverr %b, expected %08h (mask %08h) slverr %b", apb_op_address,
                         apb_op_result, apb_op_error, apb_op_expected, apb_op_mask, apb_op_expected_error));
      end
      if (apb_op_check != 0 && apb_op_write && apb_op_error != apb_op_expected_error) begin
        report($sformatf("write of %08h to %03h gave slverr %b, expected %b", apb_op_data, apb_op_address,
                         apb_op_error, apb_op_expected_error));
      end
      apb_done = apb_requested;
    end
  end

  initial begin
    int start;
    int count_before;
    int minimum;
    int maximum;
    logic [31:0] data;
    logic error;
    logic [31:0] status;
    forever begin
      wait (service_requested != service_done);
      start = cycle;
      case (service_kind)
        SERVICE_DRAIN, SERVICE_LOOKUP, SERVICE_COUNTERS: begin
          while (!quiet() && cycle - start < ((service_kind == SERVICE_DRAIN) ? service_limit : 40000)) begin
            @(negedge clk);
          end
          if (!quiet()) begin
            report($sformatf("%s: traffic did not drain (%0d lookups outstanding, %0d misses unanswered, command pending %b, driver idle %0d)",
                             (service_kind == SERVICE_LOOKUP) ? "before a serial lookup" : service_label,
                             scoreboard.outstanding, walker.outstanding, scoreboard.command_pending, lookups.idle()));
          end
          wait_cycles(4);
        end
        default: ;
      endcase
      case (service_kind)
        SERVICE_READY: begin
          while (!(lookup_ready && cmd_ready && fill_ready) && cycle - start < service_limit) begin
            @(negedge clk);
          end
          if (!(lookup_ready && cmd_ready && fill_ready)) begin
            report($sformatf("block not ready %0d cycles after reset (lookup_ready %b cmd_ready %b fill_ready %b)",
                             service_limit, lookup_ready, cmd_ready, fill_ready));
          end
        end
        SERVICE_KEY_DONE: begin
          @(negedge clk);
          while ((lookups.requests.size() != 0 || (lookup_valid && lookup_data[31:0] == service_key)
                  || scoreboard.key_outstanding(service_key) != 0) && cycle - start < service_limit) begin
            @(negedge clk);
          end
          if (scoreboard.key_outstanding(service_key) != 0) begin
            report($sformatf("lookups of key %h not answered in %0d cycles", service_key, service_limit));
          end
        end
        SERVICE_FENCE: begin
          while (scoreboard.fences == int'(service_offset) && cycle - start < service_limit) begin
            @(negedge clk);
          end
          if (scoreboard.fences == int'(service_offset)) begin
            report($sformatf("no fence within %0d cycles", service_limit));
          end
        end
        SERVICE_LOOKUP: begin
          count_before = scoreboard.responses;
          lookups.push(service_key, service_offset, service_length);
          start = cycle;
          while ((scoreboard.responses == count_before || scoreboard.outstanding != 0) && cycle - start < 20000) begin
            @(negedge clk);
          end
          if (scoreboard.responses == count_before) begin
            report($sformatf("serial lookup of key %h offset %h got no response", service_key, service_offset));
          end
          service_response = scoreboard.last_response;
        end
        SERVICE_COMMAND: begin
          count_before = scoreboard.fences;
          void'(host.send(service_opcode, service_key, service_registration));
          while (scoreboard.fences == count_before && cycle - start < 20000) begin
            @(negedge clk);
          end
          if (scoreboard.fences == count_before) begin
            report($sformatf("command %0d on key %h got no fence", service_opcode, service_key));
          end
          service_fence = scoreboard.last_fence;
        end
        SERVICE_COUNTERS: begin
          for (int i = 0; i < 4; i++) begin
            logic [11:0] address;
            address = ADDRESS_BOUNDS_FAULTS + 12'(4 * i);
            register_read(address, data, error);
            if (error || data != 32'(scoreboard.fault_count(address))) begin
              report($sformatf("%s: fault counter %03h reads %0d (slverr %b), the responses counted %0d",
                               service_label, address, data, error, scoreboard.fault_count(address)));
            end
          end
          walker.stale_bounds(minimum, maximum);
          register_read(ADDRESS_STALE_FILLS, data, error);
          if (error || int'(data) < minimum || int'(data) > maximum) begin
            report($sformatf("%s: STALE_FILLS reads %0d (slverr %b), the walker expects %0d to %0d", service_label,
                             data, error, minimum, maximum));
          end
          $display("%s: counters bounds %0d rights %0d not_present %0d parity %0d, stale fills %0d (expected %0d to %0d)",
                   service_label, scoreboard.fault_bounds, scoreboard.fault_rights, scoreboard.fault_not_present,
                   scoreboard.fault_parity, data, minimum, maximum);
        end
        SERVICE_DEAD_LIST: begin
          register_read(ADDRESS_STATUS, status, error);
          while ((error || 64'(status[18:16]) > service_offset) && cycle - start < service_limit) begin
            wait_cycles(64);
            register_read(ADDRESS_STATUS, status, error);
          end
          if (error || 64'(status[18:16]) > service_offset) begin
            report($sformatf("dead list still holds %0d pairs after %0d cycles", status[18:16], service_limit));
          end
        end
        default: ;
      endcase
      service_done = service_requested;
    end
  end

  // resets

  task automatic start_clean();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_cycles(CORE_RESET_MINIMUM + 4);
    wait_apb_cycles(APB_RESET_MINIMUM + 1);
    #0.3;
    apb_rst_n = 1'b1;
    @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    core_release_time = $realtime;
    wait_ready();
  endtask

  function automatic void set_garbage(int value);
    lookups.garbage = value;
    responses.garbage = value;
    walker.garbage = value;
    host.garbage = value;
    host.fence_sink.garbage = value;
    apb.garbage = value;
  endfunction

  // inputs stay random from time zero until the reset is asserted, and in reset until just before release
  task automatic random_start(int apb_length);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    set_garbage(1);
    wait_cycles(40 + random_below(20));
    #(period_ns * 0.37);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_assert_time = $realtime;
    fork
      begin
        repeat (CORE_RESET_MINIMUM - 3) @(posedge clk);
        lookups.garbage = 0;
        responses.garbage = 0;
        walker.garbage = 0;
        host.garbage = 0;
        host.fence_sink.garbage = 0;
        repeat (3) @(posedge clk);
        #(period_ns * 0.2);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        repeat (apb_length - 1) @(posedge apb_clk);
        apb.garbage = 0;
        @(posedge apb_clk);
        #1.1;
        apb_rst_n = 1'b1;
      end
    join
    wait_ready();
  endtask

  // reset edges fall between clock edges, anywhere but on one
  function automatic real edge_offset();
    return period_ns * (0.05 + 0.004 * real'(random_below(100)) + ((random_below(2) != 0) ? 0.5 : 0.0));
  endfunction

  task automatic core_reset(int length);
    #(edge_offset());
    rst_n = 1'b0;
    core_assert_time = $realtime;
    repeat (length) @(posedge clk);
    #(edge_offset());
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic apb_reset(int length);
    #(1.1 + 0.25 * real'(random_below(30)));
    apb_rst_n = 1'b0;
    repeat (length) @(posedge apb_clk);
    #(1.1 + 0.25 * real'(random_below(12)));
    apb_rst_n = 1'b1;
  endtask

  // translation function against the model's vectors

  logic [511:0] translate_cases[4096];
  logic [255:0] region_cases[256];
  logic [511:0] sequence_steps[2048];

  task automatic check_translate_vectors();
    translation_t result;
    logic [511:0] record;
    int count;
    int mismatches;
    for (int i = 0; i < 4096; i++) begin
      translate_cases[i] = '0;
    end
    $readmemh("tests/cases/translate.hex", translate_cases);
    count = 0;
    mismatches = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4096 && translate_cases[i][383]; i++) begin
      record = translate_cases[i];
      result = translate(record[127:0], record[320], record[255:128], record[321], record[319:256], record[324:322]);
      count++;
      if (result.outcome != record[329:328] || result.response != record[511:384]
          || (result.outcome == OUTCOME_PAGE_MISS && result.page_number != record[353:330])) begin
        mismatches++;
        if (mismatches <= 5) begin
          report($sformatf("translation vector %0d: bench gives outcome %0d page %h response %h, model %0d page %h response %h",
                           i, result.outcome, result.page_number, result.response, record[329:328], record[353:330],
                           record[511:384]));
        end
      end
    end
    if (count < 1000) begin
      report($sformatf("read only %0d translation vectors", count));
    end
    $display("translation vectors: %0d checked against the model, %0d differ", count, mismatches);
  endtask

  task automatic run_sequence();
    logic [511:0] step;
    logic [127:0] response;
    logic [31:0] data;
    logic error;
    int steps;
    int count_before;
    for (int i = 0; i < 256; i++) begin
      region_cases[i] = '0;
    end
    for (int i = 0; i < 2048; i++) begin
      sequence_steps[i] = '0;
    end
    $readmemh("tests/cases/regions.hex", region_cases);
    $readmemh("tests/cases/sequence.hex", sequence_steps);
    /*verilator unroll_disable*/
    for (int i = 0; i < 256 && region_cases[i][255]; i++) begin
      define(region_cases[i][31:0],
             make_registration(region_cases[i][32], region_cases[i][99:48], region_cases[i][134:100],
                               region_cases[i][39:37], region_cases[i][36:33], region_cases[i][47:40]));
    end
    steps = 0;
    for (int i = 0; i < 2048 && sequence_steps[i][511]; i++) begin
      step = sequence_steps[i];
      steps++;
      case (step[3:0])
        4'd1: begin
          lookup_serial(step[159:128], step[223:160], step[247:224], response);
          if (response[127:8] != step[383:264]) begin
            report($sformatf("sequence step %0d: key %h offset %h length %0d gave %h, the model gives %h", i,
                             step[159:128], step[223:160], step[247:224], response, step[383:256]));
          end
        end
        4'd2: begin
          drain("sequence command");
          count_before = scoreboard.fences;
          host.send_word(step[383:128]);
          wait_fence(count_before);
          if (scoreboard.last_fence != step[447:384]) begin
            report($sformatf("sequence step %0d: fence %h, the model gives %h", i, scoreboard.last_fence,
                             step[447:384]));
          end
        end
        4'd3: begin
          drain("sequence read");
          expect_read(step[139:128], step[175:144], 32'hFFFF_FFFF, step[176]);
        end
        4'd4: begin
          drain("sequence write");
          expect_write(step[139:128], step[175:144], step[176]);
        end
        4'd5: begin
          drain("sequence fill");
          count_before = walker.bogus_fills;
          walker.inject(step[255:128]);
          while (walker.bogus_fills == count_before) begin
            @(negedge clk);
          end
        end
        default: report($sformatf("sequence step %0d has unknown kind %0d", i, step[3:0]));
      endcase
    end
    if (steps < 100) begin
      report($sformatf("read only %0d sequence steps", steps));
    end
    $display("sequence: %0d steps from the model run", steps);
  endtask

  // traffic set-up shared by several runs

  logic [31:0] traffic_keys[$];

  task automatic define_traffic(int count, logic [7:0] first_set, int sets, logic [31:0] tag_base, int pages,
                                int variety);
    traffic_keys.delete();
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      logic [31:0] key;
      registration_t registration;
      int choice;
      key = tag_base + (32'(i) << 8) + 32'(first_set) + 32'(i % sets);
      choice = (variety != 0) ? random_below(16) : 15;
      registration = make_registration(1'b1, 52'(64'h10_0000 * (i + 1) + random_below(4096)), 35'(pages),
                                       3'd0, 4'h1, 8'd0);
      if (choice == 0) begin
        registration.present = 1'b0;
      end else if (choice == 1) begin
        registration.rights = 4'h6;
      end else if (choice == 2) begin
        registration.holes = 8'd4;
      end else if (choice == 3) begin
        registration.page_code = 3'd1;
        registration.length = 35'(pages * 2);
      end else if (choice == 4) begin
        registration.page_code = 3'd3;
        registration.length = 35'(pages * 16);
      end
      define(key, registration);
      traffic_keys.push_back(key);
    end
  endtask

  task automatic window_traffic(int margin_pages, int length_limit);
    lookups.clear_windows();
    foreach (traffic_keys[i]) begin
      registration_t registration;
      logic [63:0] page;
      registration = scoreboard.current_registration(traffic_keys[i]);
      page = 64'd1 << page_shift(registration.page_code);
      lookups.add_window(traffic_keys[i], region_start(registration) - 64'(margin_pages) * page,
                         {registration.length, 12'd0} + 64'(2 * margin_pages) * page, 24'(length_limit));
    end
  endtask

  function automatic registration_t random_reregistration(logic [31:0] key);
    registration_t registration;
    registration = scoreboard.current_registration(key);
    registration.present = 1'b1;
    registration.base = registration.base + 52'(1 + random_below(64));
    if (registration.length == 0) begin
      registration.length = 35'd64;
    end
    registration.rights = (random_below(8) == 0) ? 4'h2 : 4'h1;
    return registration;
  endfunction

  // a present region of any page size and span, anywhere in the address space
  function automatic registration_t scattered_registration();
    registration_t registration;
    logic [63:0] limit;
    logic [63:0] length;
    int shift;
    registration = '0;
    registration.present = 1'b1;
    registration.page_code = 3'(random_below(8));
    registration.rights = 4'(random_below(16)) | 4'h1;
    shift = page_shift(registration.page_code);
    limit = (shift >= 23) ? 64'h7_FFFF_FFFF : 64'd1 << (12 + shift);
    random_state = random_step(random_state);
    length = random_state % (64'd1 << (13 + random_below(23)));
    if (length < 64'd4096) begin
      length = 64'd4096;
    end
    if (length > limit) begin
      length = limit;
    end
    registration.length = length[34:0];
    random_state = random_step(random_state);
    registration.base = 52'(random_state % ((64'd1 << 52) - length + 64'd1));
    return registration;
  endfunction

  // any length up to 2^24 - 1 at any offset that keeps the request inside the region
  function automatic void push_scattered_lookup(logic [31:0] key);
    registration_t registration;
    logic [63:0] span;
    logic [23:0] length;
    registration = scoreboard.current_registration(key);
    random_state = random_step(random_state);
    length = random_state[23:0] >> random_below(12);
    span = {17'd0, registration.length, 12'd0} - ((length == 0) ? 64'd1 : 64'(length)) + 64'd1;
    random_state = random_step(random_state);
    lookups.push(key, region_start(registration) + random_state % span, length);
  endfunction

  int commands_requested = 0;
  int commands_done = 0;
  int commands_count = 0;
  int commands_spacing = 0;

  task automatic random_commands(int count, int spacing);
    commands_count = count;
    commands_spacing = spacing;
    commands_requested++;
    wait (commands_done == commands_requested);
  endtask

  initial begin
    forever begin
      wait (commands_requested != commands_done);
      for (int i = 0; i < commands_count; i++) begin
        logic [31:0] key;
        int choice;
        wait_cycles(commands_spacing / 2 + random_below(commands_spacing));
        key = traffic_keys[random_below(traffic_keys.size())];
        choice = random_below(10);
        if (choice < 6) begin
          void'(host.send(OPCODE_REREGISTER, key, random_reregistration(key)));
        end else if (choice < 9) begin
          void'(host.send(OPCODE_INVALIDATE, key, scoreboard.current_registration(key)));
        end else begin
          void'(host.send(4'(3 + random_below(13)), key, scoreboard.current_registration(key)));
        end
      end
      commands_done = commands_requested;
    end
  end

  // hits at full rate, a background scan, then idle

  localparam int IDLE_SETTLE = 16;

  task automatic run_workload();
    logic [31:0] working_keys[16];
    logic [31:0] scan_key;
    logic [127:0] response;
    int window_start;
    int window_end;
    int responses_before;
    int misses_before;
    int throughput;
    int full_load_start;
    int full_load_end;
    int idle_start;
    int idle_end;
    int fences_before;
    int quiet_cycles;
    int gap;
    int first_index;
    int slots;
    int span;
    int accepted;
    int scan_pct;
    int histogram[17];
    longint edges_before;

    cycle_limit = 40000;
    start_clean();
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      working_keys[i] = 32'h5A00_0000 | (32'(i) << 8) | (32'h40 + 32'(i));
      define(working_keys[i], make_registration(1'b1, 52'(64'h10_0000 * (i + 1)), 35'd256, 3'd0, 4'h1));
    end
    scan_key = 32'h5A00_00A0;
    define(scan_key, make_registration(1'b1, 52'h80_0000, 35'd16, 3'd0, 4'h1));

    // warm the working set, one line in each page set
    for (int pass = 0; pass < 2; pass++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 16; i++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 16; j++) begin
          lookups.push(working_keys[i], page_of(working_keys[i], i * 16 + j) + 64'h40, 24'd64);
        end
      end
      /*verilator unroll_disable*/
      for (int j = 0; j < 4; j++) begin
        lookups.push(scan_key, page_of(scan_key, j) + 64'h10, 24'd16);
      end
      drain("workload warm-up");
    end
    wait_dead_list_empty();

    lookups.clear_windows();
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      lookups.add_window(working_keys[i], page_of(working_keys[i], i * 16), 64'(16 * 4096 - 64), 24'd64);
    end
    lookups.gap_percent = 0;
    lookups.generate_lookups = 1;
    wait_cycles(100);

    misses_before = walker.misses;
    window_start = cycle;
    full_load_start = int'($realtime);
    responses_before = scoreboard.responses;
    edges_before = mtt_tb_macro_pkg::payload_clock_edges;
    scoreboard.window_latency_max = 0;
    scoreboard.measure_latency = 1;
    wait_cycles(10000);
    scoreboard.measure_latency = 0;
    window_end = cycle;
    full_load_end = int'($realtime);
    throughput = (scoreboard.responses - responses_before) * 100 / (window_end - window_start);
    if (mtt_tb_macro_pkg::payload_clock_edges - edges_before < longint'(scoreboard.responses - responses_before)) begin
      report($sformatf("payload regfiles clocked %0d times in the hit window, fewer than the %0d lookups written to them",
                       mtt_tb_macro_pkg::payload_clock_edges - edges_before, scoreboard.responses - responses_before));
    end
    $display("FIGURE hit_latency_cycles %0d", scoreboard.window_latency_max);
    $display("FIGURE hit_throughput_pct %0d", throughput);
    if (walker.misses != misses_before) begin
      report($sformatf("%0d misses in the hit window over a resident working set", walker.misses - misses_before));
    end
    if (throughput < 100) begin
      report($sformatf("hit throughput %0d%% over %0d cycles, below one translation per cycle", throughput,
                       window_end - window_start));
    end
    if (scoreboard.window_latency_max > HIT_LATENCY_LIMIT) begin
      report($sformatf("hit latency %0d cycles in the hit window", scoreboard.window_latency_max));
    end

    // background scan started by invalidating a resident key, with hits offered every cycle
    scoreboard.stall_cycles.delete();
    scoreboard.accept_cycles.delete();
    scoreboard.record_stalls = 1;
    fences_before = scoreboard.fences;
    void'(host.send(OPCODE_INVALIDATE, scan_key, scoreboard.current_registration(scan_key)));
    wait_fence(fences_before);
    quiet_cycles = 0;
    for (int i = 0; i < 4000 && quiet_cycles < 64; i++) begin
      @(negedge clk);
      if (scoreboard.stall_cycles.size() != 0 && scoreboard.stall_cycles[$] == cycle - 1) begin
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
      end
    end
    scoreboard.record_stalls = 0;

    // the pass is the longest run of stalls, counted back from the last, that keeps the usual spacing
    for (int i = 0; i < 17; i++) begin
      histogram[i] = 0;
    end
    for (int i = 1; i < scoreboard.stall_cycles.size(); i++) begin
      int difference;
      difference = scoreboard.stall_cycles[i] - scoreboard.stall_cycles[i - 1];
      if (difference <= 16) begin
        histogram[difference]++;
      end
    end
    gap = 1;
    for (int i = 1; i < 17; i++) begin
      if (histogram[i] > histogram[gap]) begin
        gap = i;
      end
    end
    slots = 0;
    span = 0;
    accepted = 0;
    scan_pct = 0;
    if (scoreboard.stall_cycles.size() == 0) begin
      report("no scan slot seen after invalidating a resident key");
    end else begin
      first_index = scoreboard.stall_cycles.size() - 1;
      while (first_index > 0
             && scoreboard.stall_cycles[first_index] - scoreboard.stall_cycles[first_index - 1] == gap) begin
        first_index--;
      end
      slots = scoreboard.stall_cycles.size() - first_index;
      span = scoreboard.stall_cycles[$] - scoreboard.stall_cycles[first_index];
      foreach (scoreboard.accept_cycles[i]) begin
        if (scoreboard.accept_cycles[i] >= scoreboard.stall_cycles[first_index]
            && scoreboard.accept_cycles[i] < scoreboard.stall_cycles[first_index] + span + gap) begin
          accepted++;
        end
      end
      scan_pct = accepted * 100 / (span + gap);
    end
    $display("scan: %0d slots %0d cycles apart, %0d stalls in all", slots, gap, scoreboard.stall_cycles.size());
    $display("FIGURE scan_cycles %0d", span);
    $display("FIGURE scan_lookup_pct %0d", scan_pct);
    if (slots < 256) begin
      report($sformatf("scan pass showed %0d slots, fewer than the 256 sets", slots));
    end
    if (span > 1024) begin
      report($sformatf("scan pass took %0d cycles from its first slot to its last, more than 1024", span));
    end
    if (scan_pct < 75) begin
      report($sformatf("lookups took %0d%% of the cycles during the scan, less than three in four", scan_pct));
    end

    lookups.generate_lookups = 0;
    drain("workload scan");
    idle_start = int'($realtime);
    wait_cycles(IDLE_SETTLE);
    edges_before = mtt_tb_macro_pkg::payload_clock_edges;
    wait_cycles(2000 - IDLE_SETTLE);
    idle_end = int'($realtime);
    if (mtt_tb_macro_pkg::payload_clock_edges != edges_before) begin
      report($sformatf("payload regfiles clocked %0d times in the idle window, where the pending table's unit gate must stay closed",
                       mtt_tb_macro_pkg::payload_clock_edges - edges_before));
    end
    $display("FIGURE full_load_start_ns %0d", full_load_start);
    $display("FIGURE full_load_end_ns %0d", full_load_end);
    $display("FIGURE idle_start_ns %0d", idle_start);
    $display("FIGURE idle_end_ns %0d", idle_end);
    lookup_serial(working_keys[3], page_of(working_keys[3], 48) + 64'h8, 24'd8, response);
    check_counters("workload");
    test_ended = 1'b1;
  endtask

  // model sequence, then random traffic of every kind

  task automatic run_random_mix();
    logic [31:0] data;
    logic error;
    cycle_limit = 90000;
    start_clean();
    run_sequence();
    check_counters("random_mix sequence");

    define_traffic(24, 8'h60, 8, 32'h6100_0000, 384, 1);
    window_traffic(2, 9000);
    lookups.gap_percent = 15;
    lookups.generate_lookups = 1;
    responses.set_mode(READY_RANDOM, 80);
    host.fence_sink.set_mode(READY_RANDOM, 70);
    walker.set_latency(1, 40, 1);
    walker.set_ready(READY_RANDOM, 85);
    walker.inject_percent = 4;
    walker.inject_kinds = 7;
    fork
      random_commands(40, 400);
      begin
        for (int i = 0; i < 30; i++) begin
          wait_cycles(300 + random_below(300));
          expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
          expect_read(ADDRESS_STATUS, 32'd1, 32'd1);
        end
      end
    join
    lookups.generate_lookups = 0;
    walker.inject_percent = 0;
    responses.set_mode(READY_ALWAYS);
    host.fence_sink.set_mode(READY_ALWAYS);
    check_counters("random_mix");

    // six keys in two region sets with short walks and a command every 20 to 60 cycles, so that commands
    // keep meeting region fills and misses of their own keys
    define_traffic(6, 8'h70, 2, 32'h7100_0000, 8, 0);
    window_traffic(0, 64);
    lookups.gap_percent = 0;
    lookups.generate_lookups = 1;
    responses.set_mode(READY_RANDOM, 90);
    host.fence_sink.set_mode(READY_RANDOM, 80);
    walker.set_latency(1, 6, 1);
    walker.set_ready(READY_RANDOM, 90);
    random_commands(300, 40);
    lookups.generate_lookups = 0;
    responses.set_mode(READY_ALWAYS);
    host.fence_sink.set_mode(READY_ALWAYS);
    drain("random_mix command storm");
    check_counters("random_mix command storm");
    test_ended = 1'b1;
  endtask

  // one key tag per way in all 256 region sets, so that sets one address bit apart hold rows of one tag in one
  // way and a row read from the wrong set would hit, each key looked up twice at random offsets and lengths
  task automatic spread_regions(logic [255:0] shared_sets);
    logic [23:0] tags[2];
    int unexpected;
    int misses_before;
    tags[0] = 24'h96_A55A;
    tags[1] = 24'h69_5AA5;
    misses_before = walker.misses;
    /*verilator unroll_disable*/
    for (int way = 0; way < 2; way++) begin
      /*verilator unroll_disable*/
      for (int set = 0; set < 256; set++) begin
        define({tags[way], 8'(set)}, scattered_registration());
        push_scattered_lookup({tags[way], 8'(set)});
      end
      drain("spread regions fill");
    end
    /*verilator unroll_disable*/
    for (int way = 0; way < 2; way++) begin
      /*verilator unroll_disable*/
      for (int set = 0; set < 256; set++) begin
        push_scattered_lookup({tags[way], 8'(set)});
      end
    end
    drain("spread regions lookups");

    // both keys of a set that no other key uses stay resident, so each missed its region once
    unexpected = 0;
    /*verilator unroll_disable*/
    for (int way = 0; way < 2; way++) begin
      /*verilator unroll_disable*/
      for (int set = 0; set < 256; set++) begin
        if (!shared_sets[set] && walker.region_misses_of({tags[way], 8'(set)}) != 1) begin
          unexpected++;
          if (unexpected <= 4) begin
            report($sformatf("key %h of a region set with two keys made %0d region misses, expected one",
                             {tags[way], 8'(set)}, walker.region_misses_of({tags[way], 8'(set)})));
          end
        end
      end
    end
    $display("spread regions: 512 keys over 256 region sets, %0d misses", walker.misses - misses_before);
  endtask

  // misses under walker back-pressure, hits behind them, and late misses after a fill

  localparam int PENDING_DEPTH = 48;
  localparam int FREE_ENTRY_BOUND = 32;
  localparam int FREE_ENTRY_HOLD = 400;

  task automatic run_miss_storm();
    logic [31:0] hit_key;
    logic [31:0] miss_key;
    logic [31:0] line_key;
    logic [127:0] response;
    logic [255:0] shared_sets;
    int count_before;
    int misses_before;
    int free_wait;
    cycle_limit = 60000;
    start_clean();
    hit_key = 32'h4400_0010;
    miss_key = 32'h4400_0011;
    line_key = 32'h4400_0012;
    define(hit_key, make_registration(1'b1, 52'h1_0000, 35'd64, 3'd0, 4'h1));
    define(miss_key, make_registration(1'b1, 52'h2_0000, 35'd4096, 3'd0, 4'h1));
    define(line_key, make_registration(1'b1, 52'h3_0000, 35'd256, 3'd0, 4'h1));
    /*verilator unroll_disable*/
    for (int j = 0; j < 32; j++) begin
      lookups.push(hit_key, page_of(hit_key, j), 24'd8);
    end
    lookup_serial(miss_key, page_of(miss_key, 4000), 24'd8, response);
    lookup_serial(line_key, page_of(line_key, 255), 24'd8, response);
    drain("miss_storm warm-up");
    lookups.clear_windows();
    lookups.add_window(hit_key, page_of(hit_key, 0), 64'(32 * 4096 - 64), 24'd64);

    // with the walker refusing misses, the 64 payload rows take exactly 64 waiting lookups, and a 65th
    // waits for a row
    walker.set_ready(READY_LOW);
    count_before = scoreboard.lookups;
    /*verilator unroll_disable*/
    for (int j = 0; j < 64; j++) begin
      lookups.push(miss_key, page_of(miss_key, 1000 + j) + 64'h28, 24'd8);
    end
    wait_cycles(400);
    if (scoreboard.lookups - count_before != 64) begin
      report($sformatf("%0d of 64 missing lookups accepted with the walker refusing misses and 64 payload rows",
                       scoreboard.lookups - count_before));
    end
    lookups.push(hit_key, page_of(hit_key, 5) + 64'h28, 24'd8);
    wait_cycles(200);
    if (scoreboard.lookups - count_before > 64) begin
      report("a lookup was accepted with every payload row held by a waiting miss");
    end
    walker.set_ready(READY_ALWAYS);
    drain("miss_storm payload rows");

    // every payload row taken by a miss while the walker refuses misses
    walker.set_ready(READY_LOW);
    /*verilator unroll_disable*/
    for (int j = 0; j < 64; j++) begin
      lookups.push(miss_key, page_of(miss_key, j) + 64'(j), 24'd32);
    end
    lookups.generate_lookups = 1;
    wait_cycles(600);
    walker.set_ready(READY_ALWAYS);
    wait_cycles(400);
    lookups.generate_lookups = 0;
    drain("miss_storm full table");

    // with rows still free, hits must keep flowing while the misses wait
    walker.set_ready(READY_LOW);
    /*verilator unroll_disable*/
    for (int j = 0; j < 56; j++) begin
      lookups.push(miss_key, page_of(miss_key, 100 + j), 24'd32);
    end
    wait_cycles(150);
    count_before = scoreboard.responses;
    lookups.generate_lookups = 1;
    wait_cycles(1000);
    if (scoreboard.responses - count_before < 100) begin
      report($sformatf("only %0d hits answered in 1000 cycles with 56 misses waiting and 8 payload rows free",
                       scoreboard.responses - count_before));
    end
    walker.set_ready(READY_ALWAYS);
    lookups.generate_lookups = 0;
    drain("miss_storm partial table");

    // a page looked up every cycle while its miss is answered after each latency
    for (int latency = 0; latency < 16; latency++) begin
      int start;
      walker.set_latency(latency, latency);
      misses_before = walker.misses;
      start = cycle + 2;
      /*verilator unroll_disable*/
      for (int j = 0; j < 48; j++) begin
        lookups.push(line_key, page_of(line_key, 16 + latency) + 64'(j * 8), 24'd8, start + j);
      end
      drain("miss_storm late misses");
      if (walker.misses - misses_before != 1) begin
        report($sformatf("page looked up every cycle with walker latency %0d made %0d misses, expected one", latency,
                         walker.misses - misses_before));
      end
    end

    // 64 misses under random back-pressure and out-of-order fills, with hits at full rate
    walker.set_latency(10, 200, 1);
    walker.set_ready(READY_BURSTS, 100, 40);
    /*verilator unroll_disable*/
    for (int j = 0; j < 64; j++) begin
      lookups.push(miss_key, page_of(miss_key, 200 + j * 3), 24'd16);
    end
    lookups.generate_lookups = 1;
    wait_cycles(3000);
    lookups.generate_lookups = 0;
    walker.set_ready(READY_ALWAYS);
    walker.set_latency(2, 6);
    drain("miss_storm out-of-order fills");

    // every entry in use, then one freed by its fill while the others stay held
    // the next miss must allocate the freed entry, so the walker sees it long before any other entry frees
    walker.hold_key(miss_key);
    walker.hold_key(line_key);
    /*verilator unroll_disable*/
    for (int j = 0; j < PENDING_DEPTH - 1; j++) begin
      lookups.push(miss_key, page_of(miss_key, 2000 + j) + 64'h30, 24'd8);
    end
    lookups.push(line_key, page_of(line_key, 100) + 64'h30, 24'd8);
    free_wait = 0;
    while (walker.outstanding < PENDING_DEPTH && free_wait < 600) begin
      wait_cycles(1);
      free_wait++;
    end
    if (walker.outstanding != PENDING_DEPTH) begin
      report($sformatf("%0d of %0d distinct page misses sent with the walker holding every fill", walker.outstanding,
                       PENDING_DEPTH));
    end
    expect_read(ADDRESS_STATUS, 32'(PENDING_DEPTH) << 8, 32'h0000_7F00);
    walker.release_key(line_key);
    wait_key_done(line_key, 400);
    wait_cycles(8);
    misses_before = walker.misses;
    lookups.push(miss_key, page_of(miss_key, 2000 + PENDING_DEPTH) + 64'h30, 24'd8);
    free_wait = 0;
    while (walker.misses == misses_before && free_wait < FREE_ENTRY_HOLD) begin
      wait_cycles(1);
      free_wait++;
    end
    if (walker.misses == misses_before) begin
      report($sformatf("with %0d entries waiting and one freed by its fill, a new page miss was not sent within %0d cycles",
                       PENDING_DEPTH - 1, FREE_ENTRY_HOLD));
    end else if (free_wait > FREE_ENTRY_BOUND) begin
      report($sformatf("with %0d entries waiting and one freed by its fill, a new page miss took %0d cycles to reach the miss port, more than %0d",
                       PENDING_DEPTH - 1, free_wait, FREE_ENTRY_BOUND));
    end else begin
      $display("miss_storm: the miss after an entry freed in a full table was sent %0d cycles after its lookup was queued",
               free_wait);
    end
    walker.release_key(miss_key);
    drain("miss_storm freed entry");

    // keys in every region set, with lookups that miss and are replayed at random offsets and lengths
    shared_sets = '0;
    shared_sets[hit_key[7:0]] = 1'b1;
    shared_sets[miss_key[7:0]] = 1'b1;
    shared_sets[line_key[7:0]] = 1'b1;
    spread_regions(shared_sets);
    check_counters("miss_storm");
    test_ended = 1'b1;
  endtask

  // commands and fences at every offset from a lookup, and against region fills in flight

  task automatic offset_sweep(logic [31:0] key, logic [3:0] opcode, int hold);
    logic [127:0] response;
    logic [63:0] fence;
    registration_t registration;
    int start;
    for (int offset = -4; offset <= 10; offset++) begin
      registration = scoreboard.current_registration(key);
      if (!registration.present) begin
        registration.present = 1'b1;
        command_serial(OPCODE_REREGISTER, key, registration, fence);
        drain("offset sweep restore");
      end
      lookup_serial(key, page_of(key, 0) + 64'h100, 24'd16, response);
      lookup_serial(key, page_of(key, 1) + 64'h100, 24'd16, response);
      wait_command_room();
      start = cycle + 4;
      /*verilator unroll_disable*/
      for (int b = 0; b < 8; b++) begin
        lookups.push(key, page_of(key, b % 2) + 64'(b * 64), 24'd8, start + b);
      end
      if (hold != 0) begin
        responses.set_mode(READY_LOW);
      end
      registration = scoreboard.current_registration(key);
      registration.base = registration.base ^ 52'h3000;
      void'(host.send(opcode, key, registration, start + offset));
      if (hold != 0) begin
        wait_until_cycle(start + 60);
        responses.set_mode(READY_ALWAYS);
      end
      drain("offset sweep");
      lookup_serial(key, page_of(key, 0) + 64'h20, 24'd16, response);
    end
  endtask

  task automatic run_fence_offsets();
    logic [31:0] key;
    logic [127:0] response;
    logic [63:0] fence;
    registration_t registration;
    int start;
    int count_before;
    cycle_limit = 150000;
    start_clean();
    key = 32'h3000_0030;
    define(key, make_registration(1'b1, 52'h1000, 35'd64, 3'd0, 4'h1));
    for (int hold = 0; hold < 2; hold++) begin
      offset_sweep(key, OPCODE_REREGISTER, hold);
      offset_sweep(key, OPCODE_INVALIDATE, hold);
    end

    // a command in each cycle of a region fill's path, for a key that is not resident
    walker.set_latency(0, 0);
    for (int opcode = 1; opcode <= 2; opcode++) begin
      for (int offset = -3; offset <= 14; offset++) begin
        logic [31:0] fresh;
        fresh = 32'h3100_0031 + (32'(opcode * 32 + offset + 3) << 8);
        define(fresh, make_registration(1'b1, 52'h5000 + 52'(opcode * 64 + offset), 35'd16, 3'd0, 4'h1));
        drain("region fill sweep");
        wait_command_room();
        walker.hold_key(fresh);
        lookups.push(fresh, page_of(fresh, 2) + 64'h8, 24'd8);
        start = cycle;
        while (walker.entries_for(fresh, 0) == 0 && cycle - start < 200) begin
          @(negedge clk);
        end
        if (walker.entries_for(fresh, 0) == 0) begin
          report($sformatf("no region miss for key %h", fresh));
        end
        wait_cycles(2);
        registration = scoreboard.current_registration(fresh);
        registration.base = registration.base + 52'h100;
        start = cycle;
        walker.release_key(fresh);
        void'(host.send(4'(opcode), fresh, registration, start + offset));
        drain("region fill sweep command");
        lookup_serial(fresh, page_of(fresh, 2) + 64'h8, 24'd8, response);
        if (opcode == 2 && response[10:8] != STATUS_NOT_PRESENT) begin
          report($sformatf("key %h invalidated with its region fill in flight answers status %0d", fresh,
                           response[10:8]));
        end
      end
    end

    // a command accepted while a region fill of its set runs, and a region miss of the command's key made
    // before the command's broadcast, with the miss sent at once or held by the walker until after the
    // fence. The entry is stale-marked by the broadcast, so its fill is dropped and the key misses again.
    begin
      logic [31:0] filler;
      logic [31:0] late_key;
      registration_t old_registration;
      int accepted;
      int first_miss;
      int misses_before;
      int commands_before;
      int late_broadcasts;
      int held_past_fence;
      late_broadcasts = 0;
      held_past_fence = 0;
      for (int held = 0; held < 2; held++) begin
        for (int trial = 0; trial < 48; trial++) begin
          filler = 32'h3600_003E + (32'(held * 64 + trial) << 8);
          late_key = 32'h3700_003E + (32'(held * 64 + trial) << 8);
          define(filler, make_registration(1'b1, 52'h6000 + 52'(trial * 64), 35'd16, 3'd0, 4'h1));
          define(late_key, make_registration(1'b1, 52'h8000 + 52'(trial * 64), 35'd16, 3'd0, 4'h1));
          drain("late broadcast");
          wait_command_room();
          wait_cycles(24);

          walker.hold_key(filler);
          lookups.push(filler, page_of(filler, 0) + 64'h8, 24'd8);
          start = cycle;
          while (walker.entries_for(filler, 0) == 0 && cycle - start < 200) begin
            @(negedge clk);
          end
          if (walker.entries_for(filler, 0) == 0) begin
            report($sformatf("no region miss for key %h", filler));
          end
          wait_cycles(2);

          old_registration = scoreboard.current_registration(late_key);
          registration = old_registration;
          registration.base = registration.base + 52'h100;
          misses_before = walker.region_misses_of(late_key);
          commands_before = scoreboard.commands;
          if (held != 0) begin
            walker.set_ready(READY_LOW);
          end
          start = cycle;
          walker.release_key(filler);
          void'(host.send(4'(1 + trial % 2), late_key, registration, start + trial % 12));
          while (scoreboard.commands == commands_before && cycle - start < 200) begin
            @(negedge clk);
          end
          accepted = scoreboard.command_accept;
          lookups.push(late_key, page_address(old_registration, 1) + 64'h10, 24'd8, accepted + 1 + trial / 12 * 2);

          first_miss = -1;
          while (cycle - accepted < 400 && (first_miss < 0 || !scoreboard.fence_seen)) begin
            @(negedge clk);
            if (first_miss < 0 && walker.region_misses_of(late_key) > misses_before) begin
              first_miss = cycle;
            end
            if (held != 0 && scoreboard.fence_seen && cycle - scoreboard.fence_first >= 24) begin
              walker.set_ready(READY_ALWAYS);
            end
          end
          walker.set_ready(READY_ALWAYS);
          drain("late broadcast command");
          if (walker.region_misses_of(late_key) - misses_before >= 2) begin
            if (first_miss - accepted > 16) begin
              late_broadcasts++;
            end
            if (held != 0 && first_miss > scoreboard.fence_first) begin
              held_past_fence++;
            end
          end
          lookup_serial(late_key, page_address(old_registration, 1) + 64'h20, 24'd8, response);
          if (trial % 2 == 1 && response[10:8] != STATUS_NOT_PRESENT) begin
            report($sformatf("key %h invalidated with a region miss before its broadcast answers status %0d",
                             late_key, response[10:8]));
          end
        end
      end
      $display("fence_offsets: %0d region misses dropped by a broadcast more than 16 cycles after the command, %0d sent after the fence",
               late_broadcasts, held_past_fence);
      if (late_broadcasts == 0 || held_past_fence == 0) begin
        report("no region miss of a command's key was stale-marked by a broadcast long after the command");
      end
    end

    walker.set_latency(2, 6);

    // a stale region entry takes no new lookups
    begin
      logic [31:0] stale_key;
      stale_key = 32'h3200_0032;
      define(stale_key, make_registration(1'b1, 52'h7000, 35'd16, 3'd0, 4'h1));
      walker.hold_key(stale_key);
      lookups.push(stale_key, page_of(stale_key, 1), 24'd8);
      start = cycle;
      while (walker.entries_for(stale_key, 0) == 0 && cycle - start < 200) begin
        @(negedge clk);
      end
      registration = scoreboard.current_registration(stale_key);
      registration.base = registration.base + 52'h40;
      count_before = scoreboard.fences;
      void'(host.send(OPCODE_REREGISTER, stale_key, registration));
      wait_fence(count_before, 4000);
      lookups.push(stale_key, page_of(stale_key, 3), 24'd8);
      start = cycle;
      wait_cycles(2);
      while (walker.entries_for(stale_key, 0) < 2 && scoreboard.key_outstanding(stale_key) > 1
             && cycle - start < 200) begin
        @(negedge clk);
      end
      if (walker.entries_for(stale_key, 0) < 2 && scoreboard.key_outstanding(stale_key) > 1) begin
        report($sformatf("a lookup after the fence waits with the stale region entry (%0d region misses, %0d lookups, command at cycle %0d, fence at cycle %0d)",
                         walker.entries_for(stale_key, 0), scoreboard.key_outstanding(stale_key),
                         scoreboard.command_accept, scoreboard.fence_first));
      end
      walker.release_key(stale_key);
      drain("stale region entry");
    end

    // a command on a key whose page miss is held by the walker
    begin
      logic [31:0] page_key;
      page_key = 32'h3300_0033;
      define(page_key, make_registration(1'b1, 52'h9000, 35'd32, 3'd0, 4'h1));
      lookup_serial(page_key, page_of(page_key, 0), 24'd8, response);
      walker.hold_key(page_key);
      lookups.push(page_key, page_of(page_key, 5), 24'd8);
      start = cycle;
      while (walker.entries_for(page_key, 1) == 0 && cycle - start < 200) begin
        @(negedge clk);
      end
      registration = scoreboard.current_registration(page_key);
      registration.base = registration.base + 52'h80;
      count_before = scoreboard.fences;
      void'(host.send(OPCODE_REREGISTER, page_key, registration));
      wait_fence(count_before, 4000);
      walker.release_key(page_key);
      drain("held page miss");
      lookup_serial(page_key, page_of(page_key, 5), 24'd8, response);
    end

    // reregisters at the span limit of every page size, and one 4 KB unit beyond it where the length field
    // can hold that
    begin
      logic [31:0] span_key;
      logic [34:0] limit;
      int shift;
      span_key = 32'h3400_0034;
      define(span_key, make_registration(1'b1, 52'h2_0000, 35'd64, 3'd0, 4'h1));
      /*verilator unroll_disable*/
      for (int code = 0; code < 8; code++) begin
        shift = page_shift(3'(code));
        limit = (shift >= 23) ? 35'h7_FFFF_FFFF : 35'd1 << (12 + shift);
        lookup_serial(span_key, page_of(span_key, 0) + 64'h8, 24'd8, response);
        registration = make_registration(1'b1, 52'h2_0000, limit, 3'(code), 4'h1);
        command_serial(OPCODE_REREGISTER, span_key, registration, fence);
        if (fence[53:52] != 2'd0) begin
          report($sformatf("reregister of %h pages of 4 KB at page size code %0d gave fence status %0d", limit, code,
                           fence[53:52]));
        end
        lookup_serial(span_key, region_start(registration) + {17'd0, limit, 12'd0} - 64'h10, 24'd16, response);
        if (response[10:8] != STATUS_OK) begin
          report($sformatf("last bytes of a region at the span limit of page size code %0d gave status %0d", code,
                           response[10:8]));
        end
        if (shift < 23) begin
          registration.length = limit + 35'd1;
          command_serial(OPCODE_REREGISTER, span_key, registration, fence);
          if (fence[53:52] != 2'd1) begin
            report($sformatf("reregister one unit beyond the span limit of page size code %0d gave fence status %0d",
                             code, fence[53:52]));
          end
          lookup_serial(span_key, region_start(registration), 24'd8, response);
          if (response[10:8] != STATUS_NOT_PRESENT) begin
            report($sformatf("key %h after a reregister beyond the span limit gave status %0d", span_key,
                             response[10:8]));
          end

          // the walker can return such a region, which the region check of either way must fault, so two
          // keys fill both ways of a set that no other key uses
          /*verilator unroll_disable*/
          for (int way = 0; way < 2; way++) begin
            logic [31:0] wide_key;
            wide_key = 32'h3500_0000 + (32'(way + 1) << 16) + 32'(8'h35 + 8'(code));
            define(wide_key, registration);
            lookup_serial(wide_key, region_start(registration) + 64'h18, 24'd8, response);
            if (response[10:8] != STATUS_BOUNDS) begin
              report($sformatf("key %h, one 4 KB unit beyond the span limit of page size code %0d from a region fill, gave status %0d",
                               wide_key, code, response[10:8]));
            end
          end
        end
      end
    end

    // commands back to back with fences held, and rejected opcodes
    host.fence_sink.set_mode(READY_BURSTS, 100, 30);
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      registration = scoreboard.current_registration(key);
      registration.present = 1'b1;
      registration.base = registration.base + 52'h10;
      void'(host.send(4'((i % 6 == 5) ? 7 : ((i % 3 == 2) ? 2 : 1)), key, registration));
      lookups.push(key, page_of(key, i % 4), 24'd8, cycle + i);
    end
    drain("command train");
    host.fence_sink.set_mode(READY_ALWAYS);
    check_counters("fence_offsets");
    test_ended = 1'b1;
  endtask

  // one line of a key in each of the 32 page sets, with the walker holding fills until every miss is in, so that
  // the table's entries up to 31 each carry one fill
  task automatic fill_page_row(logic [31:0] key, int row, int sets[32]);
    int start;
    walker.hold_all = 1;
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) begin
      lookups.push(key, page_of(key, row * 256 + sets[k]) + 64'h18, 24'd8);
    end
    start = cycle;
    while (walker.outstanding < 32 && cycle - start < 1000) begin
      @(negedge clk);
    end
    if (walker.outstanding < 32) begin
      report($sformatf("only %0d of 32 page misses of key %h reached the walker", walker.outstanding, key));
    end
    walker.hold_all = 0;
    drain("page row fill");
  endtask

  task automatic expect_no_misses(logic [31:0] first_key, logic [31:0] second_key, int sets[32], string where);
    int misses_before;
    misses_before = walker.misses;
    /*verilator unroll_disable*/
    for (int row = 0; row < 4; row++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 32; k++) begin
        lookups.push(first_key, page_of(first_key, row * 256 + sets[k]) + 64'h28, 24'd8);
        lookups.push(second_key, page_of(second_key, row * 256 + sets[k]) + 64'h28, 24'd8);
      end
    end
    drain(where);
    if (walker.misses != misses_before) begin
      report($sformatf("%s: %0d misses looking up 8 resident lines in each of 32 page sets", where,
                       walker.misses - misses_before));
    end
  endtask

  // page sets hold four lines of a key that is then invalidated and four live lines, and after a full
  // background pass the dead lines are the first ways that new fills take, so no live line is evicted
  task automatic check_reclaim_order();
    logic [31:0] dead_key;
    logic [31:0] live_key;
    logic [31:0] new_key;
    logic [31:0] first_key;
    logic [31:0] second_key;
    logic [31:0] late_key;
    logic [127:0] response;
    logic [63:0] fence;
    int sets[32];
    dead_key = 32'h7300_0020;
    live_key = 32'h7300_0021;
    new_key = 32'h7300_0022;
    first_key = 32'h7300_0023;
    second_key = 32'h7300_0024;
    late_key = 32'h7300_0025;
    define(dead_key, make_registration(1'b1, 52'h3_0000, 35'd1024, 3'd0, 4'h1));
    define(live_key, make_registration(1'b1, 52'h4_0000, 35'd1024, 3'd0, 4'h1));
    define(new_key, make_registration(1'b1, 52'h5_0000, 35'd1024, 3'd0, 4'h1));
    define(first_key, make_registration(1'b1, 52'h6_0000, 35'd16, 3'd0, 4'h1));
    define(second_key, make_registration(1'b1, 52'h6_1000, 35'd16, 3'd0, 4'h1));
    define(late_key, make_registration(1'b1, 52'h6_2000, 35'd16, 3'd0, 4'h1));
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) begin
      sets[k] = 7 + 8 * k;
    end
    expect_write(ADDRESS_CONTROL, 32'h5);
    lookup_serial(dead_key, page_of(dead_key, 0), 24'd8, response);
    lookup_serial(live_key, page_of(live_key, 0), 24'd8, response);
    lookup_serial(new_key, page_of(new_key, 0), 24'd8, response);
    lookup_serial(first_key, page_of(first_key, 0), 24'd8, response);
    lookup_serial(second_key, page_of(second_key, 0), 24'd8, response);

    // a dead and a live line in turn, each fill into a set with invalid ways
    /*verilator unroll_disable*/
    for (int row = 0; row < 4; row++) begin
      fill_page_row(dead_key, row, sets);
      fill_page_row(live_key, row, sets);
    end
    expect_no_misses(dead_key, live_key, sets, "full page sets");

    // the dead key's pair is the third in the list, and a region fill follows its command before the pass
    command_serial(OPCODE_INVALIDATE, first_key, scoreboard.current_registration(first_key), fence);
    command_serial(OPCODE_INVALIDATE, second_key, scoreboard.current_registration(second_key), fence);
    command_serial(OPCODE_INVALIDATE, dead_key, scoreboard.current_registration(dead_key), fence);
    lookup_serial(late_key, page_of(late_key, 0), 24'd8, response);
    expect_read(ADDRESS_STATUS, 32'h0003_0001, 32'h0007_0001);
    expect_write(ADDRESS_CONTROL, 32'h7);
    wait_dead_list_empty();

    /*verilator unroll_disable*/
    for (int row = 0; row < 4; row++) begin
      fill_page_row(new_key, row, sets);
    end
    expect_no_misses(live_key, new_key, sets, "page sets refilled after a scan pass");
  endtask

  // a fill to each set in each cycle around the scan's read and reclaim write

  task automatic run_reclaim_fill();
    logic [31:0] dead_key;
    logic [31:0] fill_key;
    logic [127:0] response;
    logic [63:0] fence;
    int sets[40];
    int indexes[40];
    int scan_start;
    int start;
    int offsets_seen[64];
    cycle_limit = 80000;
    start_clean();
    check_reclaim_order();
    expect_write(ADDRESS_CONTROL, 32'h5);
    dead_key = 32'h7100_0010;
    fill_key = 32'h7200_0011;
    define(dead_key, make_registration(1'b1, 52'h1_0000, 35'd2048, 3'd0, 4'h1));
    define(fill_key, make_registration(1'b1, 52'h2_0000, 35'd256, 3'd0, 4'h1));

    // eight lines of one key in every page set
    walker.set_latency(1, 3);
    /*verilator unroll_disable*/
    for (int way = 0; way < 8; way++) begin
      /*verilator unroll_disable*/
      for (int set = 0; set < 256; set++) begin
        lookups.push(dead_key, page_of(dead_key, way * 256 + set) + 64'h10, 24'd8);
      end
    end
    drain("reclaim_fill set-up", 60000);
    lookup_serial(fill_key, page_of(fill_key, 0) + 64'h10, 24'd8, response);
    command_serial(OPCODE_INVALIDATE, dead_key, scoreboard.current_registration(dead_key), fence);

    walker.hold_key(fill_key);
    /*verilator unroll_disable*/
    for (int k = 0; k < 40; k++) begin
      sets[k] = 16 + 5 * k;
      lookups.push(fill_key, page_of(fill_key, sets[k]) + 64'h20, 24'd8);
    end
    start = cycle;
    while (walker.entries_for(fill_key, 1) < 40 && cycle - start < 2000) begin
      @(negedge clk);
    end
    if (walker.entries_for(fill_key, 1) < 40) begin
      report($sformatf("only %0d of 40 page misses reached the walker", walker.entries_for(fill_key, 1)));
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 40; k++) begin
      indexes[k] = walker.find_entry(fill_key, 1, 24'(sets[k]));
    end

    // the first stall of resident hits after the enable is the scan's first slot
    lookups.clear_windows();
    lookups.add_window(fill_key, page_of(fill_key, 0), 64'(4096 - 64), 24'd32);
    lookups.generate_lookups = 1;
    wait_cycles(50);
    scoreboard.stall_cycles.delete();
    scoreboard.accept_cycles.delete();
    scoreboard.record_stalls = 1;
    expect_write(ADDRESS_CONTROL, 32'h7);
    start = cycle;
    while (scoreboard.stall_cycles.size() == 0 && cycle - start < 500) begin
      @(negedge clk);
    end
    scan_start = (scoreboard.stall_cycles.size() != 0) ? scoreboard.stall_cycles[0] : cycle;
    if (scoreboard.stall_cycles.size() == 0) begin
      report("no scan slot after scan_enable was set with a dead pair listed");
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 40; k++) begin
      if (indexes[k] >= 0) begin
        walker.schedule(indexes[k], scan_start + 4 * sets[k] + (k % 20) - 5);
      end
    end
    walker.release_key(fill_key);
    wait_cycles(4 * 256 + 200);
    scoreboard.record_stalls = 0;

    for (int i = 0; i < 64; i++) begin
      offsets_seen[i] = 0;
    end
    for (int k = 0; k < 40; k++) begin
      logic [40:0] line;
      if (indexes[k] >= 0) begin
        line = {walker.pending_word[indexes[k]][15:7], walker.pending_word[indexes[k]][23:16], 24'(sets[k])};
        if (walker.line_fills.exists(line)) begin
          int offset;
          offset = walker.line_fills[line].fill_time - (scan_start + 4 * sets[k]);
          if (offset >= -16 && offset < 48) begin
            offsets_seen[offset + 16]++;
          end
        end
      end
    end
    $write("reclaim_fill: fills accepted at cycles from the scan slot of their set:");
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      if (offsets_seen[i] != 0) begin
        $write(" %0d(x%0d)", i - 16, offsets_seen[i]);
      end
    end
    $write("\n");

    // each line filled around its set's scan must still hit
    /*verilator unroll_disable*/
    for (int k = 0; k < 40; k++) begin
      lookups.push(fill_key, page_of(fill_key, sets[k]) + 64'h40, 24'd8);
    end
    wait_cycles(200);
    lookups.generate_lookups = 0;
    drain("reclaim_fill re-lookups");
    check_counters("reclaim_fill");
    test_ended = 1'b1;
  endtask

  // generation wrap by refills alone and by a command, with lookups right behind

  task automatic run_wrap();
    logic [31:0] hit_key;
    logic [31:0] wrap_key;
    logic [127:0] response;
    logic [95:0] miss;
    int slot_generation[2];
    logic history_valid[2][256];
    logic [31:0] history_key[2][256];
    int history_page[2][256];
    int refill_wraps;
    int wrap_slot;
    int start;
    int slot;
    int generation;
    int longest;
    int run_length;
    int fences_before;
    int command_cycle;
    int pair_count;
    logic listed[2][256];
    logic listed_at_wrap[2][256];
    logic slot_wrapped[2];
    int slot_pairs[2];
    int reuse_checks;
    int reuse_page;
    int misses_before;
    logic [31:0] status;
    logic error;
    cycle_limit = 95000;
    start_clean();
    expect_write(ADDRESS_CONTROL, 32'h5);
    hit_key = 32'h7800_0078;
    define(hit_key, make_registration(1'b1, 52'h50_0000, 35'd8, 3'd0, 4'h1));
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) begin
      lookups.push(hit_key, page_of(hit_key, j), 24'd8);
    end
    drain("wrap warm-up");
    pair_count = 0;
    reuse_checks = 0;
    for (int s = 0; s < 2; s++) begin
      slot_generation[s] = -1;
      slot_wrapped[s] = 1'b0;
      slot_pairs[s] = 0;
      for (int g = 0; g < 256; g++) begin
        history_valid[s][g] = 1'b0;
        listed[s][g] = 1'b0;
        listed_at_wrap[s][g] = 1'b0;
      end
    end
    lookups.clear_windows();
    lookups.add_window(hit_key, page_of(hit_key, 0), 64'(4 * 4096 - 64), 24'd64);
    lookups.gap_percent = 30;
    lookups.generate_lookups = 1;

    refill_wraps = 0;
    wrap_key = 32'd0;
    for (int i = 1; i < 1400; i++) begin
      logic [31:0] key;
      int page;
      key = (32'(i) << 8) | 32'h77;
      page = i % 256;
      define(key, make_registration(1'b1, 52'(i) << 12, 35'd256, 3'd0, 4'h1));
      scoreboard.stall_cycles.delete();
      scoreboard.record_stalls = 1;
      /*verilator unroll_disable*/
      for (int j = 0; j < 3; j++) begin
        lookups.push(key, page_of(key, page) + 64'(j * 16), 24'd16);
      end
      wait_key_done(key);
      scoreboard.record_stalls = 0;
      if (!walker.last_miss.exists(key)) begin
        report($sformatf("no page miss seen for fresh key %h", key));
        break;
      end
      miss = walker.last_miss[key];
      slot = int'(miss[7]);
      generation = int'(miss[23:16]);
      if (slot_generation[slot] >= 0 && generation != ((slot_generation[slot] + 1) % 256)) begin
        report($sformatf("slot %0d went from generation %0d to %0d on one refill", miss[15:7],
                         slot_generation[slot], generation));
      end

      // dead list with the scan off: a refill that evicts records its pair while fewer than three are listed,
      // since one entry is kept for a command, and a wrap removes every pair of its slot
      if (slot_generation[slot] == 255) begin
        for (int g = 0; g < 256; g++) begin
          listed_at_wrap[slot][g] = listed[slot][g];
          listed[slot][g] = 1'b0;
        end
        pair_count -= slot_pairs[slot];
        slot_pairs[slot] = 0;
        slot_wrapped[slot] = 1'b1;
      end else if (slot_generation[slot] >= 0 && pair_count < 3) begin
        listed[slot][slot_generation[slot]] = 1'b1;
        slot_pairs[slot]++;
        pair_count++;
      end

      // both slots need a pair listed early in their epoch, so a list that one slot filled is emptied by a pass
      if (!slot_wrapped[0] && !slot_wrapped[1] && pair_count == 3 && (slot_pairs[0] == 0 || slot_pairs[1] == 0)) begin
        $display("wrap: three pairs of slot %0d listed, emptying the list by a pass", miss[15:7]);
        expect_write(ADDRESS_CONTROL, 32'h7);
        wait_dead_list_empty();
        expect_write(ADDRESS_CONTROL, 32'h5);
        pair_count = 0;
        for (int s = 0; s < 2; s++) begin
          slot_pairs[s] = 0;
          for (int g = 0; g < 256; g++) begin
            listed[s][g] = 1'b0;
          end
        end
      end
      slot_generation[slot] = generation;
      if (generation == 0) begin
        longest = 0;
        run_length = 0;
        for (int s = 0; s < scoreboard.stall_cycles.size(); s++) begin
          if (s > 0 && scoreboard.stall_cycles[s] == scoreboard.stall_cycles[s - 1] + 1) begin
            run_length++;
          end else begin
            run_length = 1;
          end
          if (run_length > longest) begin
            longest = run_length;
          end
        end
        $display("wrap: slot %0d wrapped by refill of key %h, lookups held for %0d cycles", miss[15:7], key, longest);
        if (longest < 256) begin
          report($sformatf("generation wrap of slot %0d by refill held lookups for only %0d cycles", miss[15:7],
                           longest));
        end
        refill_wraps++;
      end
      reuse_page = -1;
      if (history_valid[slot][generation]) begin
        reuse_page = history_page[slot][generation];
        lookups.push(key, page_of(key, reuse_page) + 64'h30, 24'd8);
        wait_key_done(key);
      end
      history_valid[slot][generation] = 1'b1;
      history_key[slot][generation] = key;
      history_page[slot][generation] = page;

      // the slot is back at a generation whose dead pair was listed before the wrap, and the key now holds
      // live lines under it, which a full background pass must leave in place
      if (reuse_checks == 0 && slot_wrapped[slot] && listed_at_wrap[slot][generation]) begin
        register_read(ADDRESS_STATUS, status, error);
        if (error || int'(status[18:16]) != pair_count) begin
          report($sformatf("dead list holds %0d pairs (slverr %b) after slot %0d wrapped, expected %0d",
                           status[18:16], error, miss[15:7], pair_count));
        end
        expect_write(ADDRESS_CONTROL, 32'h7);
        wait_dead_list_empty();
        lookups.generate_lookups = 0;
        drain("wrap reuse pass");
        misses_before = walker.page_misses_of(key);
        lookup_serial(key, page_of(key, page) + 64'h50, 24'd8, response);
        if (response[10:8] != STATUS_OK) begin
          report($sformatf("line of key %h under reused generation %0d gave status %0d", key, generation,
                           response[10:8]));
        end
        if (reuse_page >= 0) begin
          lookup_serial(key, page_of(key, reuse_page) + 64'h50, 24'd8, response);
          if (response[10:8] != STATUS_OK) begin
            report($sformatf("line of key %h under reused generation %0d gave status %0d", key, generation,
                             response[10:8]));
          end
        end
        if (walker.page_misses_of(key) != misses_before) begin
          report($sformatf("%0d live lines of key %h under reused generation %0d of slot %0d missed after a pass",
                           walker.page_misses_of(key) - misses_before, key, generation, miss[15:7]));
        end
        $display("wrap: slot %0d back at generation %0d after its wrap with %0d pairs listed, key %h checked after a pass",
                 miss[15:7], generation, status[18:16], key);
        expect_write(ADDRESS_CONTROL, 32'h5);
        pair_count = 0;
        for (int s = 0; s < 2; s++) begin
          slot_pairs[s] = 0;
          for (int g = 0; g < 256; g++) begin
            listed[s][g] = 1'b0;
          end
        end
        lookups.generate_lookups = 1;
        reuse_checks++;
      end

      if (refill_wraps != 0 && reuse_checks != 0 && (slot_generation[0] == 255 || slot_generation[1] == 255)) begin
        wrap_slot = (slot_generation[0] == 255) ? 0 : 1;
        wrap_key = history_key[wrap_slot][255];
        break;
      end
    end
    if (refill_wraps == 0) begin
      report("no generation wrapped by refills");
    end
    if (reuse_checks == 0) begin
      report("no slot came back after its wrap to a generation whose dead pair was listed before it");
    end

    // the slot at generation 255 wraps on a reregister
    if (wrap_key != 0) begin
      registration_t registration;
      expect_write(ADDRESS_CONTROL, 32'h7);
      wait_dead_list_empty();
      lookups.gap_percent = 0;
      registration = scoreboard.current_registration(wrap_key);
      registration.base = registration.base + 52'h800;
      fences_before = scoreboard.fences;
      void'(host.send(OPCODE_REREGISTER, wrap_key, registration));
      /*verilator unroll_disable*/
      for (int j = 0; j < 6; j++) begin
        lookups.push(wrap_key, page_of(wrap_key, j), 24'd8, cycle + 2 + j);
      end
      wait_fence(fences_before, 4000);
      command_cycle = scoreboard.command_accept;
      $display("wrap: command wrap fence presented %0d cycles after the command", scoreboard.fence_first - command_cycle);
      if (scoreboard.fence_first - command_cycle < 256) begin
        report($sformatf("fence of a wrapping command came %0d cycles after it, count_before a blocking scan",
                         scoreboard.fence_first - command_cycle));
      end
      if (history_valid[wrap_slot][0]) begin
        lookups.push(wrap_key, page_of(wrap_key, history_page[wrap_slot][0]) + 64'h30, 24'd8);
      end
      if (history_valid[wrap_slot][1]) begin
        lookups.push(wrap_key, page_of(wrap_key, history_page[wrap_slot][1]) + 64'h30, 24'd8);
      end
    end
    wait_cycles(200);
    lookups.generate_lookups = 0;
    lookups.gap_percent = 0;
    check_counters("wrap");
    test_ended = 1'b1;
  endtask

  // stale, late, free-entry, mismatched and repeated fills

  // a page fill dropped as stale writes no line, so a page set with seven live lines still gives its last
  // invalid way to the next fill and keeps all eight. The scan is off, so no dead line is reclaimed.
  task automatic check_dropped_fill();
    logic [31:0] live_key;
    logic [31:0] dead_key;
    logic [127:0] response;
    logic [63:0] fence;
    int start;
    int misses_before;
    live_key = 32'h5300_0053;
    dead_key = 32'h5400_0054;
    define(live_key, make_registration(1'b1, 52'h20_0000, 35'd2048, 3'd0, 4'h1));
    define(dead_key, make_registration(1'b1, 52'h30_0000, 35'd2048, 3'd0, 4'h1));
    expect_write(ADDRESS_CONTROL, 32'h5);
    /*verilator unroll_disable*/
    for (int k = 0; k < 7; k++) begin
      lookup_serial(live_key, page_of(live_key, 43 + 256 * k) + 64'h10, 24'd8, response);
    end
    lookup_serial(dead_key, page_of(dead_key, 44) + 64'h10, 24'd8, response);
    walker.hold_key(dead_key);
    lookups.push(dead_key, page_of(dead_key, 43) + 64'h10, 24'd8);
    start = cycle;
    while (walker.entries_for(dead_key, 1) == 0 && cycle - start < 200) begin
      @(negedge clk);
    end
    if (walker.entries_for(dead_key, 1) == 0) begin
      report($sformatf("no page miss for key %h in page set 43", dead_key));
    end
    command_serial(OPCODE_INVALIDATE, dead_key, scoreboard.current_registration(dead_key), fence);
    walker.release_key(dead_key);
    drain("dropped fill");
    lookup_serial(live_key, page_of(live_key, 43 + 256 * 7) + 64'h10, 24'd8, response);
    misses_before = walker.misses;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      lookups.push(live_key, page_of(live_key, 43 + 256 * k) + 64'h20, 24'd8);
    end
    drain("dropped fill lookups");
    if (walker.misses != misses_before) begin
      report($sformatf("%0d of 8 lines of page set 43 missed after a stale fill to the set was dropped",
                       walker.misses - misses_before));
    end
    expect_write(ADDRESS_CONTROL, 32'h7);
  endtask

  task automatic run_stale_fill();
    int minimum;
    int maximum;
    cycle_limit = 90000;
    start_clean();
    check_dropped_fill();
    define_traffic(8, 8'h50, 4, 32'h5100_0000, 256, 0);
    window_traffic(0, 64);
    walker.set_latency(1, 30, 1);
    walker.set_ready(READY_RANDOM, 80);
    walker.inject_percent = 25;
    walker.inject_kinds = 7;
    lookups.gap_percent = 10;
    lookups.generate_lookups = 1;
    wait_cycles(5000);
    lookups.generate_lookups = 0;
    walker.inject_percent = 0;
    check_counters("stale_fill injected");

    walker.set_latency(40, 300, 1);
    walker.inject_percent = 10;
    lookups.generate_lookups = 1;
    random_commands(30, 250);
    lookups.generate_lookups = 0;
    walker.inject_percent = 0;
    check_counters("stale_fill with commands");

    walker.set_latency(0, 4);
    walker.inject_percent = 50;
    walker.inject_kinds = 4;
    lookups.generate_lookups = 1;
    wait_cycles(3000);
    lookups.generate_lookups = 0;
    walker.inject_percent = 0;
    check_counters("stale_fill repeated fills");

    expect_write(ADDRESS_STALE_FILLS, 32'hFFFF_FFFF);
    walker.stale_bounds(minimum, maximum);
    expect_read(ADDRESS_STALE_FILLS, 32'd0);
    walker.set_latency(2, 6);
    walker.set_ready(READY_ALWAYS);

    // the back-pressure test follows in the same run, from a core reset
    run_backpressure();
  endtask

  // back-pressure on every port at once

  task automatic run_backpressure();
    cycle_limit = cycle + 60000;
    start_clean();
    define_traffic(8, 8'h20, 4, 32'h2200_0000, 128, 1);
    window_traffic(1, 5000);
    lookups.gap_percent = 30;
    lookups.generate_lookups = 1;
    responses.set_mode(READY_BURSTS, 100, 40);
    host.fence_sink.set_mode(READY_RANDOM, 40);
    walker.set_latency(1, 80, 1);
    walker.set_ready(READY_BURSTS, 100, 30);
    walker.inject_percent = 3;
    walker.inject_kinds = 7;
    host.gap_percent = 50;
    fork
      random_commands(25, 400);
      begin
        for (int i = 0; i < 25; i++) begin
          wait_cycles(200 + random_below(200));
          expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
        end
      end
      begin
        wait_cycles(3000);
        responses.set_mode(READY_LOW);
        wait_cycles(400);
        responses.set_mode(READY_RANDOM, 30);
        wait_cycles(2000);
        responses.set_mode(READY_BURSTS, 100, 40);
      end
    join
    lookups.generate_lookups = 0;
    walker.inject_percent = 0;
    responses.set_mode(READY_ALWAYS);
    host.fence_sink.set_mode(READY_ALWAYS);
    host.gap_percent = 0;
    check_counters("backpressure");
    test_ended = 1'b1;
  endtask

  // five keys of one region set take turns evicting each other from its two ways while their walks are slow,
  // and a command for a sixth key of the set arrives in the middle

  localparam int CASE6_WALK = 600;
  localparam int CASE6_SPACING = 240;
  localparam int CASE6_KEYS = 5;
  localparam int CASE6_LOOKUP_BOUND = 10 * CASE6_WALK;
  localparam int CASE6_FENCE_BOUND = 2 * CASE6_WALK;

  // a region fill that meets a set with one way written just before it, whose replays are still in flight, must
  // replace the other way. The key written last faults RIGHTS, so no page miss of its own protects its way, and
  // a row written in another set just before it is the older of the two writes that the table remembers.

  localparam int PROTECT_TRIALS = 12;

  task automatic check_written_protection();
    logic [31:0] filler_key;
    logic [31:0] resident_key;
    logic [31:0] written_key;
    logic [31:0] incoming_key;
    logic [31:0] other_key;
    logic [127:0] response;
    logic [63:0] fence;
    logic [8:0] resident_slot;
    logic [8:0] incoming_slot;
    logic [7:0] set;
    logic [1:0] resident_ways;
    int region_misses_before;
    int held;
    int placed;
    resident_ways = '0;
    placed = 0;
    /*verilator unroll_disable*/
    for (int trial = 0; trial < PROTECT_TRIALS; trial++) begin
      set = 8'h20 + 8'(trial);
      filler_key = 32'h7500_0000 | 32'(set);
      resident_key = 32'h7100_0000 | 32'(set);
      written_key = 32'h7200_0000 | 32'(set);
      incoming_key = 32'h7300_0000 | 32'(set);
      other_key = 32'h7400_0080 + 32'(trial);
      define(filler_key, make_registration(1'b1, 52'h30_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h6));
      define(resident_key, make_registration(1'b1, 52'h40_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
      define(written_key, make_registration(1'b1, 52'h50_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h6));
      define(incoming_key, make_registration(1'b1, 52'h60_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
      define(other_key, make_registration(1'b1, 52'h70_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h6));

      // one key resident in the set and the other way invalid, its walks long finished
      // in odd trials a filler key holds the first way until the resident key is placed, so that the resident
      // key takes each way in turn
      if (trial % 2 == 1) begin
        lookup_serial(filler_key, page_of(filler_key, 1) + 64'h20, 24'd8, response);
      end
      lookup_serial(resident_key, page_of(resident_key, 2) + 64'h20, 24'd8, response);
      resident_slot = walker.last_miss.exists(resident_key) ? walker.last_miss[resident_key][15:7] : 9'h1FF;
      resident_ways[resident_slot[0]] = 1'b1;
      if (trial % 2 == 1) begin
        command_serial(OPCODE_INVALIDATE, filler_key, scoreboard.current_registration(filler_key), fence);
      end
      wait_cycles(64);

      // three region misses held, then filled back to back, each trial at another phase
      walker.hold_all = 1;
      lookups.push(other_key, page_of(other_key, 1) + 64'h20, 24'd8);
      lookups.push(written_key, page_of(written_key, 1) + 64'h20, 24'd8, cycle + 6);
      lookups.push(incoming_key, page_of(incoming_key, 3) + 64'h20, 24'd8, cycle + 12);
      held = 0;
      while (walker.outstanding < 3 && held < 200) begin
        wait_cycles(1);
        held++;
      end
      if (walker.outstanding != 3) begin
        report($sformatf("case6: %0d of 3 region misses sent for the protection trial in set %02h", walker.outstanding,
                         set));
      end
      wait_cycles(trial);
      walker.hold_all = 0;
      drain("case6 protection trial");

      incoming_slot = walker.last_miss.exists(incoming_key) ? walker.last_miss[incoming_key][15:7] : 9'h1FF;
      if (resident_slot[8:1] != set || incoming_slot != resident_slot) begin
        report($sformatf("case6: region fill of key %h, right behind the fill of key %h, took slot %0d, expected slot %0d of key %h, the only way not protected",
                         incoming_key, written_key, incoming_slot, resident_slot, resident_key));
      end else begin
        placed++;
      end
      region_misses_before = walker.region_misses_of(written_key);
      lookup_serial(written_key, page_of(written_key, 2) + 64'h20, 24'd8, response);
      if (walker.region_misses_of(written_key) != region_misses_before) begin
        report($sformatf("case6: key %h, protected when the fill of key %h arrived, was evicted by it", written_key,
                         incoming_key));
      end
    end
    if (resident_ways != 2'b11) begin
      report($sformatf("case6: the resident key of the protection trials held only ways %b", resident_ways));
    end
    $display("case6: %0d of %0d region fills beside a protected way took the way of the older key", placed,
             PROTECT_TRIALS);
  endtask

  // two sets whose region fills wait on protection, one parked and one held, then the region fills of a
  // third set with both ways protected and of a fourth set with both ways invalid. The third is dropped and
  // its key walks again without evicting a protected key, and the fourth is taken from the fill port while
  // the two still wait, with a reregister of its key one cycle behind it.
  task automatic check_fill_beside_waiting();
    logic [31:0] keys[3][3];
    logic [31:0] free_key;
    int entries[3];
    int resident_misses[3][2];
    int free_entry;
    int taken[3];
    int free_taken;
    int dropped_misses;
    int start;
    int answered;
    int walked;
    int settle;
    int fences_before;
    int stale_before;
    int stale_after;
    int page_entry;
    int free_walks;
    logic [127:0] response;
    walker.set_latency(2, 6);
    wait_dead_list_empty();

    // two keys resident in each of the first three sets, then their page walks and the region walks of the
    // other keys held at the walker
    /*verilator unroll_disable*/
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 3; k++) begin
        keys[s][k] = define_in_set(8'hA0 + 8'(k), 8'hD0 + 8'(s), 52'h7A_0000 + 52'((s * 3 + k) * 256));
      end
      lookup_serial(keys[s][0], page_of(keys[s][0], 1) + 64'h40, 24'd8, response);
      lookup_serial(keys[s][1], page_of(keys[s][1], 1) + 64'h40, 24'd8, response);
    end
    free_key = define_in_set(8'hA3, 8'hD3, 52'h7B_0000);
    /*verilator unroll_disable*/
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 3; k++) begin
        walker.hold_key(keys[s][k]);
        lookups.push(keys[s][k], page_of(keys[s][k], (k < 2) ? 5 : 2) + 64'h40, 24'd8);
      end
      for (int k = 0; k < 2; k++) begin
        wait_walks(keys[s][k], 1, 1);
        resident_misses[s][k] = walker.region_misses_of(keys[s][k]);
      end
      wait_walks(keys[s][2], 0, 1);
      entries[s] = walker.find_entry(keys[s][2], 0, 24'd0);
    end
    hold_region_walk(free_key);
    free_entry = walker.find_entry(free_key, 0, 24'd0);
    dropped_misses = walker.region_misses_of(keys[2][2]);

    // the first fill parks and the second waits in the holding register before the other two arrive, and a
    // reregister of the fourth key is taken one cycle after its fill's transfer
    read_stale_fills(stale_before);
    settle = walker.command_settle;
    walker.command_settle = 0;
    fences_before = scoreboard.fences;
    start = cycle + 8;
    /*verilator unroll_disable*/
    for (int s = 0; s < 3; s++) begin
      walker.schedule(entries[s], start + 40 * s);
      walker.release_key(keys[s][2]);
    end
    walker.schedule(free_entry, start + 120);
    walker.release_key(free_key);
    void'(host.send(OPCODE_REREGISTER, free_key, moved_registration(free_key, 52'h300), start + 120));
    /*verilator unroll_disable*/
    for (int s = 0; s < 3; s++) begin
      wait_fill_taken(entries[s], 1'b0, 200, taken[s]);
    end
    walker.hold_key(keys[2][2]);
    wait_fill_taken(free_entry, 1'b0, 200, free_taken);

    // the fourth key's walks are held until the fence, so that a page fill under the row that the command
    // retires is taken after it
    walker.hold_key(free_key);
    wait_fence(fences_before, 400);
    walker.command_settle = settle;
    wait_cycles(16);
    page_entry = walker.find_entry(free_key, 1, 24'd2);
    walker.release_key(free_key);
    answered = -1;
    walked = -1;
    while ((answered < 0 || walked < 0) && cycle - start < 600) begin
      @(negedge clk);
      if (answered < 0 && scoreboard.key_outstanding(free_key) == 0) begin
        answered = cycle;
      end
      if (walked < 0 && walker.region_misses_of(keys[2][2]) != dropped_misses) begin
        walked = cycle;
      end
    end
    if (taken[0] < 0 || taken[1] < 0 || taken[2] < 0 || free_taken < 0) begin
      report($sformatf("case6: region fills of sets d0 to d3 taken at cycles %0d, %0d, %0d and %0d", taken[0], taken[1],
                       taken[2], free_taken));
    end
    if (answered < 0 || walked < 0 || scoreboard.key_outstanding(keys[0][2]) == 0
        || scoreboard.key_outstanding(keys[1][2]) == 0) begin
      report($sformatf("case6: while the region fills of sets d0 and d1 wait (%0d and %0d lookups), key %h of set d2 walked its region %0d more times and key %h of set d3 has %0d lookups waiting, expected one walk and none",
                       scoreboard.key_outstanding(keys[0][2]), scoreboard.key_outstanding(keys[1][2]), keys[2][2],
                       walker.region_misses_of(keys[2][2]) - dropped_misses, free_key,
                       scoreboard.key_outstanding(free_key)));
    end

    // the page walks end, the waiting fills are written, and the dropped key's walk comes last
    /*verilator unroll_disable*/
    for (int s = 0; s < 3; s++) begin
      walker.release_key(keys[s][0]);
      walker.release_key(keys[s][1]);
    end
    wait_key_done(keys[0][2]);
    wait_key_done(keys[1][2]);
    walker.release_key(keys[2][2]);
    drain("case6 fill beside two waiting fills");
    /*verilator unroll_disable*/
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 2; k++) begin
        if (walker.region_misses_of(keys[s][k]) != resident_misses[s][k]) begin
          report($sformatf("case6: resident key %h of set %02h, protected while the region fills of its set waited, walked its region again",
                           keys[s][k], 8'hD0 + 8'(s)));
        end
      end
    end
    if (walker.region_misses_of(keys[2][2]) != dropped_misses + 1) begin
      report($sformatf("case6: key %h of set d2 walked its region %0d more times, expected once", keys[2][2],
                       walker.region_misses_of(keys[2][2]) - dropped_misses));
    end

    // the fill of set d3 is counted and walked again when the reregister reached it before its write, and
    // otherwise the page fill held past the fence under the row that it wrote is counted
    read_stale_fills(stale_after);
    free_walks = walker.region_misses_of(free_key);
    if (free_taken < 0 || scoreboard.command_accept - free_taken != 1) begin
      report($sformatf("case6: the reregister of key %h was taken at cycle %0d, not one cycle after its region fill at cycle %0d",
                       free_key, scoreboard.command_accept, free_taken));
    end
    if (free_walks < 1 || free_walks > 2 || (free_walks == 2 && page_entry >= 0)
        || stale_after - stale_before != free_walks - 1 + ((page_entry >= 0) ? 1 : 0)) begin
      report($sformatf("case6: key %h of set d3 walked its region %0d times with a reregister one cycle after its region fill (page miss held past the fence %0d), and STALE_FILLS went from %0d to %0d",
                       free_key, free_walks, page_entry >= 0, stale_before, stale_after));
    end
    if (answered >= 0 && walked >= 0) begin
      $display("case6: beside two waiting region fills, key %h of set d3 was answered %0d cycles after its region fill with %0d region walks and STALE_FILLS %0d to %0d, and key %h of set d2 walked its region again %0d cycles after its own",
               free_key, answered - free_taken, free_walks, stale_before, stale_after, keys[2][2], walked - taken[2]);
    end
  endtask

  task automatic run_case6();
    logic [31:0] keys[CASE6_KEYS + 1];
    int accepted_at[CASE6_KEYS];
    int answered_at[CASE6_KEYS];
    logic [95:0] miss;
    logic [127:0] response;
    registration_t registration;
    int start;
    int command_at;
    int fences_before;
    int fence_at;
    int deadline;
    int late;
    string page_misses[$];
    cycle_limit = 20000;
    start_clean();
    /*verilator unroll_disable*/
    for (int i = 0; i <= CASE6_KEYS; i++) begin
      keys[i] = (32'h6000_0000 + (32'(i) << 20)) | 32'h6C;
      define(keys[i], make_registration(1'b1, 52'h10_0000 * 52'(i + 1), 35'd64, 3'd0, 4'h1));
    end
    walker.set_latency(CASE6_WALK, CASE6_WALK);

    // each lookup misses its region, so its region row is written one walk later and one spacing after the
    // row of the key before it
    start = cycle + 8;
    /*verilator unroll_disable*/
    for (int i = 0; i < CASE6_KEYS; i++) begin
      lookups.push(keys[i], page_of(keys[i], 5 + i) + 64'h40, 24'd8, start + i * CASE6_SPACING);
      accepted_at[i] = -1;
      answered_at[i] = -1;
    end
    registration = scoreboard.current_registration(keys[CASE6_KEYS]);
    registration.base = registration.base + 52'h200;
    fences_before = scoreboard.fences;
    void'(host.send(OPCODE_REREGISTER, keys[CASE6_KEYS], registration,
                    start + (CASE6_KEYS - 2) * CASE6_SPACING + CASE6_WALK + CASE6_SPACING / 2));

    // watch until every lookup is answered and the fence is presented, or every bound has passed
    command_at = -1;
    fence_at = -1;
    deadline = start + (CASE6_KEYS - 1) * CASE6_SPACING + CASE6_LOOKUP_BOUND + 8;
    while (cycle < deadline) begin
      @(negedge clk);
      // the key's index sits in key bits 23:20, and the slot's low bit is the way
      if (miss_valid && miss_ready && miss_data[0] && miss_data[31:24] == keys[0][7:0]
          && page_misses.size() < 40) begin
        page_misses.push_back($sformatf(" %0d:%0d/%0d", cycle, miss_data[47:44], miss_data[7]));
      end
      for (int i = 0; i < CASE6_KEYS; i++) begin
        if (accepted_at[i] < 0 && scoreboard.key_outstanding(keys[i]) != 0) begin
          accepted_at[i] = cycle;
        end else if (accepted_at[i] >= 0 && answered_at[i] < 0 && scoreboard.key_outstanding(keys[i]) == 0) begin
          answered_at[i] = cycle;
        end
      end
      if (command_at < 0 && scoreboard.command_pending) begin
        command_at = scoreboard.command_accept;
      end
      if (fence_at < 0 && command_at >= 0 && scoreboard.fences != fences_before) begin
        fence_at = scoreboard.fence_first;
      end
      late = 0;
      for (int i = 0; i < CASE6_KEYS; i++) begin
        if (answered_at[i] < 0) begin
          late++;
        end
      end
      if (late == 0 && fence_at >= 0) begin
        break;
      end
    end

    $write("case6: page misses as cycle:key/way, the way being that of the region row just written:");
    foreach (page_misses[i]) begin
      $write("%s", page_misses[i]);
    end
    $write("\n");
    /*verilator unroll_disable*/
    for (int i = 0; i < CASE6_KEYS; i++) begin
      if (accepted_at[i] < 0) begin
        report($sformatf("case6: lookup of key %h was never accepted", keys[i]));
      end else if (answered_at[i] < 0) begin
        report($sformatf("case6: lookup of key %h accepted at cycle %0d has no response after %0d cycles, the bound of %0d walker latencies (%0d region and %0d page misses of the key so far)",
                         keys[i], accepted_at[i], cycle - accepted_at[i], CASE6_LOOKUP_BOUND / CASE6_WALK,
                         walker.region_misses_of(keys[i]), walker.page_misses_of(keys[i])));
      end else if (answered_at[i] - accepted_at[i] > CASE6_LOOKUP_BOUND) begin
        report($sformatf("case6: lookup of key %h accepted at cycle %0d was answered after %0d cycles, beyond the bound of %0d walker latencies (%0d region and %0d page misses of the key)",
                         keys[i], accepted_at[i], answered_at[i] - accepted_at[i], CASE6_LOOKUP_BOUND / CASE6_WALK,
                         walker.region_misses_of(keys[i]), walker.page_misses_of(keys[i])));
      end else begin
        miss = walker.last_miss.exists(keys[i]) ? walker.last_miss[keys[i]] : '0;
        $display("case6: key %h answered %0d cycles after acceptance, region slot %0d, %0d region and %0d page misses",
                 keys[i], answered_at[i] - accepted_at[i], miss[15:7], walker.region_misses_of(keys[i]),
                 walker.page_misses_of(keys[i]));
      end
    end
    if (command_at < 0) begin
      report($sformatf("case6: the reregister of key %h was not accepted", keys[CASE6_KEYS]));
    end else if (fence_at < 0 || fence_at - command_at > CASE6_FENCE_BOUND) begin
      report($sformatf("case6: fence of the reregister of key %h accepted at cycle %0d not presented after %0d cycles, the bound of %0d walker latencies",
                       keys[CASE6_KEYS], command_at, (fence_at < 0) ? cycle - command_at : fence_at - command_at,
                       CASE6_FENCE_BOUND / CASE6_WALK));
    end else begin
      $display("case6: fence presented %0d cycles after the command", fence_at - command_at);
    end

    // a livelocked block never drains, so the run ends here with its lookups counted as outstanding
    if (late == 0 && fence_at >= 0) begin
      walker.set_latency(2, 6);
      lookup_serial(keys[CASE6_KEYS], page_of(keys[CASE6_KEYS], 1) + 64'h10, 24'd8, response);
      check_written_protection();
      check_fill_beside_waiting();
      check_counters("case6");
    end
    test_ended = 1'b1;
  endtask

  // three keys of one region set, the first resident in way 1 and the other two taking turns in way 0. A page walk
  // of the resident key keeps way 1 protected, so that the victim counter has no say, and with resp_ready held
  // low hits of that key fill the response queue, so that a replay waits for a reservation.

  localparam int CASE7_WALK = 400;
  localparam int CASE7_LEAD = 64;
  localparam int CASE7_TURNS = 16;
  localparam int CASE7_HITS = 14;
  localparam int CASE7_HOLD_BEFORE = 24;
  localparam int CASE7_HOLD_AFTER = 40;
  localparam int CASE7_TRIALS = 3;
  localparam int CASE7_LOOKUP_BOUND = 6 * CASE7_WALK;

  task automatic case7_trial(int trial, int region_offset, int hold, output int late);
    logic [31:0] filler_key;
    logic [31:0] resident_key;
    logic [31:0] keys[2];
    int pages[2];
    int accepted_at[2];
    int answered_at[2];
    logic [127:0] response;
    logic [63:0] fence;
    logic [8:0] resident_slot;
    logic [7:0] set;
    int page_entry;
    int region_entry;
    int page_due;
    int region_due;
    int resident_due;
    int resident_page;
    int resident_waiting;
    int paired_time;
    int hold_from;
    int hold_until;
    int turns;
    int start;
    int deadline;
    string release_text;
    string page_misses[$];
    set = 8'h40 + 8'(trial);
    filler_key = 32'h6F00_0000 | 32'(set);
    resident_key = 32'h6800_0000 | 32'(set);
    keys[0] = 32'h6900_0000 | 32'(set);
    keys[1] = 32'h6A00_0000 | 32'(set);
    pages[0] = 3;
    pages[1] = 4;
    define(filler_key, make_registration(1'b1, 52'h31_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
    define(resident_key, make_registration(1'b1, 52'h32_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
    define(keys[0], make_registration(1'b1, 52'h33_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
    define(keys[1], make_registration(1'b1, 52'h34_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));

    // the resident key takes way 1 behind a filler in way 0, and the filler is then invalidated
    walker.set_latency(2, 6);
    lookup_serial(filler_key, page_of(filler_key, 1) + 64'h40, 24'd8, response);
    lookup_serial(resident_key, page_of(resident_key, 2) + 64'h40, 24'd8, response);
    resident_slot = walker.last_miss.exists(resident_key) ? walker.last_miss[resident_key][15:7] : 9'h1FF;
    if (resident_slot != {set, 1'b1}) begin
      report($sformatf("case7: resident key %h took slot %0d, expected slot %0d", resident_key, resident_slot,
                       {set, 1'b1}));
    end
    command_serial(OPCODE_INVALIDATE, filler_key, scoreboard.current_registration(filler_key), fence);
    wait_dead_list_empty();

    // the first key's region fill lands in the invalid way, and the second key's region miss is sent beside
    // the first key's page miss
    walker.set_latency(CASE7_WALK, CASE7_WALK);
    start = cycle + 8;
    lookups.push(keys[0], page_of(keys[0], pages[0]) + 64'h40, 24'd8, start);
    lookups.push(keys[1], page_of(keys[1], pages[1]) + 64'h40, 24'd8, start + CASE7_WALK);
    accepted_at[0] = -1;
    accepted_at[1] = -1;
    answered_at[0] = -1;
    answered_at[1] = -1;
    paired_time = -1;
    hold_from = -1;
    hold_until = -1;
    resident_due = 0;
    resident_page = 0;
    resident_waiting = 0;
    turns = 0;
    deadline = start + CASE7_WALK + CASE7_LOOKUP_BOUND + 8;
    while (cycle < deadline) begin
      @(negedge clk);
      if (miss_valid && miss_ready && miss_data[0] && miss_data[31:24] == set && miss_data[55:32] != resident_key[31:8]
          && page_misses.size() < 40) begin
        page_misses.push_back($sformatf(" %0d:%0d/%0d", cycle, (miss_data[55:24] == keys[0]) ? 1 : 2, miss_data[7]));
      end

      // one turn: the page fill of the key in way 0 and the other key's region fill, released together
      /*verilator unroll_disable*/
      for (int k = 0; k < 2; k++) begin
        page_entry = walker.find_entry(keys[k], 1, 24'(pages[k]));
        region_entry = walker.find_entry(keys[1 - k], 0, 24'd0);
        if (page_entry >= 0 && region_entry >= 0 && walker.pending_time[region_entry] != paired_time
            && turns < CASE7_TURNS) begin
          page_due = walker.pending_time[page_entry] + CASE7_WALK - CASE7_LEAD;
          region_due = page_due + region_offset;
          if (region_due > walker.pending_time[region_entry] + CASE7_WALK) begin
            region_due = walker.pending_time[region_entry] + CASE7_WALK;
          end
          walker.schedule(page_entry, page_due);
          walker.schedule(region_entry, region_due);
          paired_time = walker.pending_time[region_entry];
          resident_page = 8 + turns;
          resident_due = page_due + CASE7_HOLD_AFTER + 16;
          resident_waiting = 1;
          lookups.push(resident_key, page_of(resident_key, resident_page) + 64'h40, 24'd8);
          if (hold != 0) begin
            hold_from = page_due - CASE7_HOLD_BEFORE;
            hold_until = page_due + CASE7_HOLD_AFTER;
            /*verilator unroll_disable*/
            for (int i = 0; i < CASE7_HITS; i++) begin
              lookups.push(resident_key, page_of(resident_key, 2) + 64'(8 * i), 24'd8, hold_from);
            end
          end
          turns++;
        end
      end
      if (resident_waiting != 0) begin
        page_entry = walker.find_entry(resident_key, 1, 24'(resident_page));
        if (page_entry >= 0) begin
          walker.schedule(page_entry, resident_due);
          resident_waiting = 0;
        end
      end
      if (cycle == hold_from) begin
        responses.set_mode(READY_LOW);
      end
      if (cycle == hold_until) begin
        responses.set_mode(READY_ALWAYS);
      end

      /*verilator unroll_disable*/
      for (int k = 0; k < 2; k++) begin
        if (accepted_at[k] < 0 && scoreboard.key_outstanding(keys[k]) != 0) begin
          accepted_at[k] = cycle;
        end else if (accepted_at[k] >= 0 && answered_at[k] < 0 && scoreboard.key_outstanding(keys[k]) == 0) begin
          answered_at[k] = cycle;
        end
      end
      if (answered_at[0] >= 0 && answered_at[1] >= 0) begin
        break;
      end
    end
    responses.set_mode(READY_ALWAYS);

    if (region_offset < 0) begin
      release_text = $sformatf("%0d cycles ahead of", -region_offset);
    end else begin
      release_text = $sformatf("%0d cycles behind", region_offset);
    end
    if (hold != 0) begin
      release_text = {release_text, " the page fill, resp_ready held low"};
    end else begin
      release_text = {release_text, " the page fill, resp_ready high"};
    end
    $write("case7: set %02h, region fill released %s, page misses as cycle:key/way:", set, release_text);
    foreach (page_misses[i]) begin
      $write("%s", page_misses[i]);
    end
    $write("\n");
    late = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 2; k++) begin
      if (accepted_at[k] < 0) begin
        report($sformatf("case7: lookup of key %h was never accepted", keys[k]));
        late++;
      end else if (answered_at[k] < 0) begin
        report($sformatf("case7: lookup of key %h accepted at cycle %0d has no response after %0d cycles, the bound of %0d walker latencies (%0d region and %0d page misses of the key so far, %0d turns)",
                         keys[k], accepted_at[k], cycle - accepted_at[k], CASE7_LOOKUP_BOUND / CASE7_WALK,
                         walker.region_misses_of(keys[k]), walker.page_misses_of(keys[k]), turns));
        late++;
      end else if (answered_at[k] - accepted_at[k] > CASE7_LOOKUP_BOUND) begin
        report($sformatf("case7: lookup of key %h accepted at cycle %0d was answered after %0d cycles, beyond the bound of %0d walker latencies (%0d region and %0d page misses of the key)",
                         keys[k], accepted_at[k], answered_at[k] - accepted_at[k], CASE7_LOOKUP_BOUND / CASE7_WALK,
                         walker.region_misses_of(keys[k]), walker.page_misses_of(keys[k])));
      end else begin
        $display("case7: key %h answered %0d cycles after acceptance, %0d region and %0d page misses",
                 keys[k], answered_at[k] - accepted_at[k], walker.region_misses_of(keys[k]),
                 walker.page_misses_of(keys[k]));
      end
    end
    if (late == 0) begin
      drain("case7 trial");
    end
  endtask

  task automatic run_case7();
    int region_offsets[CASE7_TRIALS];
    int holds[CASE7_TRIALS];
    int late;
    cycle_limit = 20000;
    start_clean();

    // the region fill ahead of the page fill, right behind it, and right behind it with the replay held
    region_offsets = '{-4, 1, 1};
    holds = '{0, 0, 1};
    late = 0;
    /*verilator unroll_disable*/
    for (int trial = 0; trial < CASE7_TRIALS && late == 0; trial++) begin
      case7_trial(trial, region_offsets[trial], holds[trial], late);
    end

    // a livelocked block never drains, so the run ends here with its lookups counted as outstanding
    if (late == 0) begin
      check_counters("case7");
    end
    test_ended = 1'b1;
  endtask

  // lookups of one page fill's list, stale-marked while the list is replayed. The response queue is held full,
  // so that one reservation is freed at a time. The first replayed lookup meets a reregister of its key in
  // L2 to L6 and goes round the list again, the next one faults under the new registration and frees nothing
  // more, and the first then waits with the slot still owed to it. Two region fills of other sets are written
  // next, and a region fill of a third key of the set arrives while a page walk of the resident key protects
  // the other way. Whether that fill met a stale-marked lookup in some trial can only be seen inside the
  // block, so the protection monitor judges it.

  localparam int CASE8_TRIALS = 12;
  localparam int CASE8_WALK = 4000;
  localparam int CASE8_PAGE = 4;
  localparam int CASE8_QUEUE = 12;
  localparam int CASE8_FILL_LEAD = 24;
  localparam int CASE8_OTHER_SPACING = 32;
  localparam int CASE8_INCOMING = 80;
  localparam int CASE8_HOLD = 160;
  localparam int CASE8_LATE_WALK = 40;

  task automatic case8_trial(int trial, int command_offset);
    logic [31:0] filler_key;
    logic [31:0] resident_key;
    logic [31:0] listed_key;
    logic [31:0] incoming_key;
    logic [31:0] other_set_keys[2];
    logic [127:0] response;
    logic [63:0] fence;
    registration_t registration;
    logic [8:0] slot;
    logic [7:0] set;
    int start;
    int pulse;
    int waited;
    string change;
    string side;
    set = 8'h50 + 8'(trial);
    filler_key = 32'h7A00_0000 | 32'(set);
    resident_key = 32'h7B00_0000 | 32'(set);
    listed_key = 32'h7C00_0000 | 32'(set);
    incoming_key = 32'h7D00_0000 | 32'(set);
    other_set_keys[0] = 32'h7E00_0000 | 32'(8'hA0 + 8'(2 * trial));
    other_set_keys[1] = 32'h7E00_0000 | 32'(8'hA1 + 8'(2 * trial));
    define(filler_key, make_registration(1'b1, 52'h41_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
    define(resident_key, make_registration(1'b1, 52'h42_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
    define(listed_key, make_registration(1'b1, 52'h43_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
    define(incoming_key, make_registration(1'b1, 52'h44_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
    define(other_set_keys[0], make_registration(1'b1, 52'h45_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
    define(other_set_keys[1], make_registration(1'b1, 52'h46_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));

    // the resident key in way 1 and the listed key in way 0
    walker.set_latency(2, 6);
    lookup_serial(filler_key, page_of(filler_key, 1) + 64'h40, 24'd8, response);
    lookup_serial(resident_key, page_of(resident_key, 2) + 64'h40, 24'd8, response);
    command_serial(OPCODE_INVALIDATE, filler_key, scoreboard.current_registration(filler_key), fence);
    lookup_serial(listed_key, page_of(listed_key, 1) + 64'h40, 24'd8, response);
    slot = walker.last_miss.exists(listed_key) ? walker.last_miss[listed_key][15:7] : 9'h1FF;
    if (slot != {set, 1'b0}) begin
      report($sformatf("case8: listed key %h took slot %0d, expected slot %0d", listed_key, slot, {set, 1'b0}));
    end
    slot = walker.last_miss.exists(resident_key) ? walker.last_miss[resident_key][15:7] : 9'h1FF;
    if (slot != {set, 1'b1}) begin
      report($sformatf("case8: resident key %h took slot %0d, expected slot %0d", resident_key, slot, {set, 1'b1}));
    end
    wait_dead_list_empty();

    // walks held: a page of the resident key, one page of the listed key with two lookups waiting, and the
    // region misses of the incoming key and of the two keys of other sets
    walker.set_latency(CASE8_WALK, CASE8_WALK);
    lookups.push(resident_key, page_of(resident_key, 9) + 64'h40, 24'd8);
    lookups.push(listed_key, page_of(listed_key, CASE8_PAGE) + 64'h40, 24'd8);
    lookups.push(listed_key, page_of(listed_key, CASE8_PAGE) + 64'h80, 24'd8);
    lookups.push(incoming_key, page_of(incoming_key, 1) + 64'h40, 24'd8);
    lookups.push(other_set_keys[0], page_of(other_set_keys[0], 1) + 64'h40, 24'd8);
    lookups.push(other_set_keys[1], page_of(other_set_keys[1], 1) + 64'h40, 24'd8);
    waited = 0;
    while (walker.outstanding < 5 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (walker.outstanding != 5) begin
      report($sformatf("case8: %0d of 5 misses sent in set %02h", walker.outstanding, set));
    end

    // the response queue is filled with hits of the resident key and held
    responses.set_mode(READY_LOW);
    /*verilator unroll_disable*/
    for (int i = 0; i < CASE8_QUEUE; i++) begin
      lookups.push(resident_key, page_of(resident_key, 2) + 64'(8 * i), 24'd8);
    end
    waited = 0;
    while (lookups.idle() == 0 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(16);

    registration = scoreboard.current_registration(listed_key);
    if (trial % 2 == 0) begin
      registration.rights = 4'h6;
      change = "without remote write";
    end else begin
      registration.length = 35'd2;
      change = "two 4 KB units long";
    end
    start = cycle;
    pulse = start + CASE8_FILL_LEAD;
    walker.schedule(walker.find_entry(listed_key, 1, 24'(CASE8_PAGE)), start);
    void'(host.send(OPCODE_REREGISTER, listed_key, registration, pulse + command_offset));
    walker.schedule(walker.find_entry(other_set_keys[0], 0, 24'd0), pulse + CASE8_OTHER_SPACING);
    walker.schedule(walker.find_entry(other_set_keys[1], 0, 24'd0), pulse + 2 * CASE8_OTHER_SPACING);
    walker.schedule(walker.find_entry(incoming_key, 0, 24'd0), pulse + CASE8_INCOMING);
    walker.schedule(walker.find_entry(resident_key, 1, 24'd9), pulse + CASE8_HOLD + CASE8_LATE_WALK);

    // one response leaves at the pulse, and the queue is then held until every fill above has arrived
    wait_until_cycle(pulse);
    responses.set_mode(READY_ALWAYS);
    wait_cycles(1);
    responses.set_mode(READY_LOW);
    wait_until_cycle(pulse + CASE8_HOLD);
    responses.set_mode(READY_ALWAYS);
    wait_until_cycle(pulse + CASE8_HOLD + CASE8_LATE_WALK + 8);
    walker.set_latency(2, 6);
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      if (walker.pending_valid[i]) begin
        walker.schedule(i, cycle + 2);
      end
    end
    drain("case8 trial", 8000);

    side = "after";
    if (command_offset < 0) begin
      side = "before";
    end
    $display("case8: set %02h, reregister %s %0d cycles %s the pulse", set, change,
             (command_offset < 0) ? -command_offset : command_offset, side);
  endtask

  task automatic run_case8();
    cycle_limit = 60000;
    start_clean();
    /*verilator unroll_disable*/
    for (int trial = 0; trial < CASE8_TRIALS; trial++) begin
      case8_trial(trial, trial - 6);
    end
    check_counters("case8");
    test_ended = 1'b1;
  endtask

  // a region fill of key A lands in the invalid way while A's lookups wait for reservations behind a
  // response queue held full, and a page walk of the resident key protects the other way. Two region fills
  // of other sets are written next, and then the region fill of key B of the same set arrives. A's lookups
  // fault on bounds, so no page entry of A protects the way, and only the lookups of A's own list do. B
  // must wait until every lookup of A has read the region row again, or take the other way, which the
  // resident key's walk forbids. Either way no lookup of A or of the resident key misses the region twice.
  // The queue is released either at once or one response at a time.

  localparam int CASE9_TRIALS = 4;
  localparam int CASE9_WALK = 4000;
  localparam int CASE9_LOOKUPS = 10;
  localparam int CASE9_QUEUE = 12;
  localparam int CASE9_OTHER_SPACING = 32;
  localparam int CASE9_INCOMING = 96;
  localparam int CASE9_HOLD = 200;
  localparam int CASE9_PULSE = 12;
  localparam int CASE9_RESIDENT_WALK = 1500;

  task automatic case9_trial(int trial, logic pulsing);
    logic [31:0] filler_key;
    logic [31:0] resident_key;
    logic [31:0] first_key;
    logic [31:0] second_key;
    logic [31:0] other_set_keys[2];
    logic [127:0] response;
    logic [63:0] fence;
    logic [8:0] slot;
    logic [7:0] set;
    int resident_region_misses;
    int second_entry;
    int second_accepted;
    int first_answered;
    int start;
    int arrival;
    int waited;
    set = 8'h60 + 8'(trial);
    filler_key = 32'h8A00_0000 | 32'(set);
    resident_key = 32'h8B00_0000 | 32'(set);
    first_key = 32'h8C00_0000 | 32'(set);
    second_key = 32'h8D00_0000 | 32'(set);
    other_set_keys[0] = 32'h8E00_0000 | 32'(8'hB0 + 8'(2 * trial));
    other_set_keys[1] = 32'h8E00_0000 | 32'(8'hB1 + 8'(2 * trial));
    define(filler_key, make_registration(1'b1, 52'h51_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
    define(resident_key, make_registration(1'b1, 52'h52_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
    define(first_key, make_registration(1'b1, 52'h53_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
    define(second_key, make_registration(1'b1, 52'h54_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
    define(other_set_keys[0], make_registration(1'b1, 52'h55_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));
    define(other_set_keys[1], make_registration(1'b1, 52'h56_0000 + 52'(trial * 256), 35'd64, 3'd0, 4'h1));

    // the resident key in way 1 and way 0 invalid
    walker.set_latency(2, 6);
    lookup_serial(filler_key, page_of(filler_key, 1) + 64'h40, 24'd8, response);
    lookup_serial(resident_key, page_of(resident_key, 2) + 64'h40, 24'd8, response);
    command_serial(OPCODE_INVALIDATE, filler_key, scoreboard.current_registration(filler_key), fence);
    slot = walker.last_miss.exists(resident_key) ? walker.last_miss[resident_key][15:7] : 9'h1FF;
    if (slot != {set, 1'b1}) begin
      report($sformatf("case9: resident key %h took slot %0d, expected slot %0d", resident_key, slot, {set, 1'b1}));
    end
    wait_dead_list_empty();
    resident_region_misses = walker.region_misses_of(resident_key);

    // walks held: a page of the resident key, and the region misses of both keys of the set and of the two
    // keys of other sets. The lookups of the first key lie past the end of its region.
    walker.set_latency(CASE9_WALK, CASE9_WALK);
    lookups.push(resident_key, page_of(resident_key, 9) + 64'h40, 24'd8);
    /*verilator unroll_disable*/
    for (int i = 0; i < CASE9_LOOKUPS; i++) begin
      lookups.push(first_key, page_of(first_key, 64 + i) + 64'h40, 24'd8);
    end
    lookups.push(second_key, page_of(second_key, 1) + 64'h40, 24'd8);
    lookups.push(other_set_keys[0], page_of(other_set_keys[0], 1) + 64'h40, 24'd8);
    lookups.push(other_set_keys[1], page_of(other_set_keys[1], 1) + 64'h40, 24'd8);
    waited = 0;
    while (walker.outstanding < 5 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    if (walker.outstanding != 5) begin
      report($sformatf("case9: %0d of 5 misses sent in set %02h", walker.outstanding, set));
    end
    walker.set_latency(2, 6);

    // the response queue is filled with hits of the resident key and held
    responses.set_mode(READY_LOW);
    /*verilator unroll_disable*/
    for (int i = 0; i < CASE9_QUEUE; i++) begin
      lookups.push(resident_key, page_of(resident_key, 2) + 64'(8 * i), 24'd8);
    end
    waited = 0;
    while (lookups.idle() == 0 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(16);

    start = cycle;
    arrival = start + CASE9_INCOMING;
    second_entry = walker.find_entry(second_key, 0, 24'd0);
    walker.schedule(walker.find_entry(first_key, 0, 24'd0), start);
    walker.schedule(walker.find_entry(other_set_keys[0], 0, 24'd0), start + CASE9_OTHER_SPACING);
    walker.schedule(walker.find_entry(other_set_keys[1], 0, 24'd0), start + 2 * CASE9_OTHER_SPACING);
    walker.schedule(second_entry, arrival);
    walker.schedule(walker.find_entry(resident_key, 1, 24'd9), start + CASE9_RESIDENT_WALK);

    // the queue is released at once after the hold, or one response every few cycles
    second_accepted = -1;
    first_answered = -1;
    while (cycle < start + CASE9_RESIDENT_WALK) begin
      @(negedge clk);
      if (fill_valid && fill_ready && !fill_data[0] && int'(fill_data[6:1]) == second_entry && second_accepted < 0) begin
        second_accepted = cycle;
      end
      if (first_answered < 0 && scoreboard.key_outstanding(first_key) == 0) begin
        first_answered = cycle;
      end
      if (cycle >= arrival + CASE9_HOLD) begin
        responses.set_mode(READY_ALWAYS);
      end else if (pulsing && cycle > arrival + 16 && (cycle - arrival) % CASE9_PULSE == 0) begin
        responses.set_mode(READY_ALWAYS);
      end else begin
        responses.set_mode(READY_LOW);
      end
    end
    responses.set_mode(READY_ALWAYS);
    walker.set_latency(2, 6);
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      if (walker.pending_valid[i]) begin
        walker.schedule(i, cycle + 2);
      end
    end
    drain("case9 trial", 8000);

    // the trial counts only if the second key's fill arrived while lookups of the first were still waiting
    slot = walker.last_miss.exists(second_key) ? walker.last_miss[second_key][15:7] : 9'h1FF;
    if (second_accepted < 0) begin
      report($sformatf("case9: the region fill of key %h was not accepted", second_key));
    end else if (first_answered >= 0 && first_answered <= second_accepted) begin
      report($sformatf("case9: every lookup of key %h was answered at cycle %0d, before the region fill of key %h arrived at cycle %0d",
                       first_key, first_answered, second_key, second_accepted));
    end
    if (walker.region_misses_of(first_key) != 1) begin
      report($sformatf("case9: key %h missed the region %0d times, so the fill of key %h took its way while its lookups were replayed",
                       first_key, walker.region_misses_of(first_key), second_key));
    end
    if (walker.region_misses_of(resident_key) != resident_region_misses) begin
      report($sformatf("case9: resident key %h missed the region %0d more times, so the fill of key %h took its way during its page walk",
                       resident_key, walker.region_misses_of(resident_key) - resident_region_misses, second_key));
    end
    $display("case9: set %02h, queue %s, fill of key %h accepted at cycle %0d, lookups of key %h answered by cycle %0d, key %h in slot %0d",
             set, pulsing ? "released one response at a time" : "held and released at once", second_key,
             second_accepted - start, first_key, first_answered - start, second_key, slot);
  endtask

  task automatic run_case9();
    cycle_limit = 40000;
    start_clean();
    /*verilator unroll_disable*/
    for (int trial = 0; trial < CASE9_TRIALS; trial++) begin
      case9_trial(trial, trial % 2 == 1);
    end
    check_counters("case9");
    test_ended = 1'b1;
  endtask

  // five keys of one region set, each with one lookup of a new page outstanding at all times and walks of
  // 600 cycles, so that their region fills keep meeting a set whose two ways are protected

  localparam int COLLIDE_WALK = 600;
  localparam int COLLIDE_SPACING = 240;
  localparam int COLLIDE_KEYS = 5;
  localparam int COLLIDE_CYCLES = 120000;
  localparam int COLLIDE_COMMAND = 1500;
  localparam int COLLIDE_ANSWERS = 20;
  localparam int LOOKUP_BOUND = 12 * COLLIDE_WALK;

  // the contended keys of collide_sustained and cross_set in region set 5C, and of the second set of
  // two_sets in region set 48
  function automatic logic [31:0] define_contended_key(int index, int set_index = 0);
    logic [31:0] key;
    logic [31:0] set;
    set = (set_index == 0) ? 32'h5C : 32'h48;
    key = (32'h6500_0000 + (32'(set_index) << 24) + (32'(index) << 20)) | set;
    define(key, make_registration(1'b1, 52'h20_0000 * 52'(index + 1 + 4 * set_index), 35'd1024, 3'd0, 4'h1));
    return key;
  endfunction

  task automatic run_collide_sustained();
    logic [31:0] keys[COLLIDE_KEYS];
    logic [31:0] command_key;
    int next_page[COLLIDE_KEYS];
    int accepted_at[COLLIDE_KEYS];
    int answered[COLLIDE_KEYS];
    int drained[COLLIDE_KEYS];
    int longest[COLLIDE_KEYS];
    logic late[COLLIDE_KEYS];
    int start;
    int window_end;
    int deadline;
    int waiting;
    int commands_before;
    int command_at;
    int fence_at;
    string waiting_text;
    cycle_limit = COLLIDE_CYCLES + LOOKUP_BOUND + 4000;
    start_clean();
    /*verilator unroll_disable*/
    for (int i = 0; i < COLLIDE_KEYS; i++) begin
      keys[i] = define_contended_key(i);
    end
    command_key = 32'h6560_005D;
    define(command_key, make_registration(1'b1, 52'h80_0000, 35'd64, 3'd0, 4'h1));
    walker.set_latency(COLLIDE_WALK, COLLIDE_WALK);

    // first lookups one spacing apart, and the reregister of a key of another set
    start = cycle + 8;
    /*verilator unroll_disable*/
    for (int i = 0; i < COLLIDE_KEYS; i++) begin
      lookups.push(keys[i], page_of(keys[i], 1) + 64'h40, 24'd8, start + i * COLLIDE_SPACING);
      next_page[i] = 2;
      accepted_at[i] = -1;
      answered[i] = 0;
      drained[i] = 0;
      longest[i] = 0;
      late[i] = 1'b0;
    end
    commands_before = scoreboard.commands;
    void'(host.send(OPCODE_REREGISTER, command_key, moved_registration(command_key, 52'h100), start + COLLIDE_COMMAND));

    // each answer offers the key's next page at once, until the window ends and the last lookups drain
    window_end = start + COLLIDE_CYCLES;
    deadline = window_end + LOOKUP_BOUND + 1000;
    command_at = -1;
    fence_at = -1;
    while (cycle < deadline) begin
      @(negedge clk);
      waiting = 0;
      for (int i = 0; i < COLLIDE_KEYS; i++) begin
        if (accepted_at[i] < 0 && scoreboard.key_outstanding(keys[i]) != 0) begin
          accepted_at[i] = cycle - 1;
        end else if (accepted_at[i] >= 0 && scoreboard.key_outstanding(keys[i]) == 0) begin
          if (cycle - 1 < window_end) begin
            answered[i]++;
          end else begin
            drained[i]++;
          end
          if (cycle - 1 - accepted_at[i] > longest[i]) begin
            longest[i] = cycle - 1 - accepted_at[i];
          end
          accepted_at[i] = -1;
          late[i] = 1'b0;
          if (cycle < window_end) begin
            lookups.push(keys[i], page_of(keys[i], next_page[i]) + 64'h40, 24'd8);
            next_page[i]++;
          end
        end
        if (accepted_at[i] >= 0 && cycle - 1 - accepted_at[i] > LOOKUP_BOUND && !late[i]) begin
          late[i] = 1'b1;
          report($sformatf("collide_sustained: lookup of key %h accepted at cycle %0d has no response after %0d cycles, the bound of %0d walker latencies (%0d lookups of the key answered, %0d region and %0d page misses so far)",
                           keys[i], accepted_at[i], cycle - 1 - accepted_at[i], LOOKUP_BOUND / COLLIDE_WALK,
                           answered[i], walker.region_misses_of(keys[i]), walker.page_misses_of(keys[i])));
        end
        if (accepted_at[i] >= 0) begin
          waiting++;
        end
      end
      if (command_at < 0 && scoreboard.commands != commands_before) begin
        command_at = scoreboard.command_accept;
      end
      if (fence_at < 0 && command_at >= 0 && scoreboard.fence_seen) begin
        fence_at = scoreboard.fence_first;
      end
      if (cycle >= window_end && waiting == 0 && lookups.idle() != 0) begin
        break;
      end
    end

    /*verilator unroll_disable*/
    for (int i = 0; i < COLLIDE_KEYS; i++) begin
      if (accepted_at[i] >= 0 && cycle - 1 - accepted_at[i] > longest[i]) begin
        longest[i] = cycle - 1 - accepted_at[i];
      end
      waiting_text = "";
      if (accepted_at[i] >= 0) begin
        waiting_text = " (still waiting)";
      end
      $display("collide_sustained: key %h answered %0d lookups in the window and %0d after it, longest wait %0d cycles%s, %0d region and %0d page misses",
               keys[i], answered[i], drained[i], longest[i], waiting_text, walker.region_misses_of(keys[i]),
               walker.page_misses_of(keys[i]));
      if (answered[i] < COLLIDE_ANSWERS) begin
        report($sformatf("collide_sustained: key %h answered %0d lookups in the %0d cycles of the window, fewer than %0d",
                         keys[i], answered[i], COLLIDE_CYCLES, COLLIDE_ANSWERS));
      end
    end
    if (command_at < 0) begin
      report($sformatf("collide_sustained: the reregister of key %h was not accepted", command_key));
    end else if (fence_at < 0) begin
      report($sformatf("collide_sustained: the fence of the reregister of key %h accepted at cycle %0d was never presented",
                       command_key, command_at));
    end else begin
      $display("collide_sustained: reregister of key %h accepted %0d cycles after the start, fence presented %0d cycles later",
               command_key, command_at - start, fence_at - command_at);
    end

    // a lookup that still waits at the deadline ends the run outstanding, and the counters are read only
    // once every lookup has been answered
    if (scoreboard.outstanding == 0) begin
      walker.set_latency(2, 6);
      check_counters("collide_sustained");
    end
    test_ended = 1'b1;
  endtask

  // four keys of one region set, or of each of two sets, each key with three lookups of new pages in flight
  // and walks of 600 cycles, so that their region fills keep finding both ways protected, and single
  // lookups of 24 keys of other sets, one spacing apart

  localparam int CROSS_WALK = 600;
  localparam int CROSS_KEYS = 4;
  localparam int CROSS_DEPTH = 3;
  localparam int CROSS_SINGLES = 24;
  localparam int CROSS_SPACING = 3000;
  localparam int CROSS_FIRST_SINGLE = 8000;
  localparam int CROSS_CYCLES = CROSS_FIRST_SINGLE + CROSS_SINGLES * CROSS_SPACING + 4000;
  localparam int CROSS_BOUND = 4 * CROSS_WALK;
  localparam int CROSS_CONTENDED_BOUND = 12 * CROSS_WALK;
  localparam int CROSS_ANSWERS = 50;

  // the second set of two_sets starts half a spacing after the first, and its window ends one
  // contended bound and a margin after the last single lookup
  localparam int TWO_SETS_OFFSET = COLLIDE_SPACING / 2;
  localparam int TWO_SETS_CYCLES = CROSS_FIRST_SINGLE + (CROSS_SINGLES - 1) * CROSS_SPACING + CROSS_CONTENDED_BOUND
                                   + 1000;

  task automatic run_contended_sets(string name, int sets, int cycles);
    logic [31:0] keys[2 * CROSS_KEYS];
    int first_lookup[2 * CROSS_KEYS];
    logic [31:0] singles[CROSS_SINGLES];
    logic live_before[256];
    logic [31:0] key_before[256];
    int accept_before[256];
    int pushed[2 * CROSS_KEYS];
    int answered[2 * CROSS_KEYS];
    int longest[2 * CROSS_KEYS];
    logic late[2 * CROSS_KEYS];
    int single_accept[CROSS_SINGLES];
    int single_wait[CROSS_SINGLES];
    logic single_late[CROSS_SINGLES];
    logic [31:0] key;
    int contended;
    int start;
    int window_end;
    int age;
    int worst;
    cycle_limit = cycles + 30000;
    start_clean();
    contended = sets * CROSS_KEYS;
    /*verilator unroll_disable*/
    for (int i = 0; i < contended; i++) begin
      if (i < CROSS_KEYS) begin
        keys[i] = define_contended_key(i);
        first_lookup[i] = i * COLLIDE_SPACING;
      end else begin
        keys[i] = define_contended_key(i - CROSS_KEYS, 1);
        first_lookup[i] = TWO_SETS_OFFSET + (i - CROSS_KEYS) * COLLIDE_SPACING;
      end
      pushed[i] = 0;
      answered[i] = 0;
      longest[i] = 0;
      late[i] = 1'b0;
    end
    /*verilator unroll_disable*/
    for (int j = 0; j < CROSS_SINGLES; j++) begin
      singles[j] = (32'h7100_0000 + (32'(j) << 20)) | (32'h10 + 32'(j));
      define(singles[j], make_registration(1'b1, 52'h90_0000 + 52'h1000 * 52'(j), 35'd64, 3'd0, 4'h1));
      single_accept[j] = -1;
      single_wait[j] = -1;
      single_late[j] = 1'b0;
    end
    for (int tag = 0; tag < 256; tag++) begin
      live_before[tag] = 1'b0;
      key_before[tag] = '0;
      accept_before[tag] = 0;
    end
    walker.set_latency(CROSS_WALK, CROSS_WALK);

    // each contended key offers its next page whenever fewer than three of its lookups are in flight, and
    // the single lookups come one spacing apart
    start = cycle + 8;
    window_end = start + cycles;
    while (cycle < window_end) begin
      @(negedge clk);
      /*verilator unroll_disable*/
      for (int i = 0; i < contended; i++) begin
        if (cycle >= start + first_lookup[i] && pushed[i] - answered[i] < CROSS_DEPTH) begin
          pushed[i]++;
          lookups.push(keys[i], page_of(keys[i], 1 + pushed[i] % 1000) + 64'h40, 24'd8);
        end
      end
      if (cycle >= start + CROSS_FIRST_SINGLE && (cycle - start - CROSS_FIRST_SINGLE) % CROSS_SPACING == 0
          && (cycle - start - CROSS_FIRST_SINGLE) / CROSS_SPACING < CROSS_SINGLES) begin
        lookups.push(singles[(cycle - start - CROSS_FIRST_SINGLE) / CROSS_SPACING],
                     page_of(singles[(cycle - start - CROSS_FIRST_SINGLE) / CROSS_SPACING], 1) + 64'h40, 24'd8);
      end

      // answers and waits, from the scoreboard's outstanding lookups
      /*verilator unroll_disable*/
      for (int tag = 0; tag < 256; tag++) begin
        if (live_before[tag] && (!scoreboard.lookup_live[tag] || scoreboard.lookup_accept[tag] != accept_before[tag])) begin
          age = cycle - 1 - accept_before[tag];
          for (int i = 0; i < contended; i++) begin
            if (key_before[tag] == keys[i]) begin
              answered[i]++;
              longest[i] = (age > longest[i]) ? age : longest[i];
            end
          end
          for (int j = 0; j < CROSS_SINGLES; j++) begin
            if (key_before[tag] == singles[j]) begin
              single_wait[j] = age;
            end
          end
        end
        live_before[tag] = scoreboard.lookup_live[tag];
        key_before[tag] = scoreboard.lookup_request[tag][31:0];
        accept_before[tag] = scoreboard.lookup_accept[tag];
        if (scoreboard.lookup_live[tag]) begin
          key = key_before[tag];
          age = cycle - 1 - accept_before[tag];
          for (int i = 0; i < contended; i++) begin
            if (key == keys[i] && age > CROSS_CONTENDED_BOUND && !late[i]) begin
              late[i] = 1'b1;
              report($sformatf("%s: lookup of contended key %h accepted at cycle %0d has no response after %0d cycles, the bound of %0d walker latencies (%0d lookups of the key answered, %0d region and %0d page misses so far)",
                               name, key, accept_before[tag], age, CROSS_CONTENDED_BOUND / CROSS_WALK, answered[i],
                               walker.region_misses_of(key), walker.page_misses_of(key)));
            end
          end
          for (int j = 0; j < CROSS_SINGLES; j++) begin
            if (key == singles[j]) begin
              single_accept[j] = accept_before[tag];
              if (age > CROSS_BOUND && !single_late[j]) begin
                single_late[j] = 1'b1;
                report($sformatf("%s: lookup of key %h (set %02h) accepted at cycle %0d has no response after %0d cycles, the bound of %0d walker latencies (%0d region misses so far)",
                                 name, key, key[7:0], accept_before[tag], age, CROSS_BOUND / CROSS_WALK,
                                 walker.region_misses_of(key)));
              end
            end
          end
        end
      end
    end

    // each single key is answered within its bound and walks its region once
    worst = 0;
    /*verilator unroll_disable*/
    for (int j = 0; j < CROSS_SINGLES; j++) begin
      $display("%s: key %h (set %02h) accepted %0d cycles after the start, answered after %0d cycles, %0d region misses",
               name, singles[j], singles[j][7:0], single_accept[j] - start, single_wait[j],
               walker.region_misses_of(singles[j]));
      if (single_wait[j] < 0) begin
        report($sformatf("%s: the lookup of key %h (set %02h) was not answered in the window", name, singles[j],
                         singles[j][7:0]));
      end else if (single_wait[j] > CROSS_BOUND && !single_late[j]) begin
        report($sformatf("%s: the lookup of key %h (set %02h) was answered after %0d cycles, more than %0d walker latencies",
                         name, singles[j], singles[j][7:0], single_wait[j], CROSS_BOUND / CROSS_WALK));
      end
      if (walker.region_misses_of(singles[j]) != 1) begin
        report($sformatf("%s: key %h (set %02h) walked its region %0d times, not once", name, singles[j],
                         singles[j][7:0], walker.region_misses_of(singles[j])));
      end
      if (single_wait[j] > worst) begin
        worst = single_wait[j];
      end
    end
    $display("%s: the longest wait of a single lookup was %0d cycles", name, worst);

    // the contended keys keep answering
    /*verilator unroll_disable*/
    for (int i = 0; i < contended; i++) begin
      $display("%s: contended key %h answered %0d lookups, longest wait %0d cycles, %0d region and %0d page misses",
               name, keys[i], answered[i], longest[i], walker.region_misses_of(keys[i]),
               walker.page_misses_of(keys[i]));
      if (answered[i] < CROSS_ANSWERS) begin
        report($sformatf("%s: contended key %h answered %0d lookups in the %0d cycles of the window, fewer than %0d",
                         name, keys[i], answered[i], cycles, CROSS_ANSWERS));
      end
    end

    lookups.clear_requests();
    walker.set_latency(2, 6);
    drain(name, 20000);
    check_counters(name);
    test_ended = 1'b1;
  endtask

  task automatic run_cross_set();
    run_contended_sets("cross_set", 1, CROSS_CYCLES);
  endtask

  // the single keys are held to the bounds of cross_set while the held fill of one contended set waits
  // beside the parked fill of the other
  task automatic run_two_sets();
    run_contended_sets("two_sets", 2, TWO_SETS_CYCLES);
  endtask

  // fills that a command makes stale after the fill port has taken them, each counted once in STALE_FILLS

  localparam int STALE_PAGE_FIRST = 7;
  localparam int STALE_PAGE_LAST = 13;
  localparam int STALE_COMMAND_FIRST = -1;
  localparam int STALE_COMMAND_LAST = 15;
  localparam int STALE_PORT_FIRST = -3;
  localparam int STALE_PORT_NEAR = 16;
  localparam int STALE_PORT_TRIALS = 20;

  task automatic read_stale_fills(output int count);
    logic [31:0] data;
    logic error;
    register_read(ADDRESS_STALE_FILLS, data, error);
    if (error) begin
      report("STALE_FILLS read completed with slverr");
    end
    count = int'(data);
  endtask

  // the edge at which the fill port takes the fill of an entry
  task automatic wait_fill_taken(int index, logic page, int limit, output int taken);
    int start;
    start = cycle;
    taken = -1;
    while (taken < 0 && cycle - start < limit) begin
      @(negedge clk);
      if (fill_valid && fill_ready && fill_data[0] == page && int'(fill_data[6:1]) == index) begin
        taken = cycle;
      end
    end
  endtask

  task automatic wait_walks(logic [31:0] key, int kind, int count);
    int start;
    string kind_text;
    kind_text = "region";
    if (kind != 0) begin
      kind_text = "page";
    end
    start = cycle;
    while (walker.entries_for(key, kind) < count && cycle - start < 400) begin
      @(negedge clk);
    end
    if (walker.entries_for(key, kind) < count) begin
      report($sformatf("%0d of %0d %s misses of key %h reached the walker", walker.entries_for(key, kind),
                       count, kind_text, key));
    end
  endtask

  // a key of the given region set, over 64 pages of 4 KB
  function automatic logic [31:0] define_in_set(logic [7:0] prefix, logic [7:0] set, logic [51:0] base);
    logic [31:0] key;
    key = {prefix, 16'd0, set};
    define(key, make_registration(1'b1, base, 35'd64, 3'd0, 4'h1));
    return key;
  endfunction

  // the first two keys resident in both ways of the set, then the page walks of both and the region walks of
  // the other keys held at the walker
  task automatic protect_set(logic [7:0] set, logic [31:0] keys[$]);
    logic [127:0] response;
    logic [8:0] first_slot;
    logic [8:0] second_slot;
    lookup_serial(keys[0], page_of(keys[0], 1) + 64'h40, 24'd8, response);
    lookup_serial(keys[1], page_of(keys[1], 1) + 64'h40, 24'd8, response);
    first_slot = walker.last_miss.exists(keys[0]) ? walker.last_miss[keys[0]][15:7] : 9'h1FF;
    second_slot = walker.last_miss.exists(keys[1]) ? walker.last_miss[keys[1]][15:7] : 9'h1FF;
    if (first_slot[8:1] != set || second_slot[8:1] != set || first_slot == second_slot) begin
      report($sformatf("stale_counts: keys %h and %h took slots %0d and %0d, not both ways of set %02h", keys[0],
                       keys[1], first_slot, second_slot, set));
    end

    // all walks held before the first lookup
    foreach (keys[i]) begin
      walker.hold_key(keys[i]);
    end
    foreach (keys[i]) begin
      lookups.push(keys[i], page_of(keys[i], (i < 2) ? 5 : 2) + 64'h40, 24'd8);
    end
    foreach (keys[i]) begin
      wait_walks(keys[i], (i < 2) ? 1 : 0, 1);
    end
  endtask

  // the region walk of a key that is not resident, held at the walker
  task automatic hold_region_walk(logic [31:0] key);
    walker.hold_key(key);
    lookups.push(key, page_of(key, 2) + 64'h40, 24'd8);
    wait_walks(key, 0, 1);
  endtask

  // the entry of the key's held region walk, and the counts that its fill is judged against
  task automatic read_before_fill(logic [31:0] key, output int entry, output int stale_before,
                                  output int region_misses_before);
    entry = walker.find_entry(key, 0, 24'd0);
    read_stale_fills(stale_before);
    region_misses_before = walker.region_misses_of(key);
  endtask

  // once drained, exactly one more region walk of the key and one more stale fill
  task automatic expect_one_stale(string where, logic [31:0] key, int region_misses_before, int stale_before,
                                  string walk_text, string fill_text, output int stale_after);
    drain(where);
    read_stale_fills(stale_after);
    if (walker.region_misses_of(key) - region_misses_before != 1) begin
      report($sformatf("stale_counts: key %h walked its region %0d more times %s, expected once", key,
                       walker.region_misses_of(key) - region_misses_before, walk_text));
    end
    if (stale_after - stale_before != 1) begin
      report($sformatf("stale_counts: STALE_FILLS went from %0d to %0d around %s, expected one more", stale_before,
                       stale_after, fill_text));
    end
  endtask

  // two keys resident in a set, each with a page walk held, so that the region fill of a third key is taken
  // and held, and a command then names the third key
  task automatic stale_held_region(int trial, logic [3:0] opcode);
    logic [31:0] first_key;
    logic [31:0] second_key;
    logic [31:0] held_key;
    logic [7:0] set;
    int entry;
    int taken;
    int fences_before;
    int region_misses_before;
    int stale_before;
    int stale_after;
    string command_text;
    command_text = "a reregister";
    if (opcode == OPCODE_INVALIDATE) begin
      command_text = "an invalidate";
    end
    set = 8'hC0 + 8'(trial);
    first_key = define_in_set(8'h91, set, 52'h61_0000 + 52'(trial * 256));
    second_key = define_in_set(8'h92, set, 52'h62_0000 + 52'(trial * 256));
    held_key = define_in_set(8'h93, set, 52'h63_0000 + 52'(trial * 256));
    walker.set_latency(2, 6);
    protect_set(set, '{first_key, second_key, held_key});
    read_before_fill(held_key, entry, stale_before, region_misses_before);

    walker.release_key(held_key);
    wait_fill_taken(entry, 1'b0, 200, taken);
    if (taken < 0) begin
      report($sformatf("stale_counts: the region fill of key %h was not taken", held_key));
    end
    wait_cycles(24);
    if (scoreboard.key_outstanding(held_key) == 0) begin
      report($sformatf("stale_counts: key %h was answered from a region fill taken while both ways of set %02h were protected",
                       held_key, set));
    end

    // the command is taken while the fill is held, and the page walks end after it
    fences_before = scoreboard.fences;
    void'(host.send(opcode, held_key, moved_registration(held_key, 52'h200)));
    wait_fence(fences_before, 4000);
    if (scoreboard.key_outstanding(held_key) == 0) begin
      report($sformatf("stale_counts: key %h was answered before the fence of %s of it, from the registration walked",
                       held_key, command_text));
    end
    walker.release_key(first_key);
    walker.release_key(second_key);
    expect_one_stale("stale_counts held region fill", held_key, region_misses_before, stale_before,
                     $sformatf("after its held region fill met %s", command_text),
                     $sformatf("a held region fill dropped by %s", command_text), stale_after);
    $display("stale_counts: set %02h, region fill held with both ways protected, then %s of its key: STALE_FILLS %0d to %0d, %0d more region walks",
             set, command_text, stale_before, stale_after, walker.region_misses_of(held_key) - region_misses_before);
  endtask

  // a region fill of a key that is not resident, taken one cycle before a reregister of the key, and a
  // region fill taken after the fence of a reregister
  task automatic stale_racing_region();
    logic [31:0] racing_key;
    logic [31:0] late_key;
    int entry;
    int start;
    int taken;
    int commands_before;
    int fences_before;
    int region_misses_before;
    int stale_before;
    int stale_after;
    racing_key = define_in_set(8'h94, 8'hC4, 52'h64_0000);
    late_key = define_in_set(8'h95, 8'hC5, 52'h65_0000);
    walker.set_latency(2, 6);

    // a command that follows a quiet spell is taken one cycle after cmd_valid rises, and a fill at once
    hold_region_walk(racing_key);
    read_before_fill(racing_key, entry, stale_before, region_misses_before);
    commands_before = scoreboard.commands;
    start = cycle + 4;
    walker.schedule(entry, start);
    walker.release_key(racing_key);
    void'(host.send(OPCODE_REREGISTER, racing_key, moved_registration(racing_key, 52'h300), start));
    wait_fill_taken(entry, 1'b0, 100, taken);
    while (scoreboard.commands == commands_before && cycle - start < 100) begin
      @(negedge clk);
    end
    if (taken < 0 || scoreboard.commands == commands_before || scoreboard.command_accept - taken != 1) begin
      report($sformatf("stale_counts: the region fill of key %h was taken at cycle %0d and its reregister at cycle %0d, not one cycle apart",
                       racing_key, taken, scoreboard.command_accept));
    end
    expect_one_stale("stale_counts racing region fill", racing_key, region_misses_before, stale_before,
                     "after its region fill was taken one cycle before a reregister",
                     "a region fill taken one cycle before a reregister of its key", stale_after);
    $display("stale_counts: region fill taken one cycle before a reregister of its key: STALE_FILLS %0d to %0d, %0d more region walks",
             stale_before, stale_after, walker.region_misses_of(racing_key) - region_misses_before);

    // the walk is held past the fence
    hold_region_walk(late_key);
    read_before_fill(late_key, entry, stale_before, region_misses_before);
    fences_before = scoreboard.fences;
    void'(host.send(OPCODE_REREGISTER, late_key, moved_registration(late_key, 52'h300)));
    wait_fence(fences_before, 4000);
    walker.release_key(late_key);
    wait_fill_taken(entry, 1'b0, 200, taken);
    if (taken < 0 || taken <= scoreboard.fence_first) begin
      report($sformatf("stale_counts: the region fill of key %h was taken at cycle %0d, not after the fence at cycle %0d",
                       late_key, taken, scoreboard.fence_first));
    end
    expect_one_stale("stale_counts late region fill", late_key, region_misses_before, stale_before,
                     "after its region fill came behind the fence",
                     "a region fill taken after the fence of a reregister of its key", stale_after);
    $display("stale_counts: region fill taken after the fence of a reregister of its key: STALE_FILLS %0d to %0d",
             stale_before, stale_after);
  endtask

  // page walks of two resident keys protect both ways of the set, so the region fill of a third key waits in
  // the engine, and the region fill of a fourth key that the port takes behind it is dropped
  // first cycle after the edge that follows a fill's transfer in which fill_ready is high, or -1
  task automatic wait_port_free(int taken, int limit, output int port_free);
    @(negedge clk);
    port_free = -1;
    while (port_free < 0 && cycle - taken < limit) begin
      if (fill_ready) begin
        port_free = cycle;
      end else begin
        @(negedge clk);
      end
    end
  endtask

  task automatic stale_dropped_region(int trial, int gap, logic with_command, logic [3:0] opcode,
                                      int command_offset, output int command_after, output int port_busy);
    logic [31:0] first_key;
    logic [31:0] second_key;
    logic [31:0] held_key;
    logic [31:0] behind_key;
    logic [7:0] set;
    int held_entry;
    int behind_entry;
    int held_taken;
    int behind_taken;
    int port_free;
    int start;
    int settle;
    int commands_before;
    int fences_before;
    int accepted;
    int region_misses_before;
    int walks;
    int stale_before;
    int stale_after;
    int added;
    logic held_waiting;
    logic behind_waiting;
    string command_text;
    set = 8'hE0 + 8'(trial);
    first_key = define_in_set(8'h9A, set, 52'h68_0000 + 52'(trial * 256));
    second_key = define_in_set(8'h9B, set, 52'h69_0000 + 52'(trial * 256));
    held_key = define_in_set(8'h9C, set, 52'h6A_0000 + 52'(trial * 256));
    behind_key = define_in_set(8'h9D, set, 52'h6B_0000 + 52'(trial * 256));
    walker.set_latency(2, 6);
    wait_dead_list_empty();
    protect_set(set, '{first_key, second_key, held_key, behind_key});
    held_entry = walker.find_entry(held_key, 0, 24'd0);
    read_before_fill(behind_key, behind_entry, stale_before, region_misses_before);

    // both region fills released, and the command placed around the second
    settle = walker.command_settle;
    walker.command_settle = 0;
    commands_before = scoreboard.commands;
    fences_before = scoreboard.fences;
    start = cycle + 8;
    walker.schedule(held_entry, start);
    walker.schedule(behind_entry, start + gap);
    if (with_command) begin
      void'(host.send(opcode, behind_key, moved_registration(behind_key, 52'h400), start + gap + command_offset));
    end
    walker.release_key(held_key);
    walker.release_key(behind_key);
    wait_fill_taken(held_entry, 1'b0, 200, held_taken);
    wait_fill_taken(behind_entry, 1'b0, 200, behind_taken);

    // the fourth key's next region walk is held until the first fill has been written, since it would be
    // dropped as well
    walker.hold_key(behind_key);
    wait_port_free(behind_taken, 100, port_free);
    accepted = -1;
    if (with_command) begin
      while (scoreboard.commands == commands_before && cycle - start < 200) begin
        @(negedge clk);
      end
      if (scoreboard.commands != commands_before) begin
        accepted = scoreboard.command_accept;
      end
      wait_fence(fences_before, 4000);
    end
    walker.command_settle = settle;
    while (walker.region_misses_of(behind_key) == region_misses_before && cycle - behind_taken < 400) begin
      @(negedge clk);
    end
    held_waiting = scoreboard.key_outstanding(held_key) != 0;
    behind_waiting = scoreboard.key_outstanding(behind_key) != 0;

    // the page walks end, the first fill is written, and only then is the fourth key walked again
    walker.release_key(first_key);
    walker.release_key(second_key);
    wait_key_done(held_key);
    walker.release_key(behind_key);
    drain("stale_counts region fill behind a held one");
    read_stale_fills(stale_after);
    walks = walker.region_misses_of(behind_key) - region_misses_before;

    command_text = "no command";
    if (with_command) begin
      command_text = "a reregister";
      if (opcode == OPCODE_INVALIDATE) begin
        command_text = "an invalidate";
      end
      command_text = $sformatf("%s of its key taken %0d cycles after it", command_text, accepted - behind_taken);
    end
    if (held_taken < 0 || behind_taken < 0 || port_free < 0 || (with_command && accepted < 0)) begin
      report($sformatf("stale_counts: set %02h, region fills taken at cycles %0d and %0d, port ready again at %0d, command taken at %0d",
                       set, held_taken, behind_taken, port_free, accepted));
    end
    if (!held_waiting || !behind_waiting) begin
      report($sformatf("stale_counts: set %02h, keys %h and %h had %0d and %0d lookups waiting when the second walked its region again, expected both waiting",
                       set, held_key, behind_key, scoreboard.key_outstanding(held_key),
                       scoreboard.key_outstanding(behind_key)));
    end
    command_after = accepted - behind_taken;
    port_busy = port_free - behind_taken;
    added = stale_after - stale_before;
    if (!with_command && (added != 0 || walks != 1)) begin
      report($sformatf("stale_counts: STALE_FILLS went from %0d to %0d and key %h walked its region %0d more times around a region fill dropped behind a held one with no command on its key, expected no change and one walk",
                       stale_before, stale_after, behind_key, walks));
    end

    // a command taken after the transfer can find the fill already dropped behind the held one, which the
    // ports do not show, so the count may then stay unchanged. The command can also mark the entry of the
    // key's next walk, whose fill is then counted and walked once more, but it never counts both.
    if (with_command && command_after <= 0 && (added != 1 || walks != 1)) begin
      report($sformatf("stale_counts: STALE_FILLS went from %0d to %0d and key %h walked its region %0d more times around a region fill taken behind a held one with %s, expected one more and one walk",
                       stale_before, stale_after, behind_key, walks, command_text));
    end
    if (with_command && command_after > 0 && (added < walks - 1 || added > 1 || walks < 1 || walks > 2)) begin
      report($sformatf("stale_counts: STALE_FILLS went from %0d to %0d and key %h walked its region %0d more times around a region fill taken behind a held one with %s, expected at most one more, and one more for a second walk",
                       stale_before, stale_after, behind_key, walks, command_text));
    end
    $display("stale_counts: set %02h, region fill taken %0d cycles behind one held with both ways protected, port ready again %0d cycles later, %s: STALE_FILLS %0d to %0d, %0d more region walks",
             set, behind_taken - held_taken, port_free - behind_taken, command_text, stale_before, stale_after, walks);
  endtask

  // two region fills wait on protection, one parked and one held, and the region fill of a key of a free set
  // is then written from the fill port, with a command on that key taken at an offset from the fill's
  // transfer. The key's page walks are held until the command's fence, so that a page fill made under the row
  // that the command retires is taken after the fence.
  task automatic stale_port_region(int trial, int offset, logic [3:0] opcode, output int command_after,
                                   output int port_busy, output int outcome);
    logic [31:0] keys[2][3];
    logic [31:0] port_key;
    int entries[2];
    int port_entry;
    int taken[2];
    int port_taken;
    int port_free;
    int page_entry;
    int start;
    int settle;
    int commands_before;
    int fences_before;
    int accepted;
    int region_misses_before;
    int walks;
    int stale_before;
    int stale_after;
    int added;
    int least;
    int most;
    int region_least;
    int region_most;
    int page_counted;
    logic waiting_at_write;
    logic reregister;
    logic [127:0] response;
    reregister = opcode == OPCODE_REREGISTER;
    walker.set_latency(2, 6);
    wait_dead_list_empty();

    // two keys resident in each of two sets, their page walks and the region walk of a third key held
    /*verilator unroll_disable*/
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 3; k++) begin
        keys[s][k] = define_in_set(8'hB0 + 8'(k), 8'h20 + 8'(trial * 3 + s),
                                   52'h5A_0000 + 52'((trial * 9 + s * 3 + k) * 256));
      end
      lookup_serial(keys[s][0], page_of(keys[s][0], 1) + 64'h40, 24'd8, response);
      lookup_serial(keys[s][1], page_of(keys[s][1], 1) + 64'h40, 24'd8, response);
    end
    port_key = define_in_set(8'hB3, 8'h20 + 8'(trial * 3 + 2), 52'h5B_0000 + 52'(trial * 256));
    /*verilator unroll_disable*/
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 3; k++) begin
        walker.hold_key(keys[s][k]);
        lookups.push(keys[s][k], page_of(keys[s][k], (k < 2) ? 5 : 2) + 64'h40, 24'd8);
      end
      for (int k = 0; k < 2; k++) begin
        wait_walks(keys[s][k], 1, 1);
      end
      wait_walks(keys[s][2], 0, 1);
      entries[s] = walker.find_entry(keys[s][2], 0, 24'd0);
    end
    hold_region_walk(port_key);
    read_before_fill(port_key, port_entry, stale_before, region_misses_before);

    // the first fill parks and the second is held before the third arrives
    settle = walker.command_settle;
    walker.command_settle = 0;
    commands_before = scoreboard.commands;
    fences_before = scoreboard.fences;
    start = cycle + 8;
    /*verilator unroll_disable*/
    for (int s = 0; s < 2; s++) begin
      walker.schedule(entries[s], start + 40 * s);
      walker.release_key(keys[s][2]);
    end
    walker.schedule(port_entry, start + 120);
    walker.release_key(port_key);
    void'(host.send(opcode, port_key, moved_registration(port_key, 52'h300), start + 120 + offset));
    /*verilator unroll_disable*/
    for (int s = 0; s < 2; s++) begin
      wait_fill_taken(entries[s], 1'b0, 200, taken[s]);
    end
    wait_fill_taken(port_entry, 1'b0, 200, port_taken);
    walker.hold_key(port_key);

    // the port is ready again at the end of the fill's write slot
    wait_port_free(port_taken, 200, port_free);
    waiting_at_write = scoreboard.key_outstanding(keys[0][2]) != 0 && scoreboard.key_outstanding(keys[1][2]) != 0;
    accepted = -1;
    while (scoreboard.commands == commands_before && cycle - start < 400) begin
      @(negedge clk);
    end
    if (scoreboard.commands != commands_before) begin
      accepted = scoreboard.command_accept;
    end
    wait_fence(fences_before, 4000);
    walker.command_settle = settle;

    // a page miss of the key made before the command's write has had time to reach the walker
    wait_cycles(16);
    page_entry = walker.find_entry(port_key, 1, 24'd2);
    walker.release_key(port_key);
    /*verilator unroll_disable*/
    for (int s = 0; s < 2; s++) begin
      walker.release_key(keys[s][0]);
      walker.release_key(keys[s][1]);
    end
    drain("stale_counts region fill from the fill port");
    read_stale_fills(stale_after);
    walks = walker.region_misses_of(port_key) - region_misses_before;
    command_after = accepted - port_taken;
    port_busy = port_free - port_taken;
    added = stale_after - stale_before;
    if (port_taken < 0 || port_free < 0 || accepted < 0 || taken[0] < 0 || taken[1] < 0) begin
      report($sformatf("stale_counts: port set %02h, region fills taken at cycles %0d, %0d and %0d, port ready again at %0d, command taken at %0d",
                       port_key[7:0], taken[0], taken[1], port_taken, port_free, accepted));
    end
    if (!waiting_at_write) begin
      report($sformatf("stale_counts: port set %02h, the keys %h and %h of the waiting region fills were answered before the fill at the port was written",
                       port_key[7:0], keys[0][2], keys[1][2]));
    end

    // a page fill held past the fence under the slot and generation that the command's write retired is
    // dropped and counted. Both commands leave the lookup's offset outside the key's region, so every page
    // miss of the key comes from the row that the fill wrote.
    page_counted = (page_entry >= 0) ? 1 : 0;

    // the region fill is counted when the command's broadcast reached it before its write. A command taken
    // up to the transfer always does, and one taken after the write slot never does. In between the
    // sequencer's order is free. A page miss under the fill's row shows the write, and after a reregister
    // a second region walk shows the drop, but after an invalidate with no such miss either count is legal.
    region_least = 0;
    region_most = 1;
    if (command_after <= 0) begin
      region_least = 1;
    end else if (accepted >= port_free || page_entry >= 0) begin
      region_most = 0;
    end
    if (reregister) begin
      if (walks == 1) begin
        region_least = 1;
      end else begin
        region_most = 0;
      end
    end
    least = region_least + page_counted;
    most = region_most + page_counted;
    if (added < least || added > most) begin
      report($sformatf("stale_counts: STALE_FILLS went from %0d to %0d around a region fill written from the fill port with %s of its key taken %0d cycles after it (port ready again after %0d, %0d region walks, page miss held past the fence %0d), expected %0d to %0d more",
                       stale_before, stale_after, reregister ? "a reregister" : "an invalidate", command_after,
                       port_busy, walks, page_entry >= 0, least, most));
    end

    // after an invalidate the lookup walks its region once more and finds the key unregistered. After a
    // reregister it walks again only if the fill was dropped, which a command taken up to the transfer
    // forces and one taken after the write slot rules out.
    if ((!reregister && walks != 1) || (reregister && (walks > 1 || (command_after <= 0 && walks != 1)
                                                       || (accepted >= port_free && walks != 0)))) begin
      report($sformatf("stale_counts: key %h walked its region %0d more times around a region fill written from the fill port with %s of it taken %0d cycles after the transfer",
                       port_key, walks, reregister ? "a reregister" : "an invalidate", command_after));
    end
    if (command_after <= 0 && page_entry >= 0) begin
      report($sformatf("stale_counts: key %h sent a page miss under a region fill that a command taken %0d cycles after its transfer should have dropped",
                       port_key, command_after));
    end
    outcome = (command_after > 0 && region_least == 1) ? 1 : (page_counted == 1) ? 2 : 0;
    $display("stale_counts: port set %02h, region fill written from the fill port beside two waiting fills, port ready again %0d cycles later, %s of its key taken %0d cycles after it: STALE_FILLS %0d to %0d, %0d more region walks, page miss held past the fence %0d",
             port_key[7:0], port_busy, reregister ? "a reregister" : "an invalidate", command_after, stale_before,
             stale_after, walks, page_entry >= 0);
  endtask

  // a page fill taken a chosen number of cycles after an invalidate of its key, into a page set that holds
  // eight valid lines of another key
  task automatic stale_page_fill(int trial, int offset, logic [31:0] line_key);
    logic [31:0] key;
    logic [127:0] response;
    int page_set;
    int entry;
    int offered;
    int accepted;
    int taken;
    int fence_at;
    int commands_before;
    int fences_before;
    int misses_before;
    int settle;
    int stale_before;
    int stale_after;
    page_set = 16 + 8 * trial;
    key = 32'h9600_0000 | (32'(trial) << 8) | (32'hD0 + 32'(trial));
    define(key, make_registration(1'b1, 52'h70_0000 + 52'(trial * 256), 35'd256, 3'd0, 4'h1));
    walker.set_latency(2, 6);
    wait_dead_list_empty();

    // eight lines of the other key, one fill at a time, then the key resident and its page walk held
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      lookup_serial(line_key, page_of(line_key, page_set + 256 * k) + 64'h10, 24'd8, response);
    end
    lookup_serial(key, page_of(key, 0) + 64'h10, 24'd8, response);
    walker.hold_key(key);
    lookups.push(key, page_of(key, page_set) + 64'h10, 24'd8);
    wait_walks(key, 1, 1);
    entry = walker.find_entry(key, 1, 24'(page_set));
    read_stale_fills(stale_before);

    // the walker's wait after a command on the key would keep the fill out of the window
    settle = walker.command_settle;
    walker.command_settle = 0;
    commands_before = scoreboard.commands;
    fences_before = scoreboard.fences;
    offered = cycle;
    void'(host.send(OPCODE_INVALIDATE, key, scoreboard.current_registration(key), offered));
    while (scoreboard.commands == commands_before && cycle - offered < 100) begin
      @(negedge clk);
    end
    accepted = scoreboard.command_accept;
    walker.schedule(entry, accepted + offset - 1);
    walker.release_key(key);
    wait_fill_taken(entry, 1'b1, 100, taken);
    walker.command_settle = settle;
    wait_fence(fences_before, 4000);
    fence_at = scoreboard.fence_first;
    if (taken - accepted != offset) begin
      report($sformatf("stale_counts: the page fill of key %h was taken %0d cycles after its invalidate, not %0d",
                       key, taken - accepted, offset));
    end
    drain("stale_counts page fill");
    read_stale_fills(stale_after);

    misses_before = walker.page_misses_of(line_key);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      lookups.push(line_key, page_of(line_key, page_set + 256 * k) + 64'h20, 24'd8);
    end
    drain("stale_counts page set lookups");
    if (stale_after - stale_before != 1) begin
      report($sformatf("stale_counts: STALE_FILLS went from %0d to %0d around a page fill taken %0d cycles after an invalidate of its key (%0d before its fence word), expected one more",
                       stale_before, stale_after, taken - accepted, fence_at - taken));
    end
    if (walker.page_misses_of(line_key) != misses_before) begin
      report($sformatf("stale_counts: %0d of 8 lines of key %h in page set %0d missed after a page fill taken %0d cycles after an invalidate (%0d before its fence word)",
                       walker.page_misses_of(line_key) - misses_before, line_key, page_set, taken - accepted,
                       fence_at - taken));
    end
    $display("stale_counts: invalidate offered at cycle 0, taken at %0d, fence word at %0d, page fill taken at %0d: STALE_FILLS %0d to %0d, %0d of 8 lines of the other key missed",
             accepted - offered, fence_at - offered, taken - offered, stale_before, stale_after,
             walker.page_misses_of(line_key) - misses_before);
  endtask

  task automatic run_stale_counts();
    logic [31:0] line_key;
    int command_after;
    int port_busy;
    int ahead;
    int during;
    int dropped;
    int counted;
    int offset;
    int outcome;
    ahead = 0;
    during = 0;
    cycle_limit = 60000 + STALE_PORT_TRIALS * 2000;
    start_clean();
    stale_held_region(0, OPCODE_INVALIDATE);
    stale_held_region(1, OPCODE_REREGISTER);
    stale_racing_region();
    stale_dropped_region(0, 0, 1'b0, OPCODE_INVALIDATE, 0, command_after, port_busy);
    stale_dropped_region(1, 24, 1'b0, OPCODE_INVALIDATE, 0, command_after, port_busy);
    /*verilator unroll_disable*/
    for (int offset = STALE_COMMAND_FIRST; offset <= STALE_COMMAND_LAST; offset++) begin
      stale_dropped_region(2 + offset - STALE_COMMAND_FIRST, 0, 1'b1,
                           (offset % 2 == 0) ? OPCODE_INVALIDATE : OPCODE_REREGISTER, offset, command_after, port_busy);
      ahead += (command_after <= 0) ? 1 : 0;
      during += (command_after > 0 && command_after < port_busy) ? 1 : 0;
    end
    if (ahead < 3 || during < 3) begin
      report($sformatf("stale_counts: %0d commands were taken up to the transfer of the region fill behind a held one and %0d while the port held it, expected 3 or more of each",
                       ahead, during));
    end
    ahead = 0;
    during = 0;
    dropped = 0;
    counted = 0;
    /*verilator unroll_disable*/
    for (int trial = 0; trial < STALE_PORT_TRIALS; trial++) begin
      offset = (trial < STALE_PORT_NEAR) ? STALE_PORT_FIRST + trial : STALE_PORT_FIRST + STALE_PORT_NEAR + 2 + 4 * (trial - STALE_PORT_NEAR);
      stale_port_region(trial, offset, (trial % 2 == 0) ? OPCODE_INVALIDATE : OPCODE_REREGISTER, command_after,
                        port_busy, outcome);
      ahead += (command_after <= 0) ? 1 : 0;
      during += (command_after > 0 && command_after < port_busy) ? 1 : 0;
      dropped += (outcome == 1) ? 1 : 0;
      counted += (outcome == 2) ? 1 : 0;
    end
    if (ahead < 2 || during < 4 || dropped < 2 || counted < 2) begin
      report($sformatf("stale_counts: around region fills written from the fill port, %0d commands were taken up to the transfer and %0d before the write, %0d fills were dropped by a later command and %0d page fills counted, expected 2, 4, 2 and 2 or more",
                       ahead, during, dropped, counted));
    end
    line_key = 32'h9700_00CF;
    define(line_key, make_registration(1'b1, 52'h7F_0000, 35'd2048, 3'd0, 4'h1));
    /*verilator unroll_disable*/
    for (int offset = STALE_PAGE_FIRST; offset <= STALE_PAGE_LAST; offset++) begin
      stale_page_fill(offset - STALE_PAGE_FIRST, offset, line_key);
    end
    check_counters("stale_counts");
    test_ended = 1'b1;
  endtask

  // resp_ready low for one or two cycles under hits offered every cycle. A dip that costs no acceptance
  // leaves one more response queued for as long as lookups keep coming every cycle, and the queue has one
  // spare entry, so each dip starts from a queue drained by a short pause in the lookups.

  localparam int DIP_COUNT = 20;
  localparam int DIP_OFFSET = 16;
  localparam int DIP_JUDGED = 24;
  localparam int DIP_PAUSE = 4;

  task automatic run_resp_dip();
    logic [31:0] keys[8];
    int misses_before;
    int dip_start;
    int stalls;
    int low_edges;
    int idle_edges;
    int costly;
    int worst;
    int offset;
    int start;
    string stall_text;
    string first_stall_text;
    string length_text;
    cycle_limit = 20000;
    start_clean();
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      keys[i] = 32'h5B00_0000 | (32'(i) << 8) | (32'h48 + 32'(i));
      define(keys[i], make_registration(1'b1, 52'h10_0000 * 52'(i + 1), 35'd256, 3'd0, 4'h1));
      /*verilator unroll_disable*/
      for (int j = 0; j < 16; j++) begin
        lookups.push(keys[i], page_of(keys[i], i * 16 + j) + 64'h40, 24'd64);
      end
    end
    drain("resp_dip warm-up");
    lookups.clear_windows();
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      lookups.add_window(keys[i], page_of(keys[i], i * 16), 64'(16 * 4096 - 64), 24'd64);
    end
    lookups.gap_percent = 0;
    misses_before = walker.misses;

    // the offset moves the dip through the phases of the queue's pointers, and each step judges the edge to
    // come, whose inputs and ready outputs are already settled
    for (int length = 1; length <= 2; length++) begin
      costly = 0;
      worst = 0;
      first_stall_text = "";
      length_text = "one cycle";
      if (length == 2) begin
        length_text = "two cycles";
      end
      /*verilator unroll_disable*/
      for (int dip = 0; dip < DIP_COUNT; dip++) begin
        lookups.generate_lookups = 1;
        start = cycle;
        while (!lookup_valid && cycle - start < 100) begin
          @(negedge clk);
        end
        offset = DIP_OFFSET + dip;
        wait_cycles(offset);
        stalls = 0;
        low_edges = 0;
        idle_edges = 0;
        dip_start = -1;
        stall_text = "";
        /*verilator unroll_disable*/
        for (int step = 0; step < DIP_JUDGED; step++) begin
          @(negedge clk);
          if (step == 0) begin
            responses.set_mode(READY_LOW);
          end
          if (step == length) begin
            responses.set_mode(READY_ALWAYS);
          end
          if (!resp_ready) begin
            low_edges++;
            if (dip_start < 0) begin
              dip_start = cycle;
            end
          end
          if (!lookup_valid) begin
            idle_edges++;
          end else if (!lookup_ready) begin
            stalls++;
            stall_text = {stall_text, $sformatf(" +%0d", cycle - dip_start)};
          end
        end
        lookups.generate_lookups = 0;
        start = cycle;
        while (lookup_valid && cycle - start < 100) begin
          @(negedge clk);
        end
        wait_cycles(DIP_PAUSE - 1);

        if (low_edges != length || idle_edges != 0) begin
          report($sformatf("resp_dip: dip %0d held resp_ready low for %0d edges, meant %0d, with lookup_valid low for %0d",
                           dip, low_edges, length, idle_edges));
        end
        if (stalls > length - 1) begin
          costly++;
          if (first_stall_text == "") begin
            first_stall_text = stall_text;
          end
        end
        if (stalls > worst) begin
          worst = stalls;
        end
        if (stalls != 0) begin
          $display("resp_dip: resp_ready low for %s from cycle %0d, %0d cycles into the stream, lookup_ready low at%s",
                   length_text, dip_start, offset, stall_text);
        end
      end
      if (costly != 0) begin
        report($sformatf("resp_dip: %0d of %0d dips of resp_ready lasting %s cost more than %0d acceptance cycles (up to %0d, lookup_ready low at%s from the first low edge of the first)",
                         costly, DIP_COUNT, length_text, length - 1, worst, first_stall_text));
      end
      $display("resp_dip: %0d dips lasting %s, %0d to %0d cycles into a stream of hits, at most %0d acceptance cycles lost in one",
               DIP_COUNT, length_text, DIP_OFFSET, DIP_OFFSET + DIP_COUNT - 1, worst);
    end
    drain("resp_dip hits");
    if (walker.misses != misses_before) begin
      report($sformatf("resp_dip: %0d misses among hits of a resident working set", walker.misses - misses_before));
    end
    check_counters("resp_dip");
    test_ended = 1'b1;
  endtask

  // single hits after idle gaps, timed from the first edge at which each is valid at the port

  localparam int LONE_SWEEP_WAIT = 100;
  localparam int LONE_LONG_GAP = 200;
  localparam int LONE_HITS = 22;

  function automatic void clear_latency_records();
    scoreboard.latency_offered.delete();
    scoreboard.latency_accepted.delete();
    scoreboard.latency_transferred.delete();
  endfunction

  task automatic run_lone_hits();
    logic [31:0] key;
    int gaps[LONE_HITS];
    int sweep_end;
    int previous;
    int accepted_before;
    int misses_before;
    int latency;
    int late;
    string late_text;
    cycle_limit = 20000;
    start_clean();
    wait_cycles(1);
    sweep_end = scoreboard.release_cycle + scoreboard.first_lookup_ready;
    key = 32'h5C00_005C;
    define(key, make_registration(1'b1, 52'h9_0000, 35'd64, 3'd0, 4'h1));

    // the caches are empty after the sweep, so the first lookup misses, and only its acceptance at the first
    // edge at which it is valid is left to judge
    clear_latency_records();
    scoreboard.record_latency = 1;
    lookups.push(key, page_of(key, 0) + 64'h40, 24'd8, sweep_end + LONE_SWEEP_WAIT - 1);
    drain("lone_hits first lookup");
    if (scoreboard.latency_offered.size() != 1 || scoreboard.latency_offered[0] != sweep_end + LONE_SWEEP_WAIT) begin
      report($sformatf("lone_hits: the first lookup was not valid at the port %0d cycles after the clear sweep ended",
                       LONE_SWEEP_WAIT));
    end else if (scoreboard.latency_accepted[0] != scoreboard.latency_offered[0]) begin
      report($sformatf("lone_hits: the first lookup, valid at the port %0d cycles after the clear sweep ended, was accepted at +%0d from its first valid edge",
                       LONE_SWEEP_WAIT, scoreboard.latency_accepted[0] - scoreboard.latency_offered[0]));
    end else begin
      $display("lone_hits: first lookup %0d cycles after the clear sweep accepted at the first edge at which it was valid",
               LONE_SWEEP_WAIT);
    end
    /*verilator unroll_disable*/
    for (int j = 1; j < 8; j++) begin
      lookups.push(key, page_of(key, j) + 64'h40, 24'd8);
    end
    drain("lone_hits warm-up");
    previous = scoreboard.latency_accepted[$];

    // a long gap, then gaps of 0 to 20 cycles, each counted from the acceptance of the hit before
    gaps[0] = LONE_LONG_GAP;
    /*verilator unroll_disable*/
    for (int k = 1; k < LONE_HITS; k++) begin
      gaps[k] = k - 1;
    end
    clear_latency_records();
    misses_before = walker.misses;
    accepted_before = scoreboard.lookups;
    lookups.push(key, page_of(key, 0) + 64'h80, 24'd8, previous + gaps[0]);
    /*verilator unroll_disable*/
    for (int k = 0; k < LONE_HITS; k++) begin
      if (k + 1 < LONE_HITS && gaps[k + 1] == 0) begin
        lookups.push(key, page_of(key, (k + 1) % 8) + 64'h80, 24'd8);
      end
      while (scoreboard.lookups == accepted_before + k && cycle - previous < 1000) begin
        @(negedge clk);
      end
      if (k + 1 < LONE_HITS && gaps[k + 1] != 0) begin
        lookups.push(key, page_of(key, (k + 1) % 8) + 64'h80, 24'd8, cycle - 1 + gaps[k + 1]);
      end
    end
    drain("lone_hits gaps");
    scoreboard.record_latency = 0;
    if (walker.misses != misses_before) begin
      report($sformatf("lone_hits: %0d misses among hits of cached pages", walker.misses - misses_before));
    end
    if (scoreboard.latency_offered.size() != LONE_HITS) begin
      report($sformatf("lone_hits: %0d of %0d hits answered", scoreboard.latency_offered.size(), LONE_HITS));
    end else begin
      late = 0;
      late_text = "";
      /*verilator unroll_disable*/
      for (int k = 0; k < LONE_HITS; k++) begin
        if (scoreboard.latency_offered[k] - previous - 1 != gaps[k]) begin
          report($sformatf("lone_hits: hit %0d came %0d idle cycles after the one before, meant %0d", k,
                           scoreboard.latency_offered[k] - previous - 1, gaps[k]));
        end
        latency = scoreboard.latency_transferred[k] - scoreboard.latency_offered[k];
        $display("lone_hits: idle gap %0d, first valid at cycle %0d, accepted at +%0d, response at +%0d",
                 gaps[k], scoreboard.latency_offered[k], scoreboard.latency_accepted[k] - scoreboard.latency_offered[k],
                 latency);
        if (latency > HIT_LATENCY_LIMIT) begin
          late++;
          late_text = {late_text, $sformatf(" %0d (%0d)", gaps[k], latency)};
        end
        previous = scoreboard.latency_accepted[k];
      end
      if (late != 0) begin
        report($sformatf("lone_hits: %0d of %0d hits took more than %0d cycles from the first edge at which they were valid to their response, after idle gaps of (cycles):%s",
                         late, LONE_HITS, HIT_LATENCY_LIMIT, late_text));
      end
    end
    check_counters("lone_hits");
    test_ended = 1'b1;
  endtask

  // register bank

  task automatic run_registers();
    logic [31:0] parity_key;
    logic [31:0] fault_key;
    logic [31:0] rights_key;
    logic [31:0] absent_key;
    logic [31:0] dead_key;
    logic [127:0] response;
    logic [63:0] fence;
    logic [31:0] data;
    logic [31:0] status;
    logic error;
    logic aborted;
    int start;
    cycle_limit = 40000;
    start_clean();
    expect_read(ADDRESS_CONTROL, 32'h7);
    expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
    expect_read(ADDRESS_STATUS, 32'h1, 32'h0007_7F01);
    for (int i = 0; i < 5; i++) begin
      expect_read(ADDRESS_BOUNDS_FAULTS + 12'(4 * i), 32'd0);
    end
    for (int i = 0; i < 10; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h00C;
        1: address = 12'h024;
        2: address = 12'h028;
        3: address = 12'h040;
        4: address = 12'h3FC;
        5: address = 12'h800;
        6: address = 12'h001;
        7: address = 12'h012;
        8: address = 12'h023;
        default: address = 12'hFFC;
      endcase
      expect_read(address, 32'd0, 32'hFFFF_FFFF, 1'b1);
      expect_write(address, 32'h0, 1'b1);
    end
    expect_write(12'h002, 32'h0, 1'b1);
    expect_read(ADDRESS_CONTROL, 32'h7);
    expect_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    expect_write(ADDRESS_CONFIG, 32'h0);
    expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
    expect_read(ADDRESS_STATUS, 32'h1, 32'h0007_7F01);

    fault_key = 32'h4400_0044;
    rights_key = 32'h4400_0045;
    absent_key = 32'h4400_0046;
    dead_key = 32'h4400_0047;
    parity_key = 32'h4400_0048;
    define(fault_key, make_registration(1'b1, 52'h4_0000, 35'd64, 3'd0, 4'h1));
    define(rights_key, make_registration(1'b1, 52'h5_0000, 35'd64, 3'd0, 4'h6));
    define(absent_key, make_registration(1'b0, 52'h6_0000, 35'd64, 3'd0, 4'h1));
    define(dead_key, make_registration(1'b1, 52'h7_0000, 35'd16, 3'd0, 4'h1));
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      lookups.push(fault_key, page_of(fault_key, 0) - 64'(i + 1), 24'd4);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      lookups.push(rights_key, page_of(rights_key, i), 24'd4);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      lookups.push(absent_key, page_of(absent_key, i), 24'd4);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      lookups.push(fault_key, page_of(fault_key, i), 24'd4);
    end
    drain("register faults");
    expect_read(ADDRESS_BOUNDS_FAULTS, 32'd5);
    expect_read(ADDRESS_RIGHTS_FAULTS, 32'd3);
    expect_read(ADDRESS_NOT_PRESENT_FAULTS, 32'd4);
    expect_read(ADDRESS_PARITY_FAULTS, 32'd0);
    check_counters("registers faults");
    expect_write(ADDRESS_BOUNDS_FAULTS, 32'h1234);
    expect_read(ADDRESS_BOUNDS_FAULTS, 32'd0);
    expect_read(ADDRESS_RIGHTS_FAULTS, 32'd3);
    expect_write(ADDRESS_RIGHTS_FAULTS, 32'h0);
    expect_write(ADDRESS_NOT_PRESENT_FAULTS, 32'hFFFF_FFFF);
    expect_write(ADDRESS_PARITY_FAULTS, 32'h1);
    for (int i = 0; i < 4; i++) begin
      expect_read(ADDRESS_BOUNDS_FAULTS + 12'(4 * i), 32'd0);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 7; i++) begin
      lookups.push(fault_key, page_of(fault_key, 60) + 64'h800, 24'h10_0000);
    end
    drain("register faults again");
    expect_read(ADDRESS_BOUNDS_FAULTS, 32'd7);

    // a stored bit flipped in the data rows of page set 157, where only one line is valid, makes that line
    // answer PARITY, counted once however long the block then runs
    define(parity_key, make_registration(1'b1, 52'h8_0000, 35'd256, 3'd0, 4'h1));
    lookup_serial(parity_key, page_of(parity_key, 157) + 64'h20, 24'd8, response);
    mtt_tb_macro_pkg::upset_page_data(8'd157, 64'h20);
    scoreboard.upset_line(parity_key, 24'd157, 64'h20);
    lookup_serial(parity_key, page_of(parity_key, 157) + 64'h30, 24'd8, response);
    if (response[10:8] != STATUS_PARITY) begin
      report($sformatf("line of page set 157 with a flipped data bit answered status %0d, expected PARITY",
                       response[10:8]));
    end
    lookup_serial(parity_key, page_of(parity_key, 158) + 64'h30, 24'd8, response);
    wait_cycles(300);
    expect_read(ADDRESS_PARITY_FAULTS, 32'd1);

    // lookups with lookup_enable clear
    expect_write(ADDRESS_CONTROL, 32'h6);
    expect_read(ADDRESS_CONTROL, 32'h6);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      lookups.push(fault_key, page_of(fault_key, 0) - 64'd1, 24'd4);
      lookups.push(absent_key, page_of(absent_key, i), 24'd4);
      lookups.push(fault_key, page_of(fault_key, i + 8), 24'd4);
      lookups.push(32'h4499_0000 + 32'(i), 64'd0, 24'd1);
    end
    drain("lookups disabled");
    if (scoreboard.last_response[10:8] != STATUS_DISABLED) begin
      report($sformatf("lookup with lookup_enable clear answered status %0d", scoreboard.last_response[10:8]));
    end
    expect_read(ADDRESS_BOUNDS_FAULTS, 32'd7);
    expect_read(ADDRESS_NOT_PRESENT_FAULTS, 32'd0);
    expect_write(ADDRESS_CONTROL, 32'h3);
    expect_read(ADDRESS_CONTROL, 32'h3);
    lookup_serial(fault_key, page_of(fault_key, 9), 24'd4, response);
    if (response[10:8] != STATUS_OK) begin
      report($sformatf("lookup after lookup_enable was set again answered status %0d", response[10:8]));
    end
    expect_write(ADDRESS_CONTROL, 32'h7);

    // pending entries in use
    walker.hold_all = 1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      lookups.push(fault_key, page_of(fault_key, 20 + i), 24'd4);
    end
    start = cycle;
    while (walker.outstanding < 5 && cycle - start < 300) begin
      @(negedge clk);
    end
    wait_cycles(20);
    expect_read(ADDRESS_STATUS, 32'h0000_0501, 32'h0000_7F01);
    walker.hold_all = 0;
    drain("pending entries");
    expect_read(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_7F01);

    // scan_enable holds the background scan
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      lookups.push(dead_key, page_of(dead_key, i), 24'd4);
    end
    drain("scan key warm-up");
    wait_dead_list_empty();
    expect_write(ADDRESS_CONTROL, 32'h5);
    command_serial(OPCODE_INVALIDATE, dead_key, scoreboard.current_registration(dead_key), fence);
    expect_read(ADDRESS_STATUS, 32'h0001_0001, 32'h0007_0001);
    lookups.clear_windows();
    lookups.add_window(fault_key, page_of(fault_key, 0), 64'(8 * 4096 - 64), 24'd32);
    lookups.generate_lookups = 1;
    wait_cycles(100);
    scoreboard.stall_cycles.delete();
    scoreboard.accept_cycles.delete();
    scoreboard.record_stalls = 1;
    wait_cycles(300);
    if (scoreboard.stall_cycles.size() != 0) begin
      report($sformatf("%0d lookup stalls in 300 cycles of hits with scan_enable clear", scoreboard.stall_cycles.size()));
    end
    expect_write(ADDRESS_CONTROL, 32'h7);
    scoreboard.stall_cycles.delete();
    wait_cycles(300);
    scoreboard.record_stalls = 0;
    if (scoreboard.stall_cycles.size() < 40) begin
      report($sformatf("only %0d lookup stalls in 300 cycles after scan_enable was set with a dead pair",
                       scoreboard.stall_cycles.size()));
    end
    lookups.generate_lookups = 0;
    drain("scan enable");
    wait_dead_list_empty();

    // counters and control during a core reset
    rst_n = 1'b0;
    core_assert_time = $realtime;
    wait_cycles(4);
    apb_access(1'b0, ADDRESS_BOUNDS_FAULTS, 32'd0, data, error, aborted);
    judge_access("counter read in a core reset", 1'b0, 32'd0);
    if (!error) begin
      report("counter read with the core in reset completed without slverr");
    end
    apb_access(1'b1, ADDRESS_CONTROL, 32'h0, data, error, aborted);
    judge_access("CONTROL write in a core reset", 1'b0, 32'd0);
    apb_access(1'b0, ADDRESS_CONFIG, 32'd0, data, error, aborted);
    judge_access("CONFIG read in a core reset", 1'b0, 32'd0);
    wait_cycles(4);
    rst_n = 1'b1;
    core_release_time = $realtime;
    apb_access(1'b0, ADDRESS_CONFIG, 32'd0, data, error, aborted);
    judge_access("CONFIG read right after the core reset", 1'b1, CONFIG_VALUE);
    wait_apb_cycles(3);
    apb_access(1'b0, ADDRESS_STATUS, 32'd0, data, error, aborted);
    judge_access("STATUS read in the clear sweep", 1'b1, 32'd0);
    wait_apb_cycles(4);
    expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
    wait_ready();
    expect_read(ADDRESS_CONTROL, 32'h7);
    expect_read(ADDRESS_BOUNDS_FAULTS, 32'd0);
    expect_read(ADDRESS_STATUS, 32'h1, 32'h0007_7F01);
    lookup_serial(fault_key, page_of(fault_key, 0) - 64'd8, 24'd4, response);
    expect_read(ADDRESS_BOUNDS_FAULTS, 32'd1);

    // back-to-back accesses while traffic runs
    lookups.generate_lookups = 1;
    for (int i = 0; i < 20; i++) begin
      expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
      expect_write(ADDRESS_CONTROL, 32'h7);
    end
    lookups.generate_lookups = 0;
    check_counters("registers");
    test_ended = 1'b1;
  endtask

  // resets

  task automatic traffic_on(int commands);
    window_traffic(1, 8192);
    lookups.gap_percent = 20;
    lookups.generate_lookups = 1;
    responses.set_mode(READY_RANDOM, 85);
    walker.set_latency(1, 60, 1);
    walker.set_ready(READY_RANDOM, 90);
  endtask

  task automatic traffic_off();
    lookups.generate_lookups = 0;
    responses.set_mode(READY_ALWAYS);
    walker.set_ready(READY_ALWAYS);
    walker.set_latency(2, 6);
  endtask

  task automatic check_first_lookup_after_reset(string where);
    int accepted_before;
    int start;
    accepted_before = scoreboard.lookups;
    lookups.push(traffic_keys[0], page_of(traffic_keys[0], 3), 24'd8);
    start = cycle;
    while (!lookup_ready && cycle - start < 1000) begin
      @(negedge clk);
    end
    @(negedge clk);
    if (scoreboard.lookups == accepted_before) begin
      report($sformatf("%s: lookup offered through the reset was not taken in the first ready cycle", where));
    end
  endtask

  // an access set up while rst_n is asserted ends with slverr and zero data, one in progress when it
  // asserts ends either way, and one set up three apb_clk cycles after the release is served normally
  function automatic void judge_access(string what, logic check_value, logic [31:0] value);
    logic overlap;
    logic in_progress;
    logic settled;
    if (apb.result_aborted) begin
      return;
    end
    overlap = core_assert_time <= apb.setup_time
              && (core_release_time < core_assert_time || core_release_time >= apb.setup_time);
    in_progress = core_assert_time > apb.setup_time && core_assert_time <= apb.done_time;
    settled = !overlap && !in_progress && apb.setup_time >= core_release_time + 30.0;
    if (in_progress && !(apb.result_error && apb.result_data == 0) && check_value && apb.result_data != value) begin
      report($sformatf("%s: access to %03h in progress when the core reset asserted at %0t ns gave %08h slverr %b",
                       what, apb.request_address, core_assert_time, apb.result_data, apb.result_error));
    end else if (overlap && !(apb.result_error && apb.result_data == 0)) begin
      report($sformatf("%s: access to %03h set up at %0t ns and ended at %0t ns met the core reset asserted at %0t ns but gave %08h slverr %b",
                       what, apb.request_address, apb.setup_time, apb.done_time, core_assert_time, apb.result_data,
                       apb.result_error));
    end else if (settled && (apb.result_error || (check_value && apb.result_data != value))) begin
      report($sformatf("%s: access to %03h set up %0t ns after the core reset release gave %08h slverr %b", what,
                       apb.request_address, apb.setup_time - core_release_time, apb.result_data,
                       apb.result_error));
    end else if (apb.result_error && apb.result_data != 0) begin
      report($sformatf("%s: access to %03h gave slverr with data %08h", what, apb.request_address,
                       apb.result_data));
    end else if (!apb.result_error && check_value && apb.result_data != value) begin
      report($sformatf("%s: access to %03h gave %08h, expected %08h", what, apb.request_address, apb.result_data,
                       value));
    end
  endfunction

  task automatic apb_during_reset(int core, int apb_side, int position);
    logic [31:0] data;
    logic error;
    logic aborted;
    int setup;
    @(negedge apb_clk);
    apb.start(1'b0, (position % 2 == 0) ? ADDRESS_CONFIG : ADDRESS_BOUNDS_FAULTS, 32'd0);
    while (apb.state == 0 && apb.busy()) begin
      @(negedge apb_clk);
    end
    setup = apb.setup_cycle;
    while (apb.apb_cycle < setup + position && apb.busy()) begin
      @(negedge apb_clk);
    end
    fork
      begin
        if (core != 0) begin
          core_reset(CORE_RESET_MINIMUM);
        end
      end
      begin
        if (apb_side != 0) begin
          apb_reset(APB_RESET_MINIMUM);
        end
      end
    join
    while (apb.busy() && apb.apb_cycle < setup + 500) begin
      @(negedge apb_clk);
    end
    if (apb.busy()) begin
      report($sformatf("apb access with a reset %0d cycles after its setup never completed", position));
    end else begin
      judge_access($sformatf("access with a reset %0d cycles after its setup", position),
                   apb.request_address == ADDRESS_CONFIG, CONFIG_VALUE);
    end
    apb_access(1'b0, ADDRESS_CONFIG, 32'd0, data, error, aborted);
    if (aborted) begin
      report("first access after the reset was abandoned");
    end
    judge_access($sformatf("first access after a reset %0d cycles into an access", position), 1'b1, CONFIG_VALUE);
    if (core != 0) begin
      wait_ready();
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] late_key;
    logic [127:0] response;
    logic [31:0] data;
    logic error;
    int start;
    cycle_limit = 60000;
    random_start(APB_RESET_MINIMUM);
    define_traffic(12, 8'h90, 6, 32'h9100_0000, 256, 1);
    traffic_on(1);
    for (int i = 0; i < 8; i++) begin
      fork
        random_commands(2, 200);
        wait_cycles(300 + random_below(500));
      join
      core_reset((i % 2 == 0) ? CORE_RESET_MINIMUM : CORE_RESET_MINIMUM + random_below(50));
      check_first_lookup_after_reset("core reset in traffic");
    end
    traffic_off();
    drain("reset_core traffic");

    // the walker is reset with the core, so a walk in flight never returns
    late_key = 32'h9200_0095;
    define(late_key, make_registration(1'b1, 52'hA_0000, 35'd64, 3'd0, 4'h1));
    walker.hold_key(late_key);
    lookups.push(late_key, page_of(late_key, 3), 24'd8);
    lookups.push(traffic_keys[1], page_of(traffic_keys[1], 7), 24'd8);
    start = cycle;
    while (walker.entries_for(late_key, -1) == 0 && cycle - start < 300) begin
      @(negedge clk);
    end
    wait_cycles(30);
    core_reset(CORE_RESET_MINIMUM);
    walker.release_key(late_key);
    wait_ready();
    lookup_serial(late_key, page_of(late_key, 3), 24'd8, response);
    lookup_serial(late_key, page_of(late_key, 4), 24'd8, response);
    lookup_serial(traffic_keys[1], page_of(traffic_keys[1], 7), 24'd8, response);

    // a core reset in each apb_clk cycle of a register access
    for (int position = 0; position < 12; position++) begin
      apb_during_reset(1, 0, position);
    end
    expect_read(ADDRESS_CONTROL, 32'h7);

    traffic_on(0);
    wait_cycles(2000);
    traffic_off();
    check_counters("reset_core");
    test_ended = 1'b1;
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    logic error;
    logic aborted;
    int setup;
    cycle_limit = 60000;
    random_start(APB_RESET_MINIMUM);
    define_traffic(12, 8'hA0, 6, 32'hA100_0000, 256, 1);
    traffic_on(1);
    fork
      random_commands(10, 400);
      begin
        for (int position = 0; position < 12; position++) begin
          apb_during_reset(0, 1, position);
          expect_read(ADDRESS_CONTROL, 32'h7);
        end
      end
    join

    // an abandoned CONTROL write leaves either value, and the next access is served
    for (int position = 0; position < 8; position++) begin
      @(negedge apb_clk);
      scoreboard.control_write_started();
      apb.start(1'b1, ADDRESS_CONTROL, (position % 2 == 0) ? 32'h3 : 32'h7);
      while (apb.state == 0 && apb.busy()) begin
        @(negedge apb_clk);
      end
      setup = apb.setup_cycle;
      while (apb.apb_cycle < setup + position && apb.busy()) begin
        @(negedge apb_clk);
      end
      apb_reset(APB_RESET_MINIMUM + position % 3);
      while (apb.busy()) begin
        @(negedge apb_clk);
      end
      apb_access(1'b0, ADDRESS_CONTROL, 32'd0, data, error, aborted);
      if (error || !(data == 32'h3 || data == 32'h7)) begin
        report($sformatf("CONTROL after an abandoned write reads %08h slverr %b", data, error));
      end
      scoreboard.control_write_finished(data, cycle);
      expect_write(ADDRESS_CONTROL, 32'h7);
    end

    // apb resets in mid-traffic with accesses going on
    for (int i = 0; i < 6; i++) begin
      fork
        begin
          for (int j = 0; j < 4; j++) begin
            apb_access(1'b0, ADDRESS_CONFIG, 32'd0, data, error, aborted);
            if (!aborted && (error || data != CONFIG_VALUE)) begin
              report($sformatf("CONFIG read in mid-traffic gave %08h slverr %b", data, error));
            end
          end
        end
        begin
          wait_apb_cycles(3 + random_below(20));
          apb_reset(APB_RESET_MINIMUM + random_below(4));
        end
      join
      expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
    end
    traffic_off();
    check_counters("reset_apb");
    test_ended = 1'b1;
  endtask

  task automatic run_reset_both();
    logic [127:0] response;
    logic [31:0] data;
    logic error;
    logic aborted;
    cycle_limit = 60000;
    random_start(APB_RESET_MINIMUM);
    define_traffic(12, 8'hB0, 6, 32'hB100_0000, 256, 1);
    expect_read(ADDRESS_CONFIG, CONFIG_VALUE);
    traffic_on(1);
    for (int i = 0; i < 6; i++) begin
      fork
        random_commands(2, 200);
        wait_cycles(300 + random_below(400));
      join
      fork
        core_reset(CORE_RESET_MINIMUM + ((i % 3 == 2) ? 40 : 0));
        apb_reset((i % 3 == 1) ? APB_RESET_MINIMUM + 8 : APB_RESET_MINIMUM);
      join
      apb_access(1'b0, ADDRESS_CONFIG, 32'd0, data, error, aborted);
      judge_access("first access after both resets", 1'b1, CONFIG_VALUE);
      check_first_lookup_after_reset("both resets in traffic");
    end
    traffic_off();
    drain("reset_both traffic");
    for (int position = 0; position < 12; position++) begin
      apb_during_reset(1, 1, position);
    end
    expect_read(ADDRESS_CONTROL, 32'h7);
    traffic_on(0);
    wait_cycles(1500);
    traffic_off();
    check_counters("reset_both");
    test_ended = 1'b1;
  endtask

  // main

  logic test_started = 1'b0;
  logic test_ended = 1'b0;

  initial begin
    wait (test_started);
    case (test_name)
      "workload": run_workload();
      "random_mix": run_random_mix();
      "miss_storm": run_miss_storm();
      default: ;
    endcase
  end

  initial begin
    wait (test_started);
    case (test_name)
      "fence_offsets": run_fence_offsets();
      "reclaim_fill": run_reclaim_fill();
      "wrap": run_wrap();
      default: ;
    endcase
  end

  initial begin
    wait (test_started);
    case (test_name)
      "stale_fill": run_stale_fill();
      "backpressure": run_backpressure();
      "registers": run_registers();
      default: ;
    endcase
  end

  initial begin
    wait (test_started);
    case (test_name)
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "case6": run_case6();
      "case7": run_case7();
      "case8": run_case8();
      "case9": run_case9();
      default: ;
    endcase
  end

  initial begin
    wait (test_started);
    case (test_name)
      "collide_sustained": run_collide_sustained();
      "cross_set": run_cross_set();
      "two_sets": run_two_sets();
      "stale_counts": run_stale_counts();
      "resp_dip": run_resp_dip();
      "lone_hits": run_lone_hits();
      default: ;
    endcase
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = mix64(64'(seed) ^ 64'h7E57) | 64'd1;
    lookups.seed(64'(seed));
    responses.seed(64'(seed));
    walker.seed(64'(seed));
    host.seed(64'(seed));
    check_translate_vectors();
    if (!(test_name inside {"workload", "random_mix", "miss_storm", "fence_offsets", "reclaim_fill", "wrap",
                            "stale_fill", "backpressure", "registers", "reset_core", "reset_apb", "reset_both",
                            "case6", "case7", "case8", "case9", "collide_sustained", "cross_set", "two_sets",
                            "stale_counts", "resp_dip", "lone_hits"})) begin
      report($sformatf("unknown test %s", test_name));
      finish_run();
    end
    test_started = 1'b1;
    wait (test_ended);
    if (walker.outstanding != 0 || scoreboard.outstanding != 0) begin
      report($sformatf("run ended with %0d lookups and %0d misses outstanding", scoreboard.outstanding,
                       walker.outstanding));
    end
    finish_run();
  end

endmodule
