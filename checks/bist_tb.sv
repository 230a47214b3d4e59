`timescale 1ns/1ps

module bist_tb;

  localparam real CORE_NS = 0.68;
  localparam real FABRIC_NS = 2.5;
  localparam int RESET_CYCLES = 16;      // hclk cycles, more than either reset needs
  localparam int TIMEOUT_CYCLES = 8000;  // hclk cycles from the start, about 29,000 core cycles
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam int CTRL_BIST_START = 1;

  // PORTS
  logic        core_clk = 0;
  logic        hclk = 0;
  logic        core_rst_n = 0;
  logic        hresetn = 0;
  logic        hsel = 0;
  logic [11:0] haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [31:0] hwdata = 0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         bist_done;
  wire         bist_fail;

  hopak_hra dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hp_tvalid       (1'b0),
    .hp_tdata        (512'd0),
    .hp_tkeep        (64'd0),
    .hp_tlast        (1'b0),
    .hp_tuser        (96'd0),
    .hp_credit_valid (),
    .nt_tvalid       (1'b0),
    .nt_tready       (),
    .nt_tdata        (512'd0),
    .nt_tkeep        (64'd0),
    .nt_tlast        (1'b0),
    .nt_tuser        (96'd0),
    .mo_tvalid       (),
    .mo_tready       (1'b1),
    .mo_tdata        (),
    .mo_tkeep        (),
    .mo_tlast        (),
    .mo_tuser        (),
    .mo_tag          (),
    .mo_recirculated (),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (3'd2),
    .hwdata          (hwdata),
    .hready          (1'b1),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        ()
  );

  // CLOCKS
  // hclk starts a third of a core cycle late, so no edges of the two clocks meet.
  always #(CORE_NS / 2) core_clk = ~core_clk;
  initial begin
    #(CORE_NS / 3);
    forever #(FABRIC_NS / 2) hclk = ~hclk;
  end

  int core_cycles = 0;
  always @(posedge core_clk) core_cycles++;

  // AHB-LITE
  // Inputs change a tenth of a cycle after the edge, and read data is taken at the edge that ends
  // the data phase.
  task automatic ahb_access(input logic [11:0] address, input logic write, input logic [31:0] value,
                            output logic [31:0] data);
    @(posedge hclk);
    #(FABRIC_NS / 10);
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    #(FABRIC_NS / 10);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = write ? value : 32'd0;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    data = hrdata;
    if (hresp !== 1'b0) $error("AHB-Lite access to 0x%03h answered ERROR", address);
  endtask

  // RUN
  bit expect_fail;
  logic [31:0] status;
  logic [31:0] ignored;
  int start_cycle;

  initial begin
    expect_fail = $test$plusargs("expect_fail");

    repeat (RESET_CYCLES) @(posedge hclk);
    #(FABRIC_NS / 4);
    core_rst_n = 1;
    hresetn = 1;
    repeat (RESET_CYCLES) @(posedge hclk);

    ahb_access(REG_CTRL, 1'b1, 32'd1 << CTRL_BIST_START, ignored);
    start_cycle = core_cycles;
    fork
      wait (bist_done === 1'b1);
      repeat (TIMEOUT_CYCLES) @(posedge hclk);
    join_any
    disable fork;

    if (bist_done !== 1'b1) begin
      $error("BIST: bist_done did not rise within %0d hclk cycles of the start", TIMEOUT_CYCLES);
    end else begin
      $display("BIST done %0d core cycles after the start, bist_fail %b", core_cycles - start_cycle, bist_fail);
      if (bist_fail !== expect_fail) $error("BIST: bist_fail is %b, expected %b", bist_fail, expect_fail);
    end

    // The status word is a snapshot, renewed at least every 16 hclk cycles.
    repeat (40) @(posedge hclk);
    ahb_access(REG_STATUS, 1'b0, 32'd0, status);
    $display("BIST STATUS 0x%08h", status);
    if (status[3:1] !== {expect_fail, 1'b1, 1'b0})
      $error("BIST: STATUS bits 3 to 1 are %b, expected %b", status[3:1], {expect_fail, 2'b10});

    $finish;
  end

endmodule
