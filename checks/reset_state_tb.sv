`timescale 1ns/1ps

module reset_state_tb;

  `include "reset_state_config.svh"   // TRACKER_ENTRIES, 0 for a netlist

  localparam real CORE_NS = 0.68;
  localparam real FABRIC_NS = 2.5;
  localparam int RESET_CYCLES = 8;    // shortest reset of each clock
  localparam int WATCH_CYCLES = 64;   // hclk cycles watched after the fabric reset ends

  // PORTS
  logic         core_clk = 0;
  logic         hclk = 0;
  logic         core_rst_n = 1;
  logic         hresetn = 1;
  wire          hp_credit_valid;
  wire          nt_tready;
  wire          mo_tvalid;
  wire          mo_tlast;
  wire          hreadyout;
  wire          hresp;
  wire          bist_done;
  wire          bist_fail;

  // Only the RTL takes the tracker size; the netlist has it built in.
  `define RESET_STATE_PORTS \
    .core_clk        (core_clk), \
    .core_rst_n      (core_rst_n), \
    .hclk            (hclk), \
    .hresetn         (hresetn), \
    .hp_tvalid       (1'b0), \
    .hp_tdata        (512'd0), \
    .hp_tkeep        (64'd0), \
    .hp_tlast        (1'b0), \
    .hp_tuser        (96'd0), \
    .hp_credit_valid (hp_credit_valid), \
    .nt_tvalid       (1'b0), \
    .nt_tready       (nt_tready), \
    .nt_tdata        (512'd0), \
    .nt_tkeep        (64'd0), \
    .nt_tlast        (1'b0), \
    .nt_tuser        (96'd0), \
    .mo_tvalid       (mo_tvalid), \
    .mo_tready       (1'b1), \
    .mo_tdata        (), \
    .mo_tkeep        (), \
    .mo_tlast        (mo_tlast), \
    .mo_tuser        (), \
    .mo_tag          (), \
    .mo_recirculated (), \
    .hsel            (1'b0), \
    .haddr           (12'd0), \
    .htrans          (2'd0), \
    .hwrite          (1'b0), \
    .hsize           (3'd2), \
    .hwdata          (32'd0), \
    .hready          (1'b1), \
    .hrdata          (), \
    .hreadyout       (hreadyout), \
    .hresp           (hresp), \
    .bist_done       (bist_done), \
    .bist_fail       (bist_fail), \
    .scan_en         (1'b0), \
    .test_mode       (1'b0), \
    .scan_in         (16'd0), \
    .scan_out        ()

  if (TRACKER_ENTRIES > 0) begin : g_rtl
    hopak_hra #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) dut (`RESET_STATE_PORTS);
  end else begin : g_netlist
    hopak_hra dut (`RESET_STATE_PORTS);
  end

  // CLOCKS
  // hclk starts a third of a core cycle late, so no edges of the two clocks meet.
  always #(CORE_NS / 2) core_clk = ~core_clk;
  initial begin
    #(CORE_NS / 3);
    forever #(FABRIC_NS / 2) hclk = ~hclk;
  end

  // RESETS
  // Both pins fall between clock edges and are held exactly the shortest length.
  realtime core_fall;
  realtime fabric_fall;

  initial begin
    #(3.4 * CORE_NS);
    core_fall = $realtime;
    core_rst_n = 0;
    #(0.9 * FABRIC_NS - 2.4 * CORE_NS);
    fabric_fall = $realtime;
    hresetn = 0;
  end

  initial begin
    wait (core_rst_n === 0);
    #(RESET_CYCLES * CORE_NS);
    core_rst_n = 1;
  end

  initial begin
    wait (hresetn === 0);
    #(RESET_CYCLES * FABRIC_NS);
    hresetn = 1;
  end

  // WATCH
  // Core outputs are watched from the second core_clk edge after the pin falls, the fabric outputs
  // from the second hclk edge after the pin rises, where the reset ends. Each is read at the
  // falling edge of its clock.
  string names [8] = '{"nt_tready", "mo_tvalid", "hp_credit_valid", "mo_tlast",
                       "hreadyout", "hresp", "bist_done", "bist_fail"};
  int unknown [8] = '{default: 0};
  int watched [8] = '{default: 0};

  task automatic note(int index, logic value);
    watched[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) $display("UNKNOWN %s at %0.3f ns", names[index], $realtime);
      unknown[index]++;
    end
  endtask

  bit core_watch = 0;
  bit fabric_watch = 0;
  bit done = 0;

  initial begin
    wait (core_rst_n === 0);
    repeat (2) @(posedge core_clk);
    core_watch = 1;
  end

  initial begin
    wait (hresetn === 0);
    wait (hresetn === 1);
    repeat (2) @(posedge hclk);
    fabric_watch = 1;
    repeat (WATCH_CYCLES) @(posedge hclk);
    done = 1;
  end

  always @(negedge core_clk) begin
    if (core_watch && !done) begin
      note(0, nt_tready);
      note(1, mo_tvalid);
      note(2, hp_credit_valid);
      note(3, mo_tlast);
    end
  end

  always @(negedge hclk) begin
    if (fabric_watch && !done) begin
      note(4, hreadyout);
      note(5, hresp);
      note(6, bist_done);
      note(7, bist_fail);
    end
  end

  // VERDICT
  initial begin
    automatic int faults = 0;
    wait (done);
    #1;
    foreach (names[index]) begin
      if (watched[index] == 0) begin
        $error("%s was never read", names[index]);
        faults++;
      end else if (unknown[index] != 0) begin
        $error("%s unknown in %0d of %0d cycles", names[index], unknown[index], watched[index]);
        faults++;
      end else begin
        $display("known %s in %0d cycles", names[index], watched[index]);
      end
    end
    $display("reset state: %0d outputs unknown after reset", faults);
    $finish;
  end

  initial begin
    #10us;
    $error("watchdog: the resets never ended");
    $finish;
  end

endmodule
