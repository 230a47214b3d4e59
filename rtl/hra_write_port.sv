// Write registers that put the translated hairpin stream and the held stream on their own write bus in each arm.
module hra_write_port (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                hp_valid,
  input  logic [1:0]          hp_queue,
  input  logic [7:0]          hp_slot,
  input  logic [511:0]        hp_data,

  input  logic                held_load,
  input  logic                held_valid,
  input  logic [1:0]          held_queue,
  input  logic [7:0]          held_slot,
  input  logic                held_last,
  input  logic [511:0]        held_data,
  output logic                held_ready,

  input  logic [3:0]          bank_held_empty,  // no held entry of the bank in use
  input  logic [3:0]          bank_held_full,   // both held entries of the bank in use

  output logic [3:0]          hp_push,
  output logic [3:0]          held_push,
  output logic [1:0][7:0]     hp_arm_row,
  output logic [1:0][511:0]   hp_arm_data,
  output logic [1:0][7:0]     held_arm_row,
  output logic [1:0][511:0]   held_arm_data,
  output logic [3:0]          held_done,        // last segment of a held packet pushed, per queue
  output logic [3:0]          held_queue_push   // a held segment pushed, per queue
);

  // HELD STREAM
  // A held segment waits here only while the held entries of its bank may be
  // full when it arrives. The bank count is read a cycle ahead of the push, so
  // a push already on the bus counts as an entry in use.
  logic         held_stream_valid;
  logic [1:0]   held_stream_queue;
  logic [1:0]   held_stream_bank;
  logic         held_stream_last;
  logic [7:0]   held_stream_row;
  logic [511:0] held_stream_data;
  logic         held_bank_room;
  logic         held_go;
  logic         held_clock;

  assign held_bank_room = bank_held_empty[held_stream_bank] | (~bank_held_full[held_stream_bank] & ~held_push[held_stream_bank]);
  assign held_go = held_stream_valid & held_bank_room;
  assign held_ready = ~held_stream_valid | held_go;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_stream_valid <= 1'b0;
    else if (held_load)
      held_stream_valid <= held_valid;
    else if (held_go)
      held_stream_valid <= 1'b0;
  end

  hra_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_stream_queue <= held_queue;
    held_stream_bank <= held_slot[1:0];
    held_stream_last <= held_last;
    held_stream_row <= {held_queue, held_slot[7:2]};
    held_stream_data <= held_data;
  end

  // PUSH FLAGS
  // Slot j of queue q is in bank j mod 4, row 64q + j/4, and bank b in arm b/2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hp_push <= 4'b0000;
      held_push <= 4'b0000;
      held_done <= 4'b0000;
      held_queue_push <= 4'b0000;
    end else begin
      for (int b = 0; b < 4; b++) begin
        hp_push[b] <= hp_valid & (hp_slot[1:0] == 2'(b));
        held_push[b] <= held_go & (held_stream_bank == 2'(b));
        held_done[b] <= held_go & held_stream_last & (held_stream_queue == 2'(b));
        held_queue_push[b] <= held_go & (held_stream_queue == 2'(b));
      end
    end
  end

  // ARM WRITE REGISTERS
  // Each arm has a hairpin bus and a held bus, so a held segment never waits
  // for a hairpin segment written to the same arm.
  logic [1:0] hp_arm_clock;
  logic [1:0] held_arm_clock;

  for (genvar a = 0; a < 2; a++) begin : g_arm
    logic hp_here;
    logic held_here;

    assign hp_here = hp_valid & (hp_slot[1] == 1'(a));
    assign held_here = held_go & (held_stream_bank[1] == 1'(a));

    hra_clock_gate u_hp_arm_gate (
      .clk         (clk),
      .enable      (hp_here),
      .test_enable (scan_en),
      .gclk        (hp_arm_clock[a])
    );

    hra_clock_gate u_held_arm_gate (
      .clk         (clk),
      .enable      (held_here),
      .test_enable (scan_en),
      .gclk        (held_arm_clock[a])
    );

    always_ff @(posedge hp_arm_clock[a]) begin
      hp_arm_row[a] <= {hp_queue, hp_slot[7:2]};
      hp_arm_data[a] <= hp_data;
    end

    always_ff @(posedge held_arm_clock[a]) begin
      held_arm_row[a] <= held_stream_row;
      held_arm_data[a] <= held_stream_data;
    end
  end

  // CHECKS
  // A check starts only after a reset of the core domain has been seen, since
  // the state before the first reset is arbitrary. The flag loads nothing, so
  // synthesis keeps no cell of it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  load_only_when_ready: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) held_load |-> held_ready);
  one_push_per_bus: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $countones(hp_push[1:0]) <= 1 && $countones(hp_push[3:2]) <= 1 && $countones(held_push[1:0]) <= 1 && $countones(held_push[3:2]) <= 1);

endmodule
