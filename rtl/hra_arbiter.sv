// Packet choice among the queue heads and the bypass FIFO, segment reads and the credit counts.
module hra_arbiter #(
  parameter int INDEX_WIDTH = 8,
  parameter int DESC_WIDTH = 117 + INDEX_WIDTH,
  parameter int EGRESS_DEPTH = 6,
  parameter int FLIGHT_DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              clear,
  input  logic                              counter_clear,
  input  logic                              traffic_enable,
  input  logic                              bist_busy,
  input  logic [9:0]                        depth,
  input  logic [9:0]                        limit,

  // queue heads
  input  logic [3:0]                        head_valid,
  input  logic [3:0][DESC_WIDTH-1:0]        head_desc,
  input  logic [3:0][5:0]                   head_segments,
  input  logic [3:0]                        next_valid,
  input  logic [3:0][DESC_WIDTH-1:0]        next_desc,
  input  logic [3:0][INDEX_WIDTH-1:0]       next_read_index, // copies of the next head's index and tag
  input  logic [3:0][10:0]                  next_read_tag,
  output logic [3:0]                        head_pop,
  input  logic [3:0]                        head_open,      // head is a held packet still arriving
  input  logic [3:0]                        open_active,
  input  logic [3:0][5:0]                   open_pushed,

  // tracker
  output logic [3:0][INDEX_WIDTH-1:0]       head_index,
  input  logic [3:0][10:0]                  head_tag_out,
  input  logic [3:0][10:0]                  next_tag_out,
  output logic                              release_valid,
  output logic [INDEX_WIDTH-1:0]            release_index,

  // bypass FIFO
  input  logic                              bypass_available,
  input  logic                              bypass_ready0,
  input  logic [5:0]                        bypass_segments0,
  input  logic                              bypass_ready1,
  input  logic [5:0]                        bypass_segments1,
  output logic                              bypass_token,
  input  logic                              bypass_blocking,  // key register SOP waits on the FIFO
  input  logic                              bypass_fence,     // a fenced held packet waits on the FIFO
  input  logic                              bypass_fence_head, // for checks only
  input  logic                              settings_due,     // new settings wait for the fences to clear
  output logic [10:0]                       fence_free,       // admission room under the fence bound

  // bank reads
  input  logic [3:0]                        bank_busy,
  input  logic                              late_push,        // a hairpin segment a cycle late is pushed now
  input  logic [9:0]                        late_place,
  output logic [3:0]                        read_valid,
  output logic [7:0]                        read_row,
  output logic                              free_valid,
  output logic [1:0]                        free_queue,

  // sideband to the egress, in step with the read registers
  output logic                              lane_valid,
  output logic                              lane_bypass,
  output logic [1:0]                        lane_bank,
  output logic                              following_held,   // the reader follows a held packet that is still arriving
  output logic                              lane_last,
  output logic [95:0]                       lane_user,
  output logic [10:0]                       lane_tag,
  output logic                              lane_recirculated,
  input  logic                              accepted,       // segment taken on mo_ in the cycle before
  input  logic                              leave,          // last segment of a queued packet taken in the cycle before

  // credits
  input  logic                              hp_sop,
  input  logic [5:0]                        hp_segments,
  input  logic                              held_admit,
  input  logic [5:0]                        held_segments,
  input  logic                              held_waiting,
  input  logic                              held_offer,     // new-traffic SOP with room at the key register
  output logic                              hp_credit_valid,
  output logic [10:0]                       promised,
  output logic [10:0]                       reserved,
  output logic [10:0]                       admission_free, // free less the margin of rule 4
  output logic                              traffic_active,
  output logic                              traffic_seen,
  output logic [31:0]                       credit_count
);

  localparam logic [10:0] RESERVE = 11'd93;

  logic [10:0] free;
  localparam int OUTSTANDING_WIDTH = $clog2(EGRESS_DEPTH + 1);

  // HEAD FIELDS
  logic [3:0][10:0]            head_tag;
  logic [3:0][7:0]             head_start;
  logic [3:0]                  head_recirculated;
  logic [3:0][95:0]            head_user;
  logic [3:0][INDEX_WIDTH-1:0] head_entry;
  logic [3:0]                  head_fenced;
  logic [3:0][INDEX_WIDTH-1:0] next_index;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      head_user[q] = head_desc[q][95:0];
      head_tag[q] = head_desc[q][106:96];
      head_start[q] = head_desc[q][114:107];
      head_recirculated[q] = head_desc[q][115];
      head_entry[q] = head_desc[q][116 +: INDEX_WIDTH];
      head_fenced[q] = head_desc[q][DESC_WIDTH-1];
      next_index[q] = next_desc[q][116 +: INDEX_WIDTH];
    end
  end

  // TAG READ INDEX
  // The tracker reads each head's tag out through a copy of the head's index,
  // loaded whenever the queue loads its head, so that the head descriptor's
  // other loads stay off the read. While a head is valid the copy equals it.
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (head_pop[q] | ~head_valid[q])
        head_index[q] <= next_index[q];
    end
  end

  // READER STATE
  logic                         active;
  logic                         source_bypass;
  logic [1:0]                   reader_queue;
  logic [7:0]                   reader_slot;
  logic [5:0]                   remaining;
  logic [95:0]                  reader_user;
  logic [10:0]                  reader_tag;
  logic                         reader_recirculated;
  logic [OUTSTANDING_WIDTH-1:0] outstanding;     // issued, not yet counted as taken on mo_
  logic [OUTSTANDING_WIDTH-1:0] outstanding_next;
  logic                         below_depth;
  logic                         below_depth_after;  // room once the last cycle's segment taken is counted
  logic                         can_issue;
  logic                         issue;
  logic                         final_segment;
  logic                         need;
  logic                         follow;          // reading a held packet that is still arriving
  logic [5:0]                   issued_count;
  logic                         pushed_ahead;

  // A hairpin segment that waited in the write port's skid reaches its bank a
  // cycle late, so a reader that trails its packet by the least distance
  // waits a cycle for it.
  logic late_here;

  assign late_here = late_push & (late_place == {reader_queue, reader_slot});

  // A held packet read while it arrives is read only up to its last pushed
  // segment, which is in the bank's write buffer or macro from the next cycle.
  assign pushed_ahead = ~follow | ~open_active[reader_queue] | (issued_count < open_pushed[reader_queue]);

  always_comb begin
    if (source_bypass)
      can_issue = bypass_available;
    else
      can_issue = ~bank_busy[{reader_slot[0], reader_slot[1]}] & pushed_ahead & ~late_here;
  end

  assign issue = active & can_issue & (accepted ? below_depth_after : below_depth);
  assign final_segment = (remaining == 6'd1);
  assign need = ~active | (issue & final_segment);

  // PACKETS IN FLIGHT
  // A chosen packet stays counted in the tracker until its last segment has
  // left on mo_. The ring holds the tracker index of every queued packet
  // from its choice until the tracker takes its release.
  localparam int FLIGHT_WIDTH = $clog2(FLIGHT_DEPTH);

  logic [INDEX_WIDTH-1:0]  flight_index [FLIGHT_DEPTH];
  logic [FLIGHT_DEPTH-1:0] flight_valid;
  logic [FLIGHT_WIDTH-1:0] flight_write;
  logic [FLIGHT_WIDTH-1:0] flight_read;
  logic [3:0]              queue_grant;
  logic                    pick_queue;
  logic [1:0]              granted_queue;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      flight_valid <= '0;
      flight_write <= '0;
      flight_read <= '0;
    end else begin
      for (int i = 0; i < FLIGHT_DEPTH; i++) begin
        if (pick_queue && flight_write == FLIGHT_WIDTH'(i))
          flight_valid[i] <= 1'b1;
        else if (release_valid && flight_read == FLIGHT_WIDTH'(i))
          flight_valid[i] <= 1'b0;
      end
      if (pick_queue)
        flight_write <= flight_write + 1'b1;
      if (release_valid)
        flight_read <= flight_read + 1'b1;
    end
  end

  assign release_valid = leave;

  always_ff @(posedge clk) begin
    for (int i = 0; i < FLIGHT_DEPTH; i++) begin
      if (pick_queue && flight_write == FLIGHT_WIDTH'(i))
        flight_index[i] <= head_entry[granted_queue];
    end
  end

  // The index of the oldest packet in flight is kept in its own register, so
  // that the release reaches the tracker straight from a flop.
  logic [FLIGHT_WIDTH-1:0] flight_after;
  logic [INDEX_WIDTH-1:0]  release_head;

  assign flight_after = flight_read + 1'b1;

  always_ff @(posedge clk) begin
    if (release_valid) begin
      if (pick_queue && flight_write == flight_after)
        release_head <= head_entry[granted_queue];
      else
        release_head <= flight_index[flight_after];
    end else if (pick_queue && flight_write == flight_read) begin
      release_head <= head_entry[granted_queue];
    end
  end

  assign release_index = release_head;

  // HEAD ELIGIBILITY
  // A head may leave when its tag less its flow's next tag out equals the
  // packets of its flow in flight. The registered flag also counts the packet
  // being chosen now. That difference is below 2^LOW_WIDTH, so the tag out must
  // match the head's tag less the count in the low bits, and the head's upper
  // bits, or one less where the low bits borrow. Both sides are formed apart
  // and meet only in narrow equality compares. The next head is judged the
  // same way through its own tag read, so that the flags hold for it in the
  // cycle after it becomes the head, whatever its flow. A release moves the tag
  // out and the count in flight together, so it never changes the outcome.
  localparam int COUNT_WIDTH = $clog2(FLIGHT_DEPTH + 1);
  localparam int LOW_WIDTH = $clog2(FLIGHT_DEPTH + 2);
  localparam int HIGH_WIDTH = 11 - LOW_WIDTH;

  logic [3:0]                  eligible;
  logic [3:0]                  settled;
  logic [3:0]                  candidate;
  logic [3:0]                  head_ready;
  logic [3:0]                  complete_ready;
  logic [3:0][3:0]             same_flow;
  logic [3:0][COUNT_WIDTH-1:0] in_flight;
  logic [3:0][LOW_WIDTH-1:0]   count_kept;
  logic [3:0][LOW_WIDTH-1:0]   count_more;
  logic [3:0][LOW_WIDTH-1:0]   head_low;
  logic [3:0][HIGH_WIDTH-1:0]  head_high;
  logic [3:0][LOW_WIDTH-1:0]   out_low;
  logic [3:0][HIGH_WIDTH-1:0]  out_high;
  logic [3:0]                  high_same;
  logic [3:0]                  high_below;
  logic [3:0]                  match_kept;
  logic [3:0]                  match_more;
  logic [3:0]                  hit_now;
  logic [3:0]                  stay_eligible;

  // next head
  logic [3:0][3:0]             next_same_flow;
  logic [3:0][COUNT_WIDTH-1:0] next_in_flight;
  logic [3:0][LOW_WIDTH-1:0]   next_count_kept;
  logic [3:0][LOW_WIDTH-1:0]   next_count_more;
  logic [3:0][LOW_WIDTH-1:0]   next_low;
  logic [3:0][HIGH_WIDTH-1:0]  next_high;
  logic [3:0][LOW_WIDTH-1:0]   next_out_low;
  logic [3:0][HIGH_WIDTH-1:0]  next_out_high;
  logic [3:0]                  next_high_same;
  logic [3:0]                  next_high_below;
  logic [3:0]                  next_match_kept;
  logic [3:0]                  next_match_more;
  logic [3:0]                  next_hit;
  logic [3:0]                  next_eligible;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        same_flow[q][p] = (p != q) && (head_entry[q] == head_entry[p]);
        next_same_flow[q][p] = (next_read_index[q] == head_entry[p]);
      end
    end

    for (int q = 0; q < 4; q++) begin
      in_flight[q] = '0;
      for (int i = 0; i < FLIGHT_DEPTH; i++) begin
        in_flight[q] = in_flight[q] + COUNT_WIDTH'(flight_valid[i] && flight_index[i] == head_entry[q]);
      end
      count_kept[q] = LOW_WIDTH'(in_flight[q]);
      count_more[q] = LOW_WIDTH'(in_flight[q]) + LOW_WIDTH'(1);

      {head_high[q], head_low[q]} = head_tag[q];
      {out_high[q], out_low[q]} = head_tag_out[q];
      high_same[q] = (out_high[q] == head_high[q]);
      high_below[q] = (out_high[q] == head_high[q] - HIGH_WIDTH'(1));
      match_kept[q] = (out_low[q] == head_low[q] - count_kept[q]) & ((head_low[q] < count_kept[q]) ? high_below[q] : high_same[q]);
      match_more[q] = (out_low[q] == head_low[q] - count_more[q]) & ((head_low[q] < count_more[q]) ? high_below[q] : high_same[q]);

      hit_now[q] = |(queue_grant & same_flow[q]);
      stay_eligible[q] = hit_now[q] ? match_more[q] : match_kept[q];
      head_ready[q] = head_valid[q] & settled[q] & eligible[q] & ~(head_fenced[q] & bypass_fence);
    end

    // The packet chosen now counts for the next head when it is of its flow,
    // whether it is the head above it or a head of another queue.
    for (int q = 0; q < 4; q++) begin
      next_in_flight[q] = '0;
      for (int i = 0; i < FLIGHT_DEPTH; i++) begin
        next_in_flight[q] = next_in_flight[q] + COUNT_WIDTH'(flight_valid[i] && flight_index[i] == next_read_index[q]);
      end
      next_count_kept[q] = LOW_WIDTH'(next_in_flight[q]);
      next_count_more[q] = LOW_WIDTH'(next_in_flight[q]) + LOW_WIDTH'(1);

      {next_high[q], next_low[q]} = next_read_tag[q];
      {next_out_high[q], next_out_low[q]} = next_tag_out[q];
      next_high_same[q] = (next_out_high[q] == next_high[q]);
      next_high_below[q] = (next_out_high[q] == next_high[q] - HIGH_WIDTH'(1));
      next_match_kept[q] = (next_out_low[q] == next_low[q] - next_count_kept[q]) & ((next_low[q] < next_count_kept[q]) ? next_high_below[q] : next_high_same[q]);
      next_match_more[q] = (next_out_low[q] == next_low[q] - next_count_more[q]) & ((next_low[q] < next_count_more[q]) ? next_high_below[q] : next_high_same[q]);

      next_hit[q] = |(queue_grant & next_same_flow[q]);
      next_eligible[q] = next_hit[q] ? next_match_more[q] : next_match_kept[q];
    end
  end

  // A held packet that is still arriving is chosen only when no complete head
  // is ready, because the reader then follows the pace of the parser.
  assign complete_ready = head_ready & ~head_open;
  assign candidate = (|complete_ready) ? complete_ready : head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      eligible <= 4'b0000;
      settled <= 4'b0000;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (head_pop[q] | ~head_valid[q]) begin
          settled[q] <= next_valid[q];
          eligible[q] <= next_valid[q] & next_eligible[q];
        end else begin
          settled[q] <= 1'b1;
          eligible[q] <= stay_eligible[q];
        end
      end
    end
  end

  // BYPASS ELIGIBILITY
  // Rule 3 against promised - D, kept as its own register.
  logic              bypass_ready;
  logic [5:0]        bypass_segments;
  logic signed [11:0] promised_over_depth;
  logic              bypass_candidate;

  assign bypass_ready = (issue & source_bypass) ? bypass_ready1 : bypass_ready0;
  assign bypass_segments = (issue & source_bypass) ? bypass_segments1 : bypass_segments0;
  assign bypass_candidate = bypass_ready & (promised_over_depth >= $signed({6'd0, bypass_segments}));

  // CHOICE
  // Round robin over the queues, and queue and bypass packets in turn when both are ready.
  // The bypass packet goes first while a SOP at the key register waits on a packet of its
  // flow in the FIFO, because nothing enters the FIFO until that packet has left, and while
  // a fenced held packet waits on the FIFO, so that promised still covers the fenced entries
  // when they are chosen.
  logic       last_was_queue;
  logic [1:0] last_queue;
  logic       pick_bypass;
  logic       grant;

  assign pick_bypass = need & bypass_candidate & (~(|candidate) | last_was_queue | bypass_blocking | bypass_fence);
  assign pick_queue = need & (|candidate) & ~pick_bypass;

  always_comb begin
    granted_queue = last_queue;
    for (int k = 4; k >= 1; k--) begin
      if (candidate[2'(last_queue + 2'(k))])
        granted_queue = 2'(last_queue + 2'(k));
    end
    for (int q = 0; q < 4; q++) begin
      queue_grant[q] = pick_queue & (granted_queue == 2'(q));
    end
  end

  assign grant = pick_bypass | pick_queue;
  assign head_pop = queue_grant;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      last_was_queue <= 1'b0;
      last_queue <= 2'd3;
    end else begin
      if (grant)
        last_was_queue <= pick_queue;
      if (pick_queue)
        last_queue <= granted_queue;
    end
  end

  // READER
  // The reader's queue steers the placer from reset on, so it has a reset.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active <= 1'b0;
      source_bypass <= 1'b0;
      reader_queue <= 2'd0;
    end else if (grant) begin
      active <= 1'b1;
      source_bypass <= pick_bypass;
      reader_queue <= granted_queue;
    end else if (issue & final_segment) begin
      active <= 1'b0;
    end
  end

  assign following_held = active & follow;

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      follow <= 1'b0;
    else if (grant)
      follow <= pick_queue & head_open[granted_queue];
    else
      follow <= follow & open_active[reader_queue];
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      reader_slot <= head_start[granted_queue];
      remaining <= pick_bypass ? bypass_segments : head_segments[granted_queue];
      reader_user <= head_user[granted_queue];
      reader_tag <= head_tag[granted_queue];
      reader_recirculated <= head_recirculated[granted_queue];
      issued_count <= 6'd0;
    end else if (issue) begin
      reader_slot <= reader_slot + 8'd1;
      remaining <= remaining - 6'd1;
      issued_count <= issued_count + 6'd1;
    end
  end

  // The taken segment arrives a cycle late, so the room is kept in two flags,
  // with and without it, and it only picks one of them.
  assign outstanding_next = outstanding + OUTSTANDING_WIDTH'(issue) - OUTSTANDING_WIDTH'(accepted);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      outstanding <= '0;
      below_depth <= 1'b1;
      below_depth_after <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      below_depth <= (outstanding_next < OUTSTANDING_WIDTH'(EGRESS_DEPTH));
      below_depth_after <= (outstanding_next <= OUTSTANDING_WIDTH'(EGRESS_DEPTH));
    end
  end

  // READ REQUESTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_valid[b] = issue & ~source_bypass & ({reader_slot[0], reader_slot[1]} == 2'(b));
    end
  end

  assign read_row = {reader_queue, reader_slot[7:2]};
  assign free_valid = issue & ~source_bypass;
  assign free_queue = reader_queue;
  assign bypass_token = issue & source_bypass;

  // SIDEBAND LANE
  // Three stages, in step with the bank port register, the macro and the read register.
  logic [2:0]       stage_valid;
  logic [2:0]       stage_bypass;
  logic [2:0][1:0]  stage_bank;
  logic [2:0]       stage_last;
  logic [2:0][95:0] stage_user;
  logic [2:0][10:0] stage_tag;
  logic [2:0]       stage_recirculated;
  logic [2:0]       stage_clock;

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      stage_valid <= 3'b000;
    else
      stage_valid <= {stage_valid[1:0], issue};
  end

  hra_clock_gate u_lane0_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (stage_clock[0])
  );

  hra_clock_gate u_lane1_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gclk        (stage_clock[1])
  );

  hra_clock_gate u_lane2_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gclk        (stage_clock[2])
  );

  always_ff @(posedge stage_clock[0]) begin
    stage_bypass[0] <= source_bypass;
    stage_bank[0] <= {reader_slot[0], reader_slot[1]};
    stage_last[0] <= final_segment;
    stage_user[0] <= reader_user;
    stage_tag[0] <= reader_tag;
    stage_recirculated[0] <= reader_recirculated;
  end

  always_ff @(posedge stage_clock[1]) begin
    stage_bypass[1] <= stage_bypass[0];
    stage_bank[1] <= stage_bank[0];
    stage_last[1] <= stage_last[0];
    stage_user[1] <= stage_user[0];
    stage_tag[1] <= stage_tag[0];
    stage_recirculated[1] <= stage_recirculated[0];
  end

  always_ff @(posedge stage_clock[2]) begin
    stage_bypass[2] <= stage_bypass[1];
    stage_bank[2] <= stage_bank[1];
    stage_last[2] <= stage_last[1];
    stage_user[2] <= stage_user[1];
    stage_tag[2] <= stage_tag[1];
    stage_recirculated[2] <= stage_recirculated[1];
  end

  assign lane_valid = stage_valid[2];
  assign lane_bypass = stage_bypass[2];
  assign lane_bank = stage_bank[2];
  assign lane_last = stage_last[2];
  assign lane_user = stage_user[2];
  assign lane_tag = stage_tag[2];
  assign lane_recirculated = stage_recirculated[2];

  // TRAFFIC STATE
  logic [2:0] settle_count;       // no credit in the first four cycles after reset
  logic       settled_after_reset;

  assign traffic_active = traffic_enable & ~bist_busy;
  assign settled_after_reset = (settle_count == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
      traffic_seen <= 1'b0;
    end else begin
      if (!settled_after_reset)
        settle_count <= settle_count + 3'd1;
      if (traffic_enable)
        traffic_seen <= 1'b1;
    end
  end

  // CREDITS
  // A held admission reaches free and reserved a cycle late, because it comes
  // late from the tracker, and free_now accounts for it in the meantime.
  // From D + 32 up the held packet goes first, and no credit is returned while
  // it waits or while its admission now would take free below R.
  logic               read_segment;
  logic [10:0]        hp_amount;
  logic [10:0]        pending_amount;
  logic [10:0]        free_now;
  logic [10:0]        depth_margin;
  logic               credit_open;
  logic               held_priority;
  logic               tight;
  logic               credit;

  assign read_segment = issue & ~source_bypass;
  assign hp_amount = hp_sop ? 11'(hp_segments) : 11'd0;
  assign free_now = free - pending_amount;
  assign depth_margin = 11'(depth) + 11'd32;
  assign credit_open = traffic_seen & ~bist_busy & settled_after_reset & (promised < 11'(limit)) & (free_now > RESERVE);
  assign held_priority = (promised >= depth_margin);
  assign tight = (free_now <= RESERVE + 11'(held_segments));
  assign credit = credit_open & ~(held_priority & (held_waiting | (held_offer & tight)));

  // NEXT COUNTS
  // The hairpin length is decoded at the pins, and the read and the credit come
  // later still. Every sum is formed from registers first, the hairpin length is
  // taken off each outcome in parallel, and the read and the credit only select.
  logic [10:0]        promised_up;
  logic [10:0]        promised_less_hp;
  logic [10:0]        promised_up_less_hp;
  logic [10:0]        promised_next;
  logic [10:0]        reserved_pending;
  logic [10:0]        reserved_pending_down;
  logic [11:0]        reserved_sum;
  logic [10:0]        reserved_kept;
  logic [10:0]        reserved_less_read;
  logic [10:0]        free_up;
  logic [10:0]        free_down;
  logic [10:0]        free_next;

  assign promised_up = promised + 11'd1;
  assign promised_less_hp = promised - hp_amount;
  assign promised_up_less_hp = promised_up - hp_amount;
  assign promised_next = credit ? promised_up_less_hp : promised_less_hp;

  assign reserved_pending = reserved + pending_amount;
  assign reserved_pending_down = reserved_pending - 11'd1;
  assign reserved_sum = {1'b0, reserved_pending} + {1'b0, hp_amount};
  assign reserved_kept = reserved_sum[10:0];
  assign reserved_less_read = reserved_pending_down + hp_amount;

  assign free_up = free_now + 11'd1;
  assign free_down = free_now - 11'd1;

  always_comb begin
    if (read_segment & ~credit)
      free_next = free_up;
    else if (credit & ~read_segment)
      free_next = free_down;
    else
      free_next = free_now;
  end

  // Where an 11-bit count wraps below zero the 12-bit sum formed beside it is
  // 2048 too low, so bit 11 is flipped to give the same value as the count.
  logic               kept_wraps;
  logic               credited_wraps;

  assign kept_wraps = (promised < hp_amount);
  assign credited_wraps = (promised_up < hp_amount);

  // Rule 3 against promised - D, kept as its own register.
  logic signed [11:0] promised_less_depth;
  logic signed [11:0] promised_up_less_depth;
  logic signed [11:0] over_depth_kept;
  logic signed [11:0] over_depth_credited;

  assign promised_less_depth = $signed({1'b0, promised}) - $signed({2'b00, depth});
  assign promised_up_less_depth = $signed({1'b0, promised_up}) - $signed({2'b00, depth});
  assign over_depth_kept = (promised_less_depth - $signed({1'b0, hp_amount})) ^ {kept_wraps, 11'd0};
  assign over_depth_credited = (promised_up_less_depth - $signed({1'b0, hp_amount})) ^ {credited_wraps, 11'd0};

  // ADMISSION ROOM
  // Below D + 32 rule 4 asks for free >= R + L + D + 32 - promised, which is
  // 1024 - reserved - (D + 32) >= R + L because free + promised = 1024 - reserved.
  // That form does not move with a credit, so a credit in the admission cycle
  // is always covered. The room is registered with the next counts and only
  // the pending held length is taken off after the register.
  logic signed [11:0] promised_over_margin;
  logic               priority_kept;
  logic               priority_credited;
  logic               priority_next;
  logic signed [11:0] spare_base;
  logic signed [11:0] spare_base_up;
  logic signed [11:0] spare_kept;
  logic signed [11:0] spare_less_read;
  logic signed [11:0] spare_next;
  logic signed [11:0] admission_base;
  logic signed [11:0] admission_difference;
  logic [9:0]         depth_seen;
  logic               depth_steady;

  // promised - L >= D + 32 is compared as promised - (D + 32) >= L, so that no
  // carry follows the length. A wrapped promised - L is above any margin.
  assign promised_over_margin = $signed({1'b0, promised}) - $signed({1'b0, depth_margin});
  assign priority_kept = kept_wraps | (promised_over_margin >= $signed({1'b0, hp_amount}));
  assign priority_credited = kept_wraps | (promised_over_margin + 12'sd1 >= $signed({1'b0, hp_amount}));
  assign priority_next = credit ? priority_credited : priority_kept;
  assign spare_base = 12'sd1024 - $signed({1'b0, depth_margin}) - $signed({1'b0, reserved_pending});
  assign spare_base_up = spare_base + 12'sd1;
  assign spare_kept = (spare_base - $signed({1'b0, hp_amount})) ^ {reserved_sum[11], 11'd0};
  assign spare_less_read = (spare_base_up - $signed({1'b0, hp_amount})) ^ {reserved_sum[11], 11'd0};
  assign spare_next = read_segment ? spare_less_read : spare_kept;

  // FENCE ROOM
  // While a held packet waits fenced behind bypass packets of its flow, every held packet is
  // admitted only while 1024 - reserved - L >= R + 2D + 112 after it. Until the last fenced
  // entry is chosen, free + promised then falls only by hairpins whose segments left the
  // buffer before that admission (what the lookup pipeline holds, D + 31 at most, and the
  // egress, 6) and by bypass segments (the rest of the packet being read, 32, and the entries
  // ahead of the fenced one, 10), so it stays at R + D + 33 or more. Credits are then
  // returned until promised >= D + 32, which covers every fenced entry by rule 3, whether or
  // not any queue is read. The room is registered like the admission room, as
  // 1024 - (2D + 112) - reserved, and the depth must not change while a fence stands, so no
  // fenced admission is made while new settings wait.
  logic signed [11:0] depth_fence;
  logic signed [11:0] fence_base;
  logic signed [11:0] fence_base_up;
  logic signed [11:0] fence_kept;
  logic signed [11:0] fence_less_read;
  logic signed [11:0] fence_next;
  logic signed [11:0] fence_room_base;
  logic signed [11:0] fence_difference;

  assign depth_fence = $signed({2'b00, depth}) + 12'sd80;
  assign fence_base = spare_base - depth_fence;
  assign fence_base_up = fence_base + 12'sd1;
  assign fence_kept = (fence_base - $signed({1'b0, hp_amount})) ^ {reserved_sum[11], 11'd0};
  assign fence_less_read = (fence_base_up - $signed({1'b0, hp_amount})) ^ {reserved_sum[11], 11'd0};
  assign fence_next = read_segment ? fence_less_read : fence_kept;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fence_room_base <= 12'sd0;
    else
      fence_room_base <= fence_next;
  end

  assign fence_difference = fence_room_base - $signed({1'b0, pending_amount});
  assign fence_free = (fence_difference[11] | ~depth_steady | settings_due) ? 11'd0 : fence_difference[10:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      admission_base <= 12'sd0;
    else
      admission_base <= priority_next ? $signed({1'b0, free_next}) : spare_next;
  end

  // A new depth reaches the registered room a cycle late, so no held packet is
  // admitted in the cycle after the depth setting changes.
  always_ff @(posedge clk) begin
    depth_seen <= depth;
  end

  assign depth_steady = (depth_seen == depth);
  assign admission_difference = admission_base - $signed({1'b0, pending_amount});
  assign admission_free = (admission_difference[11] | ~depth_steady) ? 11'd0 : admission_difference[10:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hp_credit_valid <= 1'b0;
      promised <= 11'd0;
      reserved <= 11'd0;
      free <= 11'd1024;
      pending_amount <= 11'd0;
      promised_over_depth <= -12'sd32;
    end else begin
      hp_credit_valid <= credit;
      promised <= promised_next;
      reserved <= read_segment ? reserved_less_read : reserved_kept;
      free <= free_next;
      pending_amount <= held_admit ? 11'(held_segments) : 11'd0;
      promised_over_depth <= credit ? over_depth_credited : over_depth_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear)
      credit_count <= 32'd0;
    else if (hp_credit_valid)
      credit_count <= credit_count + 32'd1;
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

  free_not_negative: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({free, reserved, promised, pending_amount})) free_now <= 11'd1024 && free_now == 11'd1024 - reserved - pending_amount - promised);
  free_keeps_reserve: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({free, pending_amount})) free_now >= RESERVE);
  flight_has_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) pick_queue |-> !flight_valid[flight_write]);
  release_head_matches: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) release_valid |-> release_head == flight_index[flight_read]);
  release_in_flight: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) release_valid |-> flight_valid[flight_read]);
  credit_below_limit: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) credit |-> promised < 11'(limit));
  hairpin_was_promised: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) hp_sop |-> promised >= 11'(hp_segments));
  admission_follows_rule: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({free, reserved, promised, pending_amount, depth_seen})) depth_steady && $past(rst_n) === 1'b1 |-> admission_free == (held_priority ? free_now : ((12'sd1024 - $signed({1'b0, reserved}) - $signed({1'b0, pending_amount}) - $signed({1'b0, depth_margin}) < 12'sd0) ? 11'd0 : 11'(1024 - reserved - pending_amount - depth_margin))));
  held_admit_has_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) held_admit |-> admission_free >= RESERVE + 11'(held_segments));
  logic [3:0] read_index_follows;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      read_index_follows[q] = ~head_valid[q] | (head_index[q] == head_entry[q]);
    end
  end

  // The flags of a settled head are exact, neither early nor late.
  logic [3:0] head_due;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      head_due[q] = (head_tag[q] == head_tag_out[q] + 11'(in_flight[q]));
    end
  end

  settled_head_exact: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({head_valid, settled})) (head_valid & settled) == settled && (eligible & settled) == (head_due & settled));
  tag_read_follows_head: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown(read_index_follows)) &read_index_follows);
  // While a fence stands, free + promised keeps the room that returns credits up to D + 32.
  fence_keeps_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({free, pending_amount, promised})) bypass_fence |-> {1'b0, free_now} + {1'b0, promised} >= 12'(RESERVE) + 12'(depth) + 12'd33);
  fenced_head_gets_credit: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) need && bypass_fence_head && bypass_ready0 && !(issue && source_bypass) && !bypass_candidate |-> credit);
  fence_keeps_depth: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) bypass_fence |-> depth_steady);
  reads_follow_reservations: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) read_segment |-> reserved != 11'd0);

endmodule
