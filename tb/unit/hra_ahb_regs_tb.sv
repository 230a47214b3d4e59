`timescale 1ps/1ps

module hra_ahb_regs_tb;

  localparam int CORE_PERIOD = 680;
  localparam int FABRIC_PERIOD = 2500;

  // Snapshot renewal bound, in hclk cycles
  localparam int RENEWAL_CYCLES = 16;

  // CLOCKS AND RESETS
  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b0;
  logic core_reset_pin_n = 1'b0;
  logic hrst_n;
  logic core_rst_n;
  int   fabric_phase;
  int   core_phase;

  initial begin
    fabric_phase = $urandom_range(0, FABRIC_PERIOD - 1);
    #(fabric_phase);
    forever #(FABRIC_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    core_phase = $urandom_range(0, CORE_PERIOD - 1);
    #(core_phase);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  hra_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (1'b0),
    .rst_n     (hrst_n)
  );

  hra_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_reset_pin_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  // AHB SIGNALS
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        bist_done;
  logic        bist_fail;

  // CORE SIDE
  logic             cfg_traffic_en;
  logic [9:0]       cfg_depth;
  logic [9:0]       cfg_limit;
  logic             cfg_bist_start;
  logic             cfg_counter_clear;
  logic             cfg_settings_due;
  logic             core_fence_block = 1'b0;
  logic [31:0]      core_status;
  logic [5:0][31:0] core_counters;
  logic [10:0]      core_promised;
  logic [10:0]      core_reserved;

  hra_ahb_regs dut (
    .hclk              (hclk),
    .hrst_n            (hrst_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hreadyout),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .cfg_traffic_en    (cfg_traffic_en),
    .cfg_depth         (cfg_depth),
    .cfg_limit         (cfg_limit),
    .cfg_bist_start    (cfg_bist_start),
    .cfg_counter_clear (cfg_counter_clear),
    .cfg_settings_due  (cfg_settings_due),
    .core_fence_block  (core_fence_block),
    .core_status       (core_status),
    .core_counters     (core_counters),
    .core_promised     (core_promised),
    .core_reserved     (core_reserved)
  );

  // REGISTER OFFSETS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] LOOKUP_DEPTH = 12'h008;
  localparam logic [11:0] CREDIT_LIMIT = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] DEPTH_IN_USE = 12'h014;
  localparam logic [11:0] LIMIT_IN_USE = 12'h018;
  localparam logic [11:0] ERROR = 12'h01C;
  localparam logic [11:0] HP_PACKETS = 12'h020;
  localparam logic [11:0] PROMISED = 12'h038;
  localparam logic [11:0] RESERVED = 12'h03C;

  int errors = 0;
  int oldest_counter = 0;
  int slowest_settings = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // CORE MODEL
  // Each counter word is {~low, low}, so a torn capture shows, and low runs with the core cycle.
  logic [15:0] core_time;
  logic [7:0]  core_status_bits;
  logic [7:0]  core_error_bits;
  int          bist_pulses = 0;
  int          clear_pulses = 0;
  logic        previous_traffic = 1'b0;
  logic        block_at_edge = 1'b0;
  logic [9:0]  previous_depth = 10'd32;
  logic [9:0]  previous_limit = 10'd64;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_time <= '0;
    end else begin
      core_time <= core_time + 16'd1;
    end
  end

  always_comb begin
    core_status = {16'h0000, core_error_bits, core_status_bits};
    for (int k = 0; k < 6; k++) begin
      core_counters[k] = {~(core_time + 16'(k * 1000)), core_time + 16'(k * 1000)};
    end
    core_promised = core_time[10:0];
    core_reserved = ~core_time[10:0];
  end

  // Settings change only in a cycle that starts with traffic disabled, and both together
  always @(posedge core_clk) begin
    block_at_edge = core_fence_block;
    if (core_rst_n) begin
      bist_pulses += int'(cfg_bist_start);
      clear_pulses += int'(cfg_counter_clear);
    end
    #1;
    if (core_rst_n && (cfg_depth != previous_depth || cfg_limit != previous_limit)) begin
      if (previous_traffic) begin
        fail($sformatf("settings changed with traffic enabled: %0d %0d", cfg_depth, cfg_limit));
      end
      if (block_at_edge) begin
        fail($sformatf("settings changed while a held packet may be fenced: %0d %0d", cfg_depth, cfg_limit));
      end
      if (!(cfg_depth >= 32 && cfg_depth <= 867 && cfg_limit >= cfg_depth + 32 && cfg_limit <= 899)) begin
        fail($sformatf("settings out of range: %0d %0d", cfg_depth, cfg_limit));
      end
    end
    previous_traffic = cfg_traffic_en;
    previous_depth = cfg_depth;
    previous_limit = cfg_limit;
  end

  // AHB MASTER
  // Drives 100 ps after the rising edge and samples at the edge.
  logic [31:0] read_data;
  logic        read_error;

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [2:0] size,
                        input logic [31:0] data, output logic [31:0] result, output logic error);
    int wait_cycles;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    #100;
    drive_idle();
    hwdata = write ? data : 32'hDEAD_BEEF;
    wait_cycles = 0;
    @(posedge hclk);
    while (!hreadyout) begin
      if (!hresp) fail("wait state without ERROR");
      wait_cycles++;
      @(posedge hclk);
    end
    result = hrdata;
    error = hresp;
    if (error && wait_cycles != 1) fail($sformatf("ERROR response of %0d wait cycles", wait_cycles));
    if (!error && wait_cycles != 0) fail("OKAY response with a wait state");
    #100;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    access(1'b1, address, 3'b010, data, unused, error);
    if (error) fail($sformatf("ERROR on write to %03h", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    access(1'b0, address, 3'b010, 32'h0, data, error);
    if (error) fail($sformatf("ERROR on read of %03h", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("read %03h gave %08h, expected %08h", address, data, expected));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] data;
    logic        error;
    access(write, address, size, 32'hFFFF_FFFF, data, error);
    if (!error) fail($sformatf("no ERROR for size %0d at %03h", size, address));
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge hclk);
    #100;
  endtask

  // Waits on the core for a condition, at most the renewal bound plus the core's own pipeline
  task automatic expect_core_settings(input logic traffic, input logic [9:0] depth, input logic [9:0] limit);
    int waited;
    waited = 0;
    while (!(cfg_traffic_en === traffic && cfg_depth === depth && cfg_limit === limit)) begin
      @(posedge hclk);
      waited++;
      if (waited > 2 * RENEWAL_CYCLES + 4) begin
        fail($sformatf("core settings %0d %0d %0d, expected %0d %0d %0d", cfg_traffic_en, cfg_depth,
                       cfg_limit, traffic, depth, limit));
        return;
      end
    end
    #100;
  endtask

  // Reads a counter word and checks its form and its age
  task automatic check_counter(input int index, input bit check_age);
    logic [31:0] data;
    logic [15:0] low;
    int          age;
    read_register(HP_PACKETS + 12'(4 * index), data);
    low = data[15:0];
    if (data[31:16] !== ~low) fail($sformatf("counter %0d torn: %08h", index, data));
    age = int'(16'(core_time - (low - 16'(index * 1000))));
    if (check_age && age > oldest_counter) oldest_counter = age;
    if (check_age && age > (RENEWAL_CYCLES + 3) * FABRIC_PERIOD / CORE_PERIOD) begin
      fail($sformatf("counter %0d is %0d core cycles old", index, age));
    end
  endtask

  // RESET SEQUENCES
  task automatic pulse_fabric_reset(input int cycles);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #($urandom_range(1, FABRIC_PERIOD - 1));
    hresetn = 1'b1;
  endtask

  task automatic pulse_core_reset(input int cycles);
    core_reset_pin_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #($urandom_range(1, CORE_PERIOD - 1));
    core_reset_pin_n = 1'b1;
  endtask

  task automatic wait_fabric_release();
    while (!hrst_n) @(posedge hclk);
    #100;
  endtask

  // CLAMP CASES
  typedef struct {
    logic [9:0] depth;
    logic [9:0] limit;
    logic [9:0] depth_used;
    logic [9:0] limit_used;
  } clamp_case_t;

  clamp_case_t clamp_cases[9] = '{
    '{10'd0, 10'd0, 10'd32, 10'd64},
    '{10'd31, 10'd63, 10'd32, 10'd64},
    '{10'd32, 10'd64, 10'd32, 10'd64},
    '{10'd100, 10'd50, 10'd100, 10'd132},
    '{10'd100, 10'd1000, 10'd100, 10'd899},
    '{10'd500, 10'd600, 10'd500, 10'd600},
    '{10'd867, 10'd10, 10'd867, 10'd899},
    '{10'd868, 10'd899, 10'd867, 10'd899},
    '{10'd1023, 10'd1023, 10'd867, 10'd899}
  };

  clamp_case_t quick_cases[12] = '{
    '{10'd145, 10'd794, 10'd145, 10'd794},
    '{10'd500, 10'd300, 10'd500, 10'd532},
    '{10'd16, 10'd40, 10'd32, 10'd64},
    '{10'd800, 10'd850, 10'd800, 10'd850},
    '{10'd1000, 10'd1023, 10'd867, 10'd899},
    '{10'd200, 10'd150, 10'd200, 10'd232},
    '{10'd33, 10'd65, 10'd33, 10'd65},
    '{10'd700, 10'd740, 10'd700, 10'd740},
    '{10'd90, 10'd100, 10'd90, 10'd122},
    '{10'd384, 10'd666, 10'd384, 10'd666},
    '{10'd250, 10'd1023, 10'd250, 10'd899},
    '{10'd200, 10'd400, 10'd200, 10'd400}
  };

  // One zero-wait transfer in the address phase, the previous one's data in the data phase
  task automatic pipelined_write(input logic [11:0] address, input logic [31:0] previous_data);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'b010;
    hwdata = previous_data;
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("wait state or ERROR in back-to-back writes");
    #100;
  endtask

  // CTRL = 0, LOOKUP_DEPTH, CREDIT_LIMIT, one IDLE cycle, CTRL = 1
  task automatic quick_settings(input logic [9:0] depth, input logic [9:0] limit);
    pipelined_write(CTRL, 32'hDEAD_BEEF);
    pipelined_write(LOOKUP_DEPTH, 32'h0);
    pipelined_write(CREDIT_LIMIT, 32'(depth));
    drive_idle();
    hwdata = 32'(limit);
    @(posedge hclk);
    #100;
    pipelined_write(CTRL, 32'hDEAD_BEEF);
    drive_idle();
    hwdata = 32'h1;
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("wait state or ERROR in back-to-back writes");
    #100;
  endtask

  // WATCHDOG
  initial begin
    #50_000_000;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // TEST SEQUENCE
  logic [31:0] data;
  int          expected_bist;
  int          expected_clear;
  int          start_time;

  initial begin
    core_status_bits = 8'h00;
    core_error_bits = 8'h00;
    drive_idle();
    $display("clock phases: hclk %0d ps, core_clk %0d ps", fabric_phase, core_phase);

    // Both resets at the minimum length
    fork
      pulse_fabric_reset(8);
      pulse_core_reset(8);
    join
    wait_fabric_release();

    // Reset values, with an access in the first cycle after release
    expect_register(ID, 32'h4852_4101);
    expect_register(CTRL, 32'h0);
    expect_register(LOOKUP_DEPTH, 32'd64);
    expect_register(CREDIT_LIMIT, 32'd512);
    expect_register(STATUS, 32'h0);
    expect_register(ERROR, 32'h0);
    if (hresp !== 1'b0 || hreadyout !== 1'b1) fail("bus outputs after reset");
    if ($isunknown({bist_done, bist_fail, cfg_traffic_en, cfg_depth, cfg_limit, cfg_bist_start, cfg_counter_clear})) begin
      fail("unknown output after reset");
    end
    expect_core_settings(1'b0, 10'd64, 10'd512);
    fabric_cycles(2 * RENEWAL_CYCLES);
    expect_register(DEPTH_IN_USE, 32'd64);
    expect_register(LIMIT_IN_USE, 32'd512);

    // Unmapped addresses and error responses
    expect_register(12'h040, 32'h0);
    expect_register(12'hFFC, 32'h0);
    write_register(12'h100, 32'hFFFF_FFFF);
    expect_error(1'b1, CTRL, 3'b000);
    expect_error(1'b1, CTRL, 3'b001);
    expect_error(1'b1, LOOKUP_DEPTH, 3'b011);
    expect_error(1'b1, 12'h00A, 3'b010);
    expect_error(1'b0, ID, 3'b000);
    expect_error(1'b0, 12'h001, 3'b010);
    expect_register(CTRL, 32'h0);
    expect_register(LOOKUP_DEPTH, 32'd64);

    // Back-to-back write and read of one register, without an idle cycle
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = LOOKUP_DEPTH;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(posedge hclk);
    #100;
    hwdata = 32'd77;
    hwrite = 1'b0;
    @(posedge hclk);
    #100;
    drive_idle();
    @(posedge hclk);
    if (hrdata !== 32'd77 || hresp !== 1'b0) fail($sformatf("back-to-back read gave %08h", hrdata));
    #100;

    // Clamping on the core side
    foreach (clamp_cases[i]) begin
      write_register(LOOKUP_DEPTH, 32'(clamp_cases[i].depth));
      write_register(CREDIT_LIMIT, 32'(clamp_cases[i].limit));
      expect_register(LOOKUP_DEPTH, 32'(clamp_cases[i].depth));
      expect_register(CREDIT_LIMIT, 32'(clamp_cases[i].limit));
      expect_core_settings(1'b0, clamp_cases[i].depth_used, clamp_cases[i].limit_used);
      fabric_cycles(2 * RENEWAL_CYCLES);
      expect_register(DEPTH_IN_USE, 32'(clamp_cases[i].depth_used));
      expect_register(LIMIT_IN_USE, 32'(clamp_cases[i].limit_used));
    end

    // Traffic enable and the settings written while it is on
    write_register(LOOKUP_DEPTH, 32'd200);
    write_register(CREDIT_LIMIT, 32'd400);
    write_register(CTRL, 32'h1);
    start_time = $time;
    expect_core_settings(1'b1, 10'd200, 10'd400);
    if ($time - start_time > RENEWAL_CYCLES * FABRIC_PERIOD) fail("traffic enable took too long");
    write_register(LOOKUP_DEPTH, 32'd300);
    write_register(CREDIT_LIMIT, 32'd700);
    expect_register(LOOKUP_DEPTH, 32'd200);
    expect_register(CREDIT_LIMIT, 32'd400);
    expect_register(ERROR, 32'h20);
    fabric_cycles(2 * RENEWAL_CYCLES);
    if (cfg_depth !== 10'd200 || cfg_limit !== 10'd400) fail("settings moved while traffic enabled");

    // Counter clear clears ERROR[5], and one pulse reaches the core
    expected_clear = clear_pulses + 1;
    write_register(CTRL, 32'h5);
    expect_register(ERROR, 32'h0);
    expect_register(CTRL, 32'h1);
    fabric_cycles(2 * RENEWAL_CYCLES);
    if (clear_pulses != expected_clear) fail($sformatf("%0d clear pulses", clear_pulses));

    // Settings written while a held packet may be fenced wait, with the traffic held disabled
    // and the latest enable kept, until the core says that no fence stands
    repeat (2) begin
      @(posedge core_clk);
      #100;
      core_fence_block = 1'b1;
      write_register(CTRL, 32'h0);
      expect_core_settings(1'b0, 10'd200, 10'd400);
      write_register(LOOKUP_DEPTH, 32'd500);
      write_register(CREDIT_LIMIT, 32'd600);
      write_register(CTRL, 32'h1);
      fabric_cycles(3 * RENEWAL_CYCLES);
      if (cfg_traffic_en !== 1'b0 || cfg_depth !== 10'd200 || cfg_limit !== 10'd400 || cfg_settings_due !== 1'b1)
        fail($sformatf("while a fence stands: traffic %0d, settings %0d %0d, due %0d, expected 0, 200 400, 1",
                       cfg_traffic_en, cfg_depth, cfg_limit, cfg_settings_due));
      expect_register(DEPTH_IN_USE, 32'd200);
      expect_register(LIMIT_IN_USE, 32'd400);
      @(posedge core_clk);
      repeat ($urandom_range(0, 3)) @(posedge core_clk);
      #100;
      core_fence_block = 1'b0;
      expect_core_settings(1'b1, 10'd500, 10'd600);
      if (cfg_settings_due !== 1'b0) fail("settings still due after the fence cleared");
      fabric_cycles(2 * RENEWAL_CYCLES);
      expect_register(DEPTH_IN_USE, 32'd500);
      expect_register(LIMIT_IN_USE, 32'd600);
      // and back, with no fence: taken at once
      write_register(CTRL, 32'h0);
      write_register(LOOKUP_DEPTH, 32'd200);
      write_register(CREDIT_LIMIT, 32'd400);
      write_register(CTRL, 32'h1);
      expect_core_settings(1'b1, 10'd200, 10'd400);
      if (cfg_settings_due !== 1'b0) fail("settings due with no fence");
    end

    // Traffic disabled only between two loads of the configuration word
    repeat (2) begin
      foreach (quick_cases[i]) begin
        fabric_cycles($urandom_range(0, 12));
        quick_settings(quick_cases[i].depth, quick_cases[i].limit);
        expect_register(LOOKUP_DEPTH, 32'(quick_cases[i].depth));
        expect_register(CREDIT_LIMIT, 32'(quick_cases[i].limit));
        expect_register(ERROR, 32'h0);
        expect_core_settings(1'b1, quick_cases[i].depth_used, quick_cases[i].limit_used);
        fabric_cycles(2 * RENEWAL_CYCLES);
        expect_register(DEPTH_IN_USE, 32'(quick_cases[i].depth_used));
        expect_register(LIMIT_IN_USE, 32'(quick_cases[i].limit_used));
      end
    end

    // BIST start, twice in a row, gives at least one pulse and never a spurious one
    expected_bist = bist_pulses + 1;
    write_register(CTRL, 32'h3);
    fabric_cycles(2 * RENEWAL_CYCLES);
    if (bist_pulses != expected_bist) fail($sformatf("%0d BIST pulses, expected %0d", bist_pulses, expected_bist));
    write_register(CTRL, 32'h3);
    write_register(CTRL, 32'h3);
    fabric_cycles(2 * RENEWAL_CYCLES);
    if (bist_pulses < expected_bist + 1 || bist_pulses > expected_bist + 2) fail("BIST pulses of two starts");
    expected_bist = bist_pulses;
    expected_clear = clear_pulses;

    // Status and counters cross to the fabric
    core_status_bits = 8'h0E;
    core_error_bits = 8'h1F;
    fabric_cycles(RENEWAL_CYCLES + 2);
    if (bist_done !== 1'b1 || bist_fail !== 1'b1) fail("BIST result did not cross");
    expect_register(STATUS, 32'h0E);
    expect_register(ERROR, 32'h1F);
    read_register(PROMISED, data);
    if (data[31:11] !== '0 || 11'(core_time[10:0] - data[10:0]) > 11'd80) fail($sformatf("PROMISED read %08h", data));
    read_register(RESERVED, data);
    if (data[31:11] !== '0 || 11'(data[10:0] + core_time[10:0] + 11'd1) > 11'd80) fail($sformatf("RESERVED read %08h", data));
    for (int k = 0; k < 6; k++) begin
      check_counter(k, 1'b1);
    end
    repeat (40) begin
      check_counter($urandom_range(0, 5), 1'b1);
    end

    core_error_bits = 8'h00;

    // Core reset alone, at the minimum length and longer, in every phase of the handshakes
    repeat (40) begin
      fabric_cycles($urandom_range(0, 12));
      #($urandom_range(0, FABRIC_PERIOD));
      core_status_bits = 8'h0C;
      pulse_core_reset($urandom_range(8, 10));
      start_time = $time;
      if (cfg_traffic_en !== 1'b0 || cfg_depth !== 10'd32 || cfg_limit !== 10'd64) begin
        fail("core settings while the core is in reset");
      end
      @(posedge core_clk);
      while (!core_rst_n) @(posedge core_clk);
      core_status_bits = 8'h00;
      expect_core_settings(1'b1, 10'd200, 10'd400);
      if ($time - start_time > slowest_settings) slowest_settings = $time - start_time;
      if ($time - start_time > RENEWAL_CYCLES * FABRIC_PERIOD) fail("settings late after a core reset");
      fabric_cycles(RENEWAL_CYCLES + 2);
      if (bist_done !== 1'b0) fail("bist_done held after a core reset");
      expect_register(CTRL, 32'h1);
      expect_register(LOOKUP_DEPTH, 32'd200);
      check_counter(0, 1'b1);
    end
    if (bist_pulses != expected_bist || clear_pulses != expected_clear) fail("pulse after a core reset");

    // Traffic disabled while the core is in reset never reappears from an older word
    repeat (20) begin
      write_register(CTRL, 32'h1);
      expect_core_settings(1'b1, 10'd200, 10'd400);
      fabric_cycles($urandom_range(0, 8));
      #($urandom_range(0, FABRIC_PERIOD));
      fork
        pulse_core_reset($urandom_range(8, 30));
        begin
          fabric_cycles(1);
          write_register(CTRL, 32'h0);
        end
      join
      while (!core_rst_n) @(posedge core_clk);
      repeat (2 * RENEWAL_CYCLES) begin
        @(posedge hclk);
        if (cfg_traffic_en !== 1'b0) fail("traffic enabled from a word older than the core reset");
      end
    end
    write_register(CTRL, 32'h1);

    // Core reset with a start written in its first cycle after release
    pulse_core_reset(8);
    @(posedge core_clk);
    while (!core_rst_n) @(posedge core_clk);
    write_register(CTRL, 32'h3);
    fabric_cycles(2 * RENEWAL_CYCLES);
    if (bist_pulses != expected_bist + 1) fail("start lost after a core reset");
    expected_bist = bist_pulses;

    // Fabric reset alone, from a state with pulses already sent
    repeat (40) begin
      write_register(CTRL, 32'h0);
      write_register(LOOKUP_DEPTH, 32'd150);
      write_register(CREDIT_LIMIT, 32'd250);
      write_register(CTRL, 32'h1);
      write_register(LOOKUP_DEPTH, 32'd99);
      expect_core_settings(1'b1, 10'd150, 10'd250);
      core_status_bits = 8'h04;
      fabric_cycles($urandom_range(0, 12));
      #($urandom_range(0, FABRIC_PERIOD));
      fork
        begin
          logic [31:0] unused;
          logic        error;
          access(1'b1, CREDIT_LIMIT, 3'b010, 32'd700, unused, error);
        end
        begin
          @(posedge hclk);
          #($urandom_range(0, FABRIC_PERIOD - 1));
          fork
            pulse_fabric_reset($urandom_range(8, 10));
            begin
              fabric_cycles(3);
              if (hreadyout !== 1'b1 || hresp !== 1'b0 || bist_done !== 1'b0) fail("bus outputs in fabric reset");
            end
          join
        end
      join
      wait_fabric_release();
      expect_register(CTRL, 32'h0);
      expect_register(ERROR, 32'h0);
      expect_register(CREDIT_LIMIT, 32'd512);
      write_register(LOOKUP_DEPTH, 32'd120);
      expect_core_settings(1'b0, 10'd120, 10'd512);
      fabric_cycles(RENEWAL_CYCLES + 2);
      if (bist_done !== 1'b1) fail("bist_done missing after a fabric reset");
      check_counter(3, 1'b1);
    end
    if (bist_pulses != expected_bist || clear_pulses != expected_clear) fail("pulse after a fabric reset");

    // Both resets together, with a write in flight
    repeat (10) begin
      write_register(CTRL, 32'h1);
      fork
        pulse_fabric_reset($urandom_range(8, 10));
        pulse_core_reset($urandom_range(8, 14));
        begin
          logic [31:0] unused;
          logic        error;
          access(1'b1, CTRL, 3'b010, 32'h6, unused, error);
        end
      join
      wait_fabric_release();
      expect_core_settings(1'b0, 10'd64, 10'd512);
      expect_register(CTRL, 32'h0);
      expected_bist = bist_pulses;
      expected_clear = clear_pulses;
    end

    fabric_cycles(2 * RENEWAL_CYCLES);
    if (bist_pulses != expected_bist || clear_pulses != expected_clear) fail("pulse after both resets");

    $display("oldest counter read: %0d core cycles", oldest_counter);
    $display("slowest settings after a core reset: %0d ps", slowest_settings);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
