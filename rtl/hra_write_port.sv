// Write stream registers that feed the translated hairpin stream and the held stream to the banks.
module hra_write_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         hp_valid,
  input  logic [1:0]   hp_queue,
  input  logic [7:0]   hp_slot,
  input  logic [511:0] hp_data,

  input  logic         held_load,
  input  logic         held_valid,
  input  logic [1:0]   held_queue,
  input  logic [7:0]   held_slot,
  input  logic         held_last,
  input  logic [511:0] held_data,
  output logic         held_ready,

  input  logic [3:0]   bank_full,       // held entries of the bank in use

  output logic [3:0]   hp_push,
  output logic [7:0]   hp_row,
  output logic [511:0] hp_push_data,
  output logic [3:0]   held_push,
  output logic [7:0]   held_row,
  output logic [511:0] held_push_data,
  output logic [3:0]   held_done        // last segment of a held packet pushed, per queue
);

  // HAIRPIN STREAM
  // Slot j of queue q is in bank j mod 4, row 64q + j/4.
  logic       hp_stream_valid;
  logic [1:0] hp_stream_bank;
  logic       hp_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hp_stream_valid <= 1'b0;
    else
      hp_stream_valid <= hp_valid;
  end

  hra_clock_gate u_hp_gate (
    .clk         (clk),
    .enable      (hp_valid),
    .test_enable (scan_en),
    .gclk        (hp_clock)
  );

  always_ff @(posedge hp_clock) begin
    hp_stream_bank <= hp_slot[1:0];
    hp_row <= {hp_queue, hp_slot[7:2]};
    hp_push_data <= hp_data;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      hp_push[b] = hp_stream_valid & (hp_stream_bank == 2'(b));
    end
  end

  // HELD STREAM
  // A held segment waits here while the held entries of its bank are full.
  logic       held_stream_valid;
  logic [1:0] held_stream_queue;
  logic [1:0] held_stream_bank;
  logic       held_stream_last;
  logic       held_go;
  logic       held_clock;

  assign held_go = held_stream_valid & ~bank_full[held_stream_bank];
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
    held_row <= {held_queue, held_slot[7:2]};
    held_push_data <= held_data;
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      held_push[b] = held_go & (held_stream_bank == 2'(b));
      held_done[b] = held_go & held_stream_last & (held_stream_queue == 2'(b));
    end
  end

  // CHECKS
  load_only_when_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) held_load |-> held_ready);

endmodule
