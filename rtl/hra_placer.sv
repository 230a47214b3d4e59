// Queue choice and place assignment for each tracked SOP, in tracker order.
module hra_placer #(
  parameter int INDEX_WIDTH = 8,
  parameter int DESC_WIDTH = 117 + INDEX_WIDTH
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,

  input  logic                   hp_sop,
  input  logic [5:0]             hp_segments,
  input  logic [95:0]            hp_user,
  input  logic [10:0]            hp_tag,
  input  logic [INDEX_WIDTH-1:0] hp_index,
  output logic [1:0]             hp_queue,
  output logic [7:0]             hp_slot,

  input  logic                   held_sop,        // new-traffic SOP at the key register
  input  logic [5:0]             held_segments,
  input  logic                   held_admit,
  input  logic [95:0]            held_user,
  input  logic [10:0]            held_tag,
  input  logic [INDEX_WIDTH-1:0] held_index,
  input  logic                   held_fenced,
  output logic [1:0]             held_queue,
  output logic [7:0]             held_slot,
  output logic                   held_room,

  input  logic                   free_valid,      // one slot read out
  input  logic [1:0]             free_queue,

  output logic                   hp_desc_valid,
  output logic [1:0]             hp_desc_queue,
  output logic [DESC_WIDTH-1:0]  hp_desc,
  output logic                   held_desc_valid,
  output logic [1:0]             held_desc_queue,
  output logic [DESC_WIDTH-1:0]  held_desc
);

  // QUEUE STATE
  logic [3:0][7:0] tail;          // next slot to assign
  logic [3:0][8:0] room;          // slots not assigned

  // QUEUE CHOICE
  // The hairpin takes the queue with most room, and the next best is kept for
  // a held packet while a hairpin SOP is placed in the same cycle. Ties go to
  // the lower queue.
  logic [3:0][3:0] beats;
  logic [3:0]      best;
  logic [3:0]      second;
  logic [1:0]      best_queue;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j)
          beats[i][j] = (room[i] >= room[j]);
        else
          beats[i][j] = (room[i] > room[j]);
      end
    end

    for (int i = 0; i < 4; i++) begin
      best[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j != i)
          best[i] = best[i] & beats[i][j];
      end
    end

    for (int i = 0; i < 4; i++) begin
      second[i] = ~best[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i)
          second[i] = second[i] & (beats[i][j] | best[j]);
      end
    end

    best_queue = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (best[i])
        best_queue = 2'(i);
    end
  end

  // A held packet goes to a queue that fits it and that the reader is not
  // on, when there is one. Its descriptor write would otherwise share the
  // descriptor port with the head refills of the queue being read, and a run
  // of short packets of one flow then empties that queue's head FIFO. Both
  // choices are formed from the registered counts, and the fit only picks one.
  logic [3:0]      held_choice;
  logic [3:0]      held_fits;
  logic [3:0]      unread;
  logic [3:0][3:0] unread_beats;
  logic [3:0]      unread_best;
  logic [3:0]      unread_second;
  logic [3:0]      plain_choice;
  logic [3:0]      unread_choice;
  logic            unread_fits;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      held_fits[q] = (room[q] >= 9'(held_segments));
      unread[q] = (free_queue != 2'(q));
    end

    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        unread_beats[i][j] = (unread[i] & ~unread[j]) | ((unread[i] == unread[j]) & beats[i][j]);
      end
    end

    for (int i = 0; i < 4; i++) begin
      unread_best[i] = 1'b1;
      unread_second[i] = ~best[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          unread_best[i] = unread_best[i] & unread_beats[i][j];
          unread_second[i] = unread_second[i] & (unread_beats[i][j] | best[j]);
        end
      end
    end
  end

  assign plain_choice = hp_sop ? second : best;
  assign unread_choice = hp_sop ? unread_second : unread_best;
  assign unread_fits = |(unread_choice & unread & held_fits);
  assign held_choice = unread_fits ? unread_choice : plain_choice;
  assign hp_queue = best_queue;
  assign hp_slot = tail[best_queue];
  assign held_slot = tail[held_queue];
  assign held_room = |(held_choice & held_fits);

  always_comb begin
    held_queue = 2'd0;
    for (int q = 0; q < 4; q++) begin
      if (held_choice[q])
        held_queue = 2'(q);
    end
  end

  // STATE UPDATE
  // Both outcomes of the held admission are ready before it arrives from the tracker.
  // The slot read out comes late from the reader, so the room is formed with and
  // without it and the read only selects.
  logic [3:0]      hp_here;
  logic [3:0]      held_here;
  logic [3:0]      free_here;
  logic [3:0][7:0] tail_plain;
  logic [3:0][7:0] tail_held;
  logic [3:0][8:0] room_up;
  logic [3:0][8:0] room_plain;
  logic [3:0][8:0] room_plain_up;
  logic [3:0][8:0] room_held;
  logic [3:0][8:0] room_held_up;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      hp_here[q] = hp_sop & (hp_queue == 2'(q));
      held_here[q] = held_admit & held_choice[q];
      free_here[q] = free_valid & (free_queue == 2'(q));
      tail_plain[q] = tail[q] + (hp_here[q] ? 8'(hp_segments) : 8'd0);
      tail_held[q] = tail[q] + 8'(held_segments);
      room_up[q] = room[q] + 9'd1;
      room_plain[q] = room[q] - (hp_here[q] ? 9'(hp_segments) : 9'd0);
      room_plain_up[q] = room_up[q] - (hp_here[q] ? 9'(hp_segments) : 9'd0);
      room_held[q] = room[q] - 9'(held_segments);
      room_held_up[q] = room_up[q] - 9'(held_segments);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      for (int q = 0; q < 4; q++) begin
        tail[q] <= 8'd0;
        room[q] <= 9'd256;
      end
    end else begin
      for (int q = 0; q < 4; q++) begin
        tail[q] <= held_here[q] ? tail_held[q] : tail_plain[q];
        case ({held_here[q], free_here[q]})
          2'b00: room[q] <= room_plain[q];
          2'b01: room[q] <= room_plain_up[q];
          2'b10: room[q] <= room_held[q];
          default: room[q] <= room_held_up[q];
        endcase
      end
    end
  end

  // DESCRIPTOR WRITES
  // A hairpin leaves with realm 0 and both deltas 0.
  logic [95:0] hp_user_out;
  logic        hp_desc_clock;
  logic        held_desc_clock;

  always_comb begin
    hp_user_out = hp_user;
    hp_user_out[46:44] = 3'd0;
    hp_user_out[95:64] = 32'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hp_desc_valid <= 1'b0;
      held_desc_valid <= 1'b0;
    end else begin
      hp_desc_valid <= hp_sop;
      held_desc_valid <= held_admit;
    end
  end

  hra_clock_gate u_hp_desc_gate (
    .clk         (clk),
    .enable      (hp_sop),
    .test_enable (scan_en),
    .gclk        (hp_desc_clock)
  );

  hra_clock_gate u_held_desc_gate (
    .clk         (clk),
    .enable      (held_sop),
    .test_enable (scan_en),
    .gclk        (held_desc_clock)
  );

  always_ff @(posedge hp_desc_clock) begin
    hp_desc_queue <= hp_queue;
    hp_desc <= {1'b0, hp_index, 1'b1, tail[hp_queue], hp_tag, hp_user_out};
  end

  always_ff @(posedge held_desc_clock) begin
    held_desc_queue <= held_queue;
    held_desc <= {held_fenced, held_index, 1'b0, tail[held_queue], held_tag, held_user};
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

  hairpin_has_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) hp_sop |-> room[hp_queue] >= 9'(hp_segments));
  held_has_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) held_admit |-> room[held_queue] >= 9'(held_segments));
  queues_differ: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) hp_sop && held_admit |-> hp_queue != held_queue);

endmodule
