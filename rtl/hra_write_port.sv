// Write registers that merge the translated hairpin stream and the held stream into one write bus per arm.
module hra_write_port (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                hp_valid,
  input  logic [1:0]          hp_queue,
  input  logic [7:0]          hp_slot,
  input  logic [511:0]        hp_data,

  input  logic                held_load,
  input  logic                held_capture,
  input  logic                held_valid,
  input  logic [1:0]          held_queue,
  input  logic [7:0]          held_slot,
  input  logic                held_last,
  input  logic [511:0]        held_data,
  output logic                held_ready,

  input  logic                following_held,   // the reader follows the held stream's packet
  input  logic [3:0]          bank_held_empty,  // no held entry of the bank in use
  input  logic [3:0]          bank_held_full,   // both held entries of the bank in use

  output logic [3:0]          hp_push,
  output logic [3:0]          held_push,
  output logic [1:0][7:0]     arm_row,
  output logic [1:0][511:0]   arm_data,
  output logic                late_push,        // the skid's segment is pushed in this cycle
  output logic [9:0]          late_place,       // its queue and slot
  output logic [3:0]          held_done,        // last segment of a held packet pushed, per queue
  output logic [3:0]          held_queue_push   // a held segment pushed, per queue
);

  // Slot j of a queue is in bank {j[0], j[1]}, so a stream alternates between
  // the arms from one segment to the next, and bank b is in arm b[1].
  function automatic logic [1:0] bank_of(input logic [7:0] slot);
    bank_of = {slot[0], slot[1]};
  endfunction

  // HELD STREAM
  // A held segment waits here while the held entries of its bank may be full
  // when it arrives. The bank count is read a cycle ahead of the push, so a
  // push already on the bus counts as an entry in use.
  logic         held_stream_valid;
  logic [1:0]   held_stream_queue;
  logic [1:0]   held_stream_bank;
  logic         held_stream_last;
  logic [7:0]   held_stream_row;
  logic [511:0] held_stream_data;
  logic         held_bank_room;
  logic         held_blocked;
  logic         held_go;
  logic         held_clock;

  // HAIRPIN SKID
  // While the reader follows a held packet that is still arriving, its
  // segments take their arm ahead of a hairpin segment, which then waits a
  // cycle in the skid. Both streams alternate between the arms, so the skid
  // drains in the next cycle while the held stream moves to the other arm, and
  // a hairpin stream is never more than one cycle late. The held segment waits
  // only where it would take the arm of the skid's segment, at the start of a
  // held packet. At other times a hairpin segment goes first, as the reader
  // may trail its packet by the least distance.
  logic         skid_valid;
  logic [1:0]   skid_queue;
  logic [7:0]   skid_slot;
  logic [511:0] skid_data;
  logic         skid_arm;
  logic         hp_arm;
  logic         held_arm;
  logic         hp_go;
  logic         hp_first;
  logic         skid_load;
  logic         skid_clock;

  assign skid_arm = skid_slot[0];
  assign hp_arm = hp_slot[0];
  assign held_arm = held_stream_bank[1];

  assign held_bank_room = bank_held_empty[held_stream_bank] | (~bank_held_full[held_stream_bank] & ~held_push[held_stream_bank]);
  assign hp_first = hp_valid & ~following_held & ~(skid_valid & (hp_arm == skid_arm));
  assign held_blocked = (skid_valid & (skid_arm == held_arm)) | (hp_first & (hp_arm == held_arm));
  assign held_go = held_stream_valid & held_bank_room & ~held_blocked;
  assign held_ready = ~held_stream_valid | held_go;

  assign hp_go = hp_valid & ~(skid_valid & (hp_arm == skid_arm)) & ~(held_go & (hp_arm == held_arm));
  assign skid_load = hp_valid & ~hp_go;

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
    .enable      (held_capture),
    .test_enable (scan_en),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_stream_queue <= held_queue;
    held_stream_bank <= bank_of(held_slot);
    held_stream_last <= held_last;
    held_stream_row <= {held_queue, held_slot[7:2]};
    held_stream_data <= held_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      late_push <= 1'b0;
    end else begin
      skid_valid <= skid_load;
      late_push <= skid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid)
      late_place <= {skid_queue, skid_slot};
  end

  hra_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_queue <= hp_queue;
    skid_slot <= hp_slot;
    skid_data <= hp_data;
  end

  // PUSH FLAGS
  // Slot j of queue q is in bank {j[0], j[1]}, row 64q + j/4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hp_push <= 4'b0000;
      held_push <= 4'b0000;
      held_done <= 4'b0000;
      held_queue_push <= 4'b0000;
    end else begin
      for (int b = 0; b < 4; b++) begin
        hp_push[b] <= (hp_go & (bank_of(hp_slot) == 2'(b))) | (skid_valid & (bank_of(skid_slot) == 2'(b)));
        held_push[b] <= held_go & (held_stream_bank == 2'(b));
        held_done[b] <= held_go & held_stream_last & (held_stream_queue == 2'(b));
        held_queue_push[b] <= held_go & (held_stream_queue == 2'(b));
      end
    end
  end

  // ARM WRITE REGISTERS
  // A hairpin segment takes its arm's register straight from the translator
  // or from the skid, and a held segment takes the other arm's.
  logic [1:0] arm_clock;

  for (genvar a = 0; a < 2; a++) begin : g_arm
    logic skid_here;
    logic hp_here;
    logic held_here;

    assign skid_here = skid_valid & (skid_arm == 1'(a));
    assign hp_here = hp_go & (hp_arm == 1'(a));
    assign held_here = held_go & (held_arm == 1'(a));

    hra_clock_gate u_arm_gate (
      .clk         (clk),
      .enable      (skid_here | hp_here | held_here),
      .test_enable (scan_en),
      .gclk        (arm_clock[a])
    );

    always_ff @(posedge arm_clock[a]) begin
      if (skid_here) begin
        arm_row[a] <= {skid_queue, skid_slot[7:2]};
        arm_data[a] <= skid_data;
      end else if (hp_here) begin
        arm_row[a] <= {hp_queue, hp_slot[7:2]};
        arm_data[a] <= hp_data;
      end else begin
        arm_row[a] <= held_stream_row;
        arm_data[a] <= held_stream_data;
      end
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

  load_is_captured: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) held_load |-> held_capture);
  load_only_when_ready: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) held_load |-> held_ready);
  one_push_per_arm: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $countones({hp_push[1:0], held_push[1:0]}) <= 1 && $countones({hp_push[3:2], held_push[3:2]}) <= 1);
  skid_keeps_order: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) skid_valid && hp_valid && hp_go |-> hp_arm != skid_arm);
  held_waits_only_for_hairpins: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) held_stream_valid && held_bank_room && !held_go |-> (skid_valid && skid_arm == held_arm) || (hp_first && hp_arm == held_arm));

endmodule
