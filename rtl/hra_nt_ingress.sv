// New-traffic input, tracker query, bypass FIFO and the held stream.
module hra_nt_ingress #(
  parameter int BYPASS_DEPTH = 11,
  parameter int INDEX_WIDTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         counter_clear,
  input  logic         traffic_enable,

  input  logic         nt_tvalid,
  output logic         nt_tready,
  input  logic [511:0] nt_tdata,
  input  logic [63:0]  nt_tkeep,
  input  logic         nt_tlast,
  input  logic [95:0]  nt_tuser,

  // key register, read by the tracker and the placer
  output logic         key_sop,
  output logic [31:0]  key_hash,
  output logic [5:0]   key_segments,
  output logic [95:0]  key_user,
  output logic         room,
  input  logic         tracked,
  input  logic         admit,
  input  logic         overflow,
  input  logic [INDEX_WIDTH-1:0] index,
  input  logic         release_valid,   // a packet of release_index leaves the tracker now
  input  logic [INDEX_WIDTH-1:0] release_index,
  input  logic         hp_overflow,     // a hairpin SOP took an overflow entry
  input  logic         hp_sop,          // hairpin SOP at its key register
  input  logic [31:0]  hp_hash,
  input  logic [3:0]   bucket_may_overflow,

  // admission conditions
  input  logic [10:0]  admission_free,  // free less the margin that credits still need
  input  logic         placer_room,
  input  logic [1:0]   placer_queue,
  input  logic [7:0]   placer_slot,
  input  logic [10:0]  fence_free,      // admission room under the fence bound

  // held stream
  input  logic         held_ready,
  output logic         held_load,
  output logic         held_capture,     // the held stream's data may load, ahead of the route
  output logic         held_valid,
  output logic [511:0] held_data,
  output logic [1:0]   held_queue,
  output logic [7:0]   held_slot,
  output logic         held_last,
  output logic         held_waiting,
  output logic         bypass_blocking,  // SOP has a packet of its flow in the FIFO
  output logic         held_fenced,      // admitted held packet waits on a bypass packet of its flow
  output logic         bypass_fence,     // a fenced held packet waits on the FIFO
  output logic         bypass_fence_head, // the SOP at the issue pointer is fenced, for checks only

  // bypass FIFO, issue side and output side
  input  logic         bypass_token,
  input  logic         bypass_pop,
  output logic         bypass_available,
  output logic         bypass_ready0,
  output logic [5:0]   bypass_segments0,
  output logic         bypass_ready1,
  output logic [5:0]   bypass_segments1,
  output logic [511:0] bypass_data,
  output logic [95:0]  bypass_user,
  output logic         bypass_last,

  output logic [31:0]  packet_count,
  output logic [31:0]  held_count,
  output logic [31:0]  overflow_count,
  output logic [1:0]   error_flags      // length, framing
);

  // A held SOP that leaves the key register is issued about eight cycles
  // later, and the reader needs that many bypass segments in the meantime.
  // A bypass segment keeps its entry until the egress takes it, three cycles
  // after its issue, and the entry is written again in that cycle, so eleven
  // entries leave eight ahead of the reader.
  localparam int POINTER_WIDTH = $clog2(BYPASS_DEPTH);
  localparam logic [10:0] RESERVE = 11'd93;

  function automatic logic [5:0] segments_of(input logic [11:0] length);
    if (length == 12'd0 || length > 12'd2048) begin
      segments_of = 6'd32;
    end else begin
      segments_of = 6'(length[11:6]) + 6'(length[5:0] != 6'd0);
    end
  endfunction

  function automatic logic [63:0] last_keep_of(input logic [11:0] length);
    logic [5:0] tail;
    tail = length[5:0];
    if (length == 12'd0 || length > 12'd2048 || tail == 6'd0) begin
      last_keep_of = '1;
    end else begin
      last_keep_of = (64'd1 << tail) - 64'd1;
    end
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] step(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(BYPASS_DEPTH - 1))
      step = '0;
    else
      step = pointer + 1'b1;
  endfunction

  // INPUT FIFO
  // Two entries at the pins. The ready is registered and looks only at the
  // count after this cycle, so it never depends on a transfer in flight.
  logic [1:0]   fifo_count;
  logic         ready_q;
  // Packed, so that each slot is a plain register: the two slots have
  // clocks of their own, which a memory array cannot hold.
  logic [1:0][511:0] slot_data;
  logic [1:0][63:0]  slot_keep;
  logic [1:0]        slot_last;
  logic [1:0][95:0]  slot_user;
  logic         write_slot;
  logic         read_slot;
  logic [511:0] first_data;
  logic [63:0]  first_keep;
  logic         first_last;
  logic [95:0]  first_user;
  logic         fifo_push;
  logic         fifo_pop;
  logic [1:0]   fifo_remaining;
  logic [1:0]   slot_clock;

  assign fifo_push = nt_tvalid & nt_tready;
  assign fifo_remaining = fifo_count - 2'(fifo_pop);

  // PACKET BOUNDARY AT THE PINS
  // Traffic disable stops nt_ only between packets, so a packet already
  // started is taken whole and a bypass read of it never starves. The length
  // is kept raw, so that only a short decode lies behind the pins.
  logic [4:0]  pins_index;        // index of the next segment at the pins
  logic [11:0] pins_length;
  logic        pins_single;
  logic        pins_final;

  assign pins_single = (nt_tuser[43:32] != 12'd0) & (nt_tuser[43:32] <= 12'd64);
  assign pins_final = (6'(pins_index) == segments_of(pins_length) - 6'd1);

  // Both outcomes of a transfer are ready before nt_tvalid arrives.
  logic [4:0] pins_index_pushed;
  logic       pins_inside_pushed;
  logic       ready_pushed;
  logic       ready_idle;

  always_comb begin
    if (pins_index == 5'd0) begin
      pins_index_pushed = {4'd0, ~pins_single};
      pins_inside_pushed = ~pins_single;
    end else begin
      pins_index_pushed = pins_final ? 5'd0 : pins_index + 5'd1;
      pins_inside_pushed = ~pins_final;
    end
  end

  assign ready_pushed = (traffic_enable | pins_inside_pushed) & (fifo_remaining == 2'd0);
  assign ready_idle = (traffic_enable | (pins_index != 5'd0)) & (fifo_remaining != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      ready_q <= 1'b0;
      pins_index <= 5'd0;
    end else begin
      fifo_count <= fifo_remaining + 2'(fifo_push);
      ready_q <= fifo_push ? ready_pushed : ready_idle;
      if (fifo_push)
        pins_index <= pins_index_pushed;
    end
  end

  // Loaded in every cycle between packets, so nt_tvalid stays off its enable.
  always_ff @(posedge clk) begin
    if (pins_index == 5'd0)
      pins_length <= nt_tuser[43:32];
  end

  assign nt_tready = ready_q;

  // The entries never move, so the late pop only steps the read slot and
  // never selects the data of a wide register. The slot at the write pointer
  // is loaded in every cycle with nt_tready high, whether or not nt_tvalid is,
  // because the gate's clock runs ahead of the registers that it feeds and an
  // enable from the pins would arrive too late for it. That slot is free
  // whenever nt_tready is high, and only the count says what it holds.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    hra_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (nt_tready & (write_slot == 1'(i))),
      .test_enable (scan_en),
      .gclk        (slot_clock[i])
    );

    always_ff @(posedge slot_clock[i]) begin
      slot_data[i] <= nt_tdata;
      slot_keep[i] <= nt_tkeep;
      slot_last[i] <= nt_tlast;
      slot_user[i] <= nt_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      write_slot <= write_slot ^ fifo_push;
      read_slot <= read_slot ^ fifo_pop;
    end
  end

  assign first_data = slot_data[read_slot];
  assign first_keep = slot_keep[read_slot];
  assign first_last = slot_last[read_slot];
  assign first_user = slot_user[read_slot];

  // FRAMING
  logic [4:0]  expected_index;
  logic [5:0]  packet_segments;
  logic [63:0] packet_last_keep;
  logic [95:0] packet_user;
  logic        head_first;
  logic [11:0] head_length;
  logic [5:0]  head_segments;
  logic [63:0] head_last_keep;
  logic        head_final;
  logic [95:0] head_user;

  assign head_first = (expected_index == 5'd0);
  assign head_length = first_user[43:32];
  assign head_segments = head_first ? segments_of(head_length) : packet_segments;
  assign head_last_keep = head_first ? last_keep_of(head_length) : packet_last_keep;
  assign head_final = (6'(expected_index) == head_segments - 6'd1);
  assign head_user = head_first ? first_user : packet_user;

  always_ff @(posedge clk) begin
    if (!rst_n)
      expected_index <= 5'd0;
    else if (fifo_pop)
      expected_index <= head_final ? 5'd0 : expected_index + 5'd1;
  end

  // Loaded while the head is a SOP, whether or not it moves on, so that the
  // late pop stays off the enable. The values are used only after that SOP.
  always_ff @(posedge clk) begin
    if (head_first) begin
      packet_segments <= head_segments;
      packet_last_keep <= head_last_keep;
      packet_user <= first_user;
    end
  end

  // KEY REGISTER
  logic         key_valid;
  logic         key_first;
  logic         admitted;       // SOP admitted while the bypass FIFO was full, not yet moved on
  logic         fresh;          // SOP still to be routed
  logic         key_last;
  logic [10:0]  key_need;       // R + L of the packet at the key register
  logic [511:0] key_data;
  logic         advance;
  logic         key_clock;

  assign fifo_pop = (fifo_count != 2'd0) & (~key_valid | advance);

  always_ff @(posedge clk) begin
    if (!rst_n)
      key_valid <= 1'b0;
    else if (fifo_pop)
      key_valid <= 1'b1;
    else if (advance)
      key_valid <= 1'b0;
  end

  hra_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (fifo_pop),
    .test_enable (scan_en),
    .gclk        (key_clock)
  );

  always_ff @(posedge key_clock) begin
    key_first <= head_first;
    key_last <= head_final;
    key_segments <= head_segments;
    key_need <= RESERVE + 11'(head_segments);
    key_data <= first_data;
    key_user <= head_user;
  end

  assign fresh = key_first & ~admitted;
  assign key_sop = key_valid & fresh;
  assign key_hash = key_user[31:0];

  // BYPASS FIFO STATE
  logic [BYPASS_DEPTH-1:0]  entry_valid;
  logic [511:0]             entry_data [BYPASS_DEPTH];
  logic [95:0]              entry_user [BYPASS_DEPTH];
  logic [BYPASS_DEPTH-1:0]  entry_first;
  logic [BYPASS_DEPTH-1:0]  entry_last;
  logic [5:0]               entry_segments [BYPASS_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] issue_pointer;      // next segment to be issued by the reader
  logic [POINTER_WIDTH:0]   entry_count;
  logic [POINTER_WIDTH:0]   token_count;       // issued, not yet taken at the head
  logic [POINTER_WIDTH:0]   unissued;
  logic                     bypass_space;
  logic                     flow_in_bypass;    // a packet of the key register's flow is in the FIFO
  logic                     flow_untracked;    // the key register's flow is known untracked
  logic [BYPASS_DEPTH-1:0]  entry_clean;       // no hairpin SOP that makes the entry's flow tracked since it was routed
  logic [BYPASS_DEPTH-1:0]  entry_fence;       // a held packet of the entry's flow waits until its SOP is issued
  logic [BYPASS_DEPTH-1:0]  entry_issued;      // taken by the reader, not yet popped
  logic                     hp_key_now;        // hairpin SOP now that may make the key register's flow tracked
  logic                     hp_key_taken;      // hairpin SOP now that makes the key register's flow tracked
  logic                     entry_write;
  logic                     entry_keep;

  // The entry taken by the egress now is already read, so a full FIFO can
  // take a write in the same cycle.
  assign bypass_space = (entry_count < (POINTER_WIDTH+1)'(BYPASS_DEPTH)) | bypass_pop;

  // Both counts are ready before the tracker's answer decides which is kept.
  logic [POINTER_WIDTH:0]   count_kept;
  logic [POINTER_WIDTH:0]   count_plain;
  logic [POINTER_WIDTH-1:0] write_after;

  assign count_plain = entry_count - (POINTER_WIDTH+1)'(bypass_pop);
  assign count_kept = entry_count + (POINTER_WIDTH+1)'(!bypass_pop);
  assign write_after = step(write_pointer);
  assign unissued = entry_count - token_count;

  // The compare runs a cycle ahead, on the packet about to enter the key
  // register, and counts a SOP being written now. Only SOP entries count,
  // because a packet whose SOP has left the FIFO goes out whole ahead of any
  // later packet. A packet that leaves meanwhile only delays the SOP by a cycle.
  logic        found_head;
  logic        found_key;
  logic        flow_found;
  logic        clean_head;
  logic        clean_key;
  logic        untracked_found;

  // Every compare runs in full, on both input slots and the key register,
  // and the read slot and the late pop pick one of them at the end. The slot
  // at the head holds a SOP whenever the pop takes the compare's result.
  logic [1:0] found_slot;
  logic [1:0] clean_slot;
  logic [1:0] key_slot;           // the key register's SOP has the slot's flow
  logic [1:0] hp_slot_taken;      // hairpin SOP now that makes the slot's flow tracked
  logic [BYPASS_DEPTH-1:0] key_match;
  logic [BYPASS_DEPTH-1:0] slot_match [2];
  logic [BYPASS_DEPTH-1:0] hp_entry_taken;

  // A hairpin SOP makes an untracked flow tracked only when it carries that
  // flow, or when it takes its bucket's overflow entry. Registers that load
  // from it read the late overflow answer. The key register's cycle itself
  // uses the tracker's registered hint in its place.
  function automatic logic hairpin_takes(input logic [31:0] hash, input logic overflow);
    hairpin_takes = hp_sop & ((hp_hash == hash) | ((hp_hash[1:0] == hash[1:0]) & overflow));
  endfunction

  assign hp_key_now = hairpin_takes(key_hash, bucket_may_overflow[key_hash[1:0]]);
  assign hp_key_taken = hairpin_takes(key_hash, hp_overflow);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      key_slot[k] = key_hash == slot_user[k][31:0];
      hp_slot_taken[k] = hairpin_takes(slot_user[k][31:0], hp_overflow);
    end
    for (int i = 0; i < BYPASS_DEPTH; i++) begin
      hp_entry_taken[i] = hairpin_takes(entry_user[i][31:0], hp_overflow);
      key_match[i] = entry_valid[i] & entry_first[i] & (entry_user[i][31:0] == key_hash);
      for (int k = 0; k < 2; k++) begin
        slot_match[k][i] = entry_valid[i] & entry_first[i] & (entry_user[i][31:0] == slot_user[k][31:0]);
      end
    end
  end

  always_comb begin
    found_key = (entry_write & key_first) | (|key_match);
    clean_key = |(key_match & entry_clean);
    for (int k = 0; k < 2; k++) begin
      found_slot[k] = (entry_write & key_first & key_slot[k]) | (|slot_match[k]);
      clean_slot[k] = ~hp_slot_taken[k] & (|(slot_match[k] & entry_clean));
    end
  end

  assign found_head = found_slot[read_slot];
  assign clean_head = clean_slot[read_slot];

  assign flow_found = fifo_pop ? found_head : found_key;

  // Every SOP in the FIFO was routed untracked, so a clean SOP entry of the
  // flow, or the untracked SOP at the key register, tells that the next SOP
  // of that flow is untracked unless a hairpin SOP that takes the flow comes
  // in this cycle or the next. The tracker's answer and the overflow answer
  // are late and meet only the last gates before the register.
  logic key_untracked_head;

  assign key_untracked_head = fifo_pop & key_sop & key_slot[read_slot] & ~hp_slot_taken[read_slot];
  assign untracked_found = (key_untracked_head & ~tracked) | (fifo_pop ? clean_head : (clean_key & ~hp_key_taken));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_in_bypass <= 1'b0;
      flow_untracked <= 1'b0;
    end else begin
      flow_in_bypass <= flow_found;
      flow_untracked <= untracked_found;
    end
  end

  // ADMISSION AND ROUTING
  // In its first cycle at the key register a SOP moves on only when both of
  // its possible routes have room, so the tracker's late answer selects the
  // route and never gates a wide register. A SOP of a flow known untracked
  // from the cycle before needs only room in the bypass FIFO, where it goes
  // behind the packets of its flow. A SOP that has room on the held route is
  // offered to the tracker even so, and when admitted it follows into the
  // held stream a cycle later. A SOP that waits reuses the answer of the cycle
  // before, which still holds unless a hairpin SOP that takes its flow or a
  // release of its entry came in between, and then waits only for the room of
  // its own route.
  //
  // A held packet whose flow has a packet in the FIFO is admitted only within
  // the fence room, which keeps credits coming until promised covers every
  // bypass packet now in the FIFO, and so is every held packet while a fence
  // stands. Those entries are fenced, and the arbiter chooses the held packet
  // only once each of them has been issued.
  logic mode_held;               // route of the packet at the key register
  logic [1:0] packet_queue;
  logic [7:0] packet_slot;
  logic [7:0] placer_slot_after;
  logic free_room;
  logic fence_room;
  logic held_room;
  logic both_room;
  logic route_held;
  logic key_waited;
  logic tracked_before;
  logic hp_key_before;
  logic released_before;
  logic route_known;
  logic known_untracked;
  logic known_held;
  logic waited_bypass;
  logic known_bypass;
  logic sop_advance;

  assign free_room = (admission_free >= key_need);
  assign fence_room = (fence_free >= key_need);
  assign held_room = free_room & placer_room & ((~flow_in_bypass & ~bypass_fence) | fence_room) & held_ready;
  assign both_room = held_room & bypass_space;

  assign route_known = key_waited & (tracked_before ? ~released_before : (~hp_key_before & ~hp_key_now));
  assign known_untracked = key_sop & flow_untracked & ~hp_key_now;
  assign known_held = route_known & tracked_before;
  assign waited_bypass = route_known & ~tracked_before;
  assign known_bypass = waited_bypass | known_untracked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_waited <= 1'b0;
      admitted <= 1'b0;
      tracked_before <= 1'b0;
      hp_key_before <= 1'b0;
      released_before <= 1'b0;
    end else begin
      key_waited <= key_sop & ~advance;
      admitted <= key_valid & key_first & (admitted | admit) & ~advance;
      tracked_before <= tracked;
      hp_key_before <= hp_key_taken;
      released_before <= release_valid & (release_index == index);
    end
  end

  always_comb begin
    if (known_held)
      sop_advance = held_room;
    else if (known_bypass)
      sop_advance = bypass_space;
    else
      sop_advance = both_room;
  end

  // A flow known untracked may still offer room to the tracker, which then
  // finds no entry and admits nothing.
  assign room = key_sop & ~waited_bypass & held_room;

  always_comb begin
    if (!key_valid)
      advance = 1'b0;
    else if (fresh)
      advance = sop_advance;
    else if (mode_held)
      advance = held_ready;
    else
      advance = bypass_space;
  end

  assign route_held = fresh ? tracked : mode_held;

  always_ff @(posedge clk) begin
    if (key_sop & (advance | admit)) begin
      mode_held <= tracked;
      packet_queue <= placer_queue;
      packet_slot <= advance ? placer_slot_after : placer_slot;
    end else if (advance & mode_held) begin
      packet_slot <= packet_slot + 8'd1;
    end
  end

  assign held_load = fresh ? (room & sop_advance) : (advance & mode_held);

  // The held stream's data registers load on every SOP and held segment at
  // the key register while the stream is ready, since the room and route of a
  // SOP come too late for the clock gate ahead of them. Only a load with
  // held_load is ever pushed.
  assign held_capture = key_valid & held_ready & (fresh | mode_held);
  assign held_valid = route_held;
  assign held_data = key_data;
  assign held_queue = fresh ? placer_queue : packet_queue;
  assign held_slot = fresh ? placer_slot : packet_slot;
  assign placer_slot_after = placer_slot + 8'd1;
  assign held_last = key_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_waiting <= 1'b0;
    else
      held_waiting <= key_sop & tracked & ~held_room;
  end

  assign bypass_blocking = key_sop & flow_in_bypass;
  assign held_fenced = flow_in_bypass;
  assign bypass_fence = |entry_fence;
  assign bypass_fence_head = entry_fence[issue_pointer];

  // BYPASS FIFO
  // The entry is written on every SOP that moves on with room in the FIFO
  // and kept only when the tracker sends the packet this way.
  logic [BYPASS_DEPTH-1:0] entry_clock;
  logic                    entry_load;

  assign entry_write = advance & (fresh ? ~known_held : ~mode_held);
  assign entry_keep = advance & ~route_held;

  // The entry's clock gate opens from registers alone, while a segment that
  // may go this way waits at the key register with room in the FIFO, because
  // the advance comes too late for the gate ahead of its 600 registers. The
  // entry at the write pointer is free then, so loading it early or more than
  // once changes nothing that is read.
  assign entry_load = key_valid & bypass_space & (fresh ? ~known_held : ~mode_held);

  for (genvar i = 0; i < BYPASS_DEPTH; i++) begin : g_entry
    hra_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load & (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clock[i])
    );

    logic [511:0] data;
    logic [95:0]  user;
    logic         first;
    logic         last;
    logic [5:0]   segments;

    always_ff @(posedge entry_clock[i]) begin
      data <= key_data;
      user <= key_user;
      first <= key_first;
      last <= key_last;
      segments <= key_segments;
    end

    assign entry_data[i] = data;
    assign entry_user[i] = user;
    assign entry_first[i] = first;
    assign entry_last[i] = last;
    assign entry_segments[i] = segments;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_clean <= '0;
      entry_fence <= '0;
      entry_issued <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      issue_pointer <= '0;
      entry_count <= '0;
      token_count <= '0;
    end else begin
      for (int i = 0; i < BYPASS_DEPTH; i++) begin
        if (entry_keep && write_pointer == POINTER_WIDTH'(i))
          entry_valid[i] <= 1'b1;
        else if (bypass_pop && read_pointer == POINTER_WIDTH'(i))
          entry_valid[i] <= 1'b0;
        if (entry_keep && write_pointer == POINTER_WIDTH'(i))
          entry_clean[i] <= ~hp_key_taken;
        else if (hp_entry_taken[i])
          entry_clean[i] <= 1'b0;
        // A SOP that the reader has taken leaves ahead of any packet chosen
        // later, so a held admission of its flow sets no fence bit on it.
        if ((bypass_token && issue_pointer == POINTER_WIDTH'(i)) || (bypass_pop && read_pointer == POINTER_WIDTH'(i)))
          entry_fence[i] <= 1'b0;
        else if (admit && flow_in_bypass && key_match[i] && !entry_issued[i])
          entry_fence[i] <= 1'b1;
        if (entry_keep && write_pointer == POINTER_WIDTH'(i))
          entry_issued[i] <= 1'b0;
        else if (bypass_token && issue_pointer == POINTER_WIDTH'(i))
          entry_issued[i] <= 1'b1;
      end
      if (entry_keep)
        write_pointer <= write_after;
      if (bypass_pop)
        read_pointer <= step(read_pointer);
      if (bypass_token)
        issue_pointer <= step(issue_pointer);
      entry_count <= entry_keep ? count_kept : count_plain;
      token_count <= token_count + (POINTER_WIDTH+1)'(bypass_token) - (POINTER_WIDTH+1)'(bypass_pop);
    end
  end

  // The output side reads the FIFO head through a one-hot select, which has no
  // decode ahead of the wide mux in the egress cycle.
  logic [BYPASS_DEPTH-1:0] read_select;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_select <= BYPASS_DEPTH'(1);
    else if (bypass_pop)
      read_select <= {read_select[BYPASS_DEPTH-2:0], read_select[BYPASS_DEPTH-1]};
  end

  // ISSUE SIDE
  logic [POINTER_WIDTH-1:0] issue_next;
  logic                     issue_first;
  logic                     next_first;

  assign issue_next = step(issue_pointer);

  always_comb begin
    issue_first = 1'b0;
    next_first = 1'b0;
    bypass_segments0 = 6'd0;
    bypass_segments1 = 6'd0;
    bypass_data = '0;
    bypass_user = '0;
    bypass_last = 1'b0;
    for (int i = 0; i < BYPASS_DEPTH; i++) begin
      if (issue_pointer == POINTER_WIDTH'(i)) begin
        issue_first = entry_first[i];
        bypass_segments0 = entry_segments[i];
      end
      if (issue_next == POINTER_WIDTH'(i)) begin
        next_first = entry_first[i];
        bypass_segments1 = entry_segments[i];
      end
      if (read_select[i]) begin
        bypass_data = bypass_data | entry_data[i];
        bypass_user = bypass_user | entry_user[i];
        bypass_last = bypass_last | entry_last[i];
      end
    end
  end

  assign bypass_available = (unissued != '0);
  assign bypass_ready0 = (unissued != '0) & issue_first;
  assign bypass_ready1 = (unissued > (POINTER_WIDTH+1)'(1)) & next_first;

  // ERRORS AND COUNTERS
  // The errors and the counts are taken a cycle after their events, which
  // keeps the late pop and the tracker's answer off the counters.
  logic        length_error;
  logic        framing_error;
  logic        popped;
  logic        popped_first;
  logic        popped_final;
  logic        popped_last;
  logic [63:0] popped_keep;
  logic        length_wrong;
  logic [63:0] popped_expected_keep;

  // packet_last_keep still holds the popped segment's packet in the cycle
  // after the pop, even after its last segment.
  assign popped_expected_keep = popped_final ? packet_last_keep : '1;
  assign length_error = popped & popped_first & length_wrong;
  assign framing_error = popped & ((popped_last != popped_final) | (popped_keep != popped_expected_keep));

  logic admitted_event;
  logic admitted_overflow;
  logic hp_overflow_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
      admitted_event <= 1'b0;
      admitted_overflow <= 1'b0;
      hp_overflow_event <= 1'b0;
    end else begin
      popped <= fifo_pop;
      admitted_event <= admit;
      admitted_overflow <= admit & overflow;
      hp_overflow_event <= hp_overflow;
    end
  end

  always_ff @(posedge clk) begin
    popped_first <= head_first;
    popped_final <= head_final;
    popped_last <= first_last;
    popped_keep <= first_keep;
    length_wrong <= (head_length == 12'd0 || head_length > 12'd2048);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      error_flags <= 2'b00;
      packet_count <= 32'd0;
      held_count <= 32'd0;
      overflow_count <= 32'd0;
    end else begin
      error_flags <= error_flags | {framing_error, length_error};
      if (popped & popped_first)
        packet_count <= packet_count + 32'd1;
      if (admitted_event)
        held_count <= held_count + 32'd1;
      if (admitted_overflow & hp_overflow_event)
        overflow_count <= overflow_count + 32'd2;
      else if (admitted_overflow | hp_overflow_event)
        overflow_count <= overflow_count + 32'd1;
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

  no_pop_when_empty: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) bypass_pop |-> entry_count != '0);
  known_route_holds: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) key_sop && route_known |-> tracked == tracked_before);
  known_untracked_holds: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) known_untracked |-> !tracked);
  untracked_in_bypass: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) flow_untracked |-> flow_in_bypass);
  bypass_write_has_space: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) entry_write |-> bypass_space);
  slot_load_into_free: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) nt_tready |-> (fifo_count == 2'd0) || (fifo_count == 2'd1 && write_slot != read_slot));
  bypass_load_covers_write: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) entry_write |-> entry_load);
  bypass_load_into_free: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) entry_load |-> !entry_valid[write_pointer] || (bypass_pop && write_pointer == read_pointer));
  read_select_matches: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({read_select, read_pointer})) read_select == BYPASS_DEPTH'(1) << read_pointer);
  fence_only_unissued: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (entry_fence & entry_issued) == '0);
  no_token_past_fill: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) bypass_token |-> unissued != '0);

endmodule
