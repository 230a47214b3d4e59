`timescale 1ps/1ps

module hra_mbist_tb;

  localparam int CORE_PERIOD = 680;
  localparam int MARCH_OPERATIONS = 256 + 4 * 512 + 256;
  localparam int RUN_CYCLES_MAX = 2600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic traffic_seen = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // CONTROLLERS AND QUEUE STUBS
  // Index 0 runs on clean memories, index 1 on memories with one stuck cell.
  logic            active [2];
  logic            refused [2];
  logic            done [2];
  logic            fail_flag [2];
  logic            busy [2];
  logic            mem_ce [2];
  logic            mem_we [2];
  logic [7:0]      mem_addr [2];
  logic            mem_data [2];
  logic            compare_valid [2];
  logic            compare_data [2];
  logic [3:0][4:0] compare_fail [2];
  logic            clear_queues [2];

  for (genvar i = 0; i < 2; i++) begin : g_unit
    hra_mbist u_mbist (
      .clk           (clk),
      .rst_n         (rst_n),
      .start         (start),
      .traffic_seen  (traffic_seen),
      .active        (active[i]),
      .refused       (refused[i]),
      .done          (done[i]),
      .fail          (fail_flag[i]),
      .busy          (busy[i]),
      .mem_ce        (mem_ce[i]),
      .mem_we        (mem_we[i]),
      .mem_addr      (mem_addr[i]),
      .mem_data      (mem_data[i]),
      .compare_valid (compare_valid[i]),
      .compare_data  (compare_data[i]),
      .compare_fail  (compare_fail[i]),
      .clear_queues  (clear_queues[i])
    );

    hra_mbist_stub #(.STUCK(i == 1)) u_stub (
      .clk           (clk),
      .rst_n         (rst_n),
      .active        (active[i]),
      .mem_ce        (mem_ce[i]),
      .mem_we        (mem_we[i]),
      .mem_addr      (mem_addr[i]),
      .mem_data      (mem_data[i]),
      .compare_valid (compare_valid[i]),
      .compare_data  (compare_data[i]),
      .compare_fail  (compare_fail[i])
    );
  end

  // MARCH C- REFERENCE
  typedef struct packed {
    logic       write;
    logic [7:0] address;
    logic       data;
  } operation_t;

  operation_t expected_operations[$];
  int         clear_pulses [2];
  int         compare_count;
  logic [1:0] read_delay_valid;
  logic [1:0] read_delay_data;

  task automatic load_march();
    expected_operations.delete();
    for (int a = 0; a < 256; a++) expected_operations.push_back('{1'b1, 8'(a), 1'b0});
    for (int a = 0; a < 256; a++) begin
      expected_operations.push_back('{1'b0, 8'(a), 1'b0});
      expected_operations.push_back('{1'b1, 8'(a), 1'b1});
    end
    for (int a = 0; a < 256; a++) begin
      expected_operations.push_back('{1'b0, 8'(a), 1'b1});
      expected_operations.push_back('{1'b1, 8'(a), 1'b0});
    end
    for (int a = 255; a >= 0; a--) begin
      expected_operations.push_back('{1'b0, 8'(a), 1'b0});
      expected_operations.push_back('{1'b1, 8'(a), 1'b1});
    end
    for (int a = 255; a >= 0; a--) begin
      expected_operations.push_back('{1'b0, 8'(a), 1'b1});
      expected_operations.push_back('{1'b1, 8'(a), 1'b0});
    end
    for (int a = 0; a < 256; a++) expected_operations.push_back('{1'b0, 8'(a), 1'b0});
  endtask

  // The clean unit's memory port follows the reference, and its expected data trails each read by two cycles
  always @(posedge clk) begin
    operation_t seen;
    operation_t wanted;
    if (rst_n) begin
      if (mem_ce[0] !== mem_ce[1] || mem_addr[0] !== mem_addr[1] || mem_we[0] !== mem_we[1]) begin
        fail("the two controllers differ");
      end
      if (mem_ce[0]) begin
        seen = '{mem_we[0], mem_addr[0], mem_data[0]};
        if (expected_operations.size() == 0) begin
          fail("memory access after the end of the march");
        end else begin
          wanted = expected_operations.pop_front();
          if (seen !== wanted) fail($sformatf("operation %p, expected %p", seen, wanted));
        end
        if (!active[0]) fail("memory access while inactive");
      end
      if (compare_valid[0] !== read_delay_valid[1]) fail("compare_valid out of step with the reads");
      if (compare_valid[0] && compare_data[0] !== read_delay_data[1]) fail("compare_data wrong");
      compare_count += int'(compare_valid[0]);
      for (int i = 0; i < 2; i++) clear_pulses[i] += int'(clear_queues[i]);
      if (clear_queues[0] && !(active[0] && busy[0])) fail("queues cleared outside the run");
    end
    read_delay_valid <= {read_delay_valid[0], rst_n & mem_ce[0] & !mem_we[0]};
    read_delay_data <= {read_delay_data[0], mem_data[0]};
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #100;
  endtask

  task automatic pulse_start();
    start = 1'b1;
    cycles(1);
    start = 1'b0;
  endtask

  // Runs both units to the end and checks the result of each
  task automatic run_to_end();
    int length;
    load_march();
    compare_count = 0;
    clear_pulses[0] = 0;
    clear_pulses[1] = 0;
    pulse_start();
    if (busy[0] !== 1'b1 || active[0] !== 1'b1 || done[0] !== 1'b0 || fail_flag[0] !== 1'b0 || refused[0] !== 1'b0) begin
      fail("state after an accepted start");
    end
    length = 1;
    while (!(done[0] && done[1])) begin
      cycles(1);
      length++;
      if (length == 1000) pulse_start();
      if (length > RUN_CYCLES_MAX) begin
        fail("BIST did not finish");
        return;
      end
    end
    $display("BIST took %0d cycles", length);
    if (length < MARCH_OPERATIONS) fail("BIST too short");
    if (expected_operations.size() != 0) fail($sformatf("%0d operations missing", expected_operations.size()));
    if (compare_count != 256 * 5) fail($sformatf("%0d compares", compare_count));
    if (fail_flag[0] !== 1'b0) fail("clean memories failed");
    if (fail_flag[1] !== 1'b1) fail("stuck cell passed");
    if (busy[0] || active[0] || busy[1]) fail("still busy after done");
    cycles(3);
    if (clear_pulses[0] != 1 || clear_pulses[1] != 1) fail("clear_queues pulses");
  endtask

  // MACRO MODEL CHECK
  logic         check_ce = 1'b0;
  logic         check_we = 1'b0;
  logic [7:0]   check_addr = '0;
  logic [127:0] check_wdata = '0;
  logic [127:0] check_rdata;

  hra_sram u_check_sram (
    .clk   (clk),
    .ce    (check_ce),
    .we    (check_we),
    .addr  (check_addr),
    .wdata (check_wdata),
    .rdata (check_rdata)
  );

  task automatic macro_access(input logic write, input logic [7:0] address, input logic [127:0] data);
    check_ce = 1'b1;
    check_we = write;
    check_addr = address;
    check_wdata = data;
    cycles(1);
    check_ce = 1'b0;
    check_we = 1'b0;
    check_wdata = '0;
  endtask

  task automatic check_macro();
    logic [127:0] ones;
    logic [127:0] pattern;
    ones = '1;
    pattern = {4{32'h0F0F_1234}};
    macro_access(1'b1, 8'd3, ones);
    macro_access(1'b0, 8'd3, '0);
    if (check_rdata !== ones) fail("macro read after write");
    macro_access(1'b1, 8'd3, pattern);
    if (check_rdata !== ones) fail("macro write did not return the old word");
    cycles(2);
    if (check_rdata !== ones) fail("macro read data did not hold");
    macro_access(1'b0, 8'd3, '0);
    if (check_rdata !== pattern) fail("macro write merged with the old word");
  endtask

  // WATCHDOG
  initial begin
    #20_000_000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // TEST SEQUENCE
  initial begin
    read_delay_valid = '0;
    read_delay_data = '0;
    cycles(5);
    rst_n = 1'b1;
    cycles(1);
    for (int i = 0; i < 2; i++) begin
      if ($isunknown({active[i], refused[i], done[i], fail_flag[i], busy[i], mem_ce[i], compare_valid[i], clear_queues[i]})) begin
        fail("unknown control output after reset");
      end
      if (busy[i] || done[i] || fail_flag[i] || refused[i] || mem_ce[i]) fail("state after reset");
    end

    check_macro();

    // Clean and faulty runs, with a second start ignored mid-run
    run_to_end();

    // Result holds until the next start
    cycles(50);
    if (!done[0] || fail_flag[0] || !done[1] || !fail_flag[1]) fail("result not held");

    // Refused start leaves everything else alone
    traffic_seen = 1'b1;
    pulse_start();
    cycles(1);
    if (refused[0] !== 1'b1 || refused[1] !== 1'b1) fail("start not refused");
    if (busy[0] || !done[0] || fail_flag[0] || !done[1] || !fail_flag[1]) fail("refused start changed the state");
    for (int n = 0; n < 100; n++) begin
      cycles(1);
      if (mem_ce[0] || active[0] || clear_queues[0]) fail("activity after a refused start");
    end

    // Reset in mid-run stops it and clears the result
    traffic_seen = 1'b0;
    load_march();
    pulse_start();
    if (refused[0] !== 1'b0 || done[0] !== 1'b0 || fail_flag[1] !== 1'b0) fail("accepted start did not clear the result");
    cycles(1200);
    rst_n = 1'b0;
    cycles(8);
    if (busy[0] || active[0] || done[0] || fail_flag[0] || mem_ce[0] || busy[1]) fail("state in reset");
    rst_n = 1'b1;
    for (int n = 0; n < 50; n++) begin
      cycles(1);
      if (mem_ce[0] || active[0] || done[0] || clear_queues[0]) fail("activity after reset");
    end

    // A whole run again after the reset
    run_to_end();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
