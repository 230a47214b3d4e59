// Flow tracker that gives tracked packets their per-flow tags and counts them in the block.
module hra_tracker #(
  parameter int ENTRIES = 128,
  parameter int TAG_WIDTH = 11,
  parameter int INDEX_WIDTH = $clog2(ENTRIES + 4)
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // search A, hairpin SOP
  input  logic                         a_valid,
  input  logic [31:0]                  a_hash,
  output logic [INDEX_WIDTH-1:0]       a_index,
  output logic [TAG_WIDTH-1:0]         a_tag,
  output logic                         a_overflow,
  output logic [3:0]                   bucket_may_overflow,  // a hairpin SOP of the bucket may take its overflow entry now

  // search B, new-traffic SOP
  input  logic                         b_valid,
  input  logic [31:0]                  b_hash,
  input  logic                         b_room,
  output logic                         b_tracked,
  output logic                         b_admit,
  output logic [INDEX_WIDTH-1:0]       b_index,
  output logic [TAG_WIDTH-1:0]         b_tag,
  output logic                         b_overflow,

  // release
  input  logic                         r_valid,
  input  logic [INDEX_WIDTH-1:0]       r_index,

  // queue head and next head tag reads
  input  logic [3:0][INDEX_WIDTH-1:0]  head_index,
  output logic [3:0][TAG_WIDTH-1:0]    head_tag_out,
  input  logic [3:0][INDEX_WIDTH-1:0]  next_index,
  output logic [3:0][TAG_WIDTH-1:0]    next_tag_out,

  output logic [INDEX_WIDTH:0]         entries_in_use
);

  localparam int PICK_SIZE = 1 << $clog2(ENTRIES);

  // TABLE STATE
  // An idle table entry holds both tags at zero by the time it is offered.
  logic [ENTRIES-1:0]         live_q;
  logic [ENTRIES-1:0]         live_d;
  logic [31:0]                hash_q [ENTRIES];
  logic [TAG_WIDTH-1:0]       tag_in_q [ENTRIES];     // next tag to give out
  logic [TAG_WIDTH-1:0]       tag_in_d [ENTRIES];
  logic [TAG_WIDTH-1:0]       tag_out_q [ENTRIES];    // next tag to leave
  logic [TAG_WIDTH-1:0]       tag_out_d [ENTRIES];

  // free entry offered to the next allocation
  logic [INDEX_WIDTH-1:0]     offer_q;
  logic                       offer_valid_q;

  // allocation made in the previous cycle
  logic                       pending_q;
  logic [INDEX_WIDTH-1:0]     pending_index_q;
  logic                       pending_two_q;          // B joined the new flow in the same cycle

  // OVERFLOW STATE
  // Entry ENTRIES + b serves bucket b and is busy while its count is not zero. A
  // release that empties it while no packet joins returns both tags to zero, as a
  // freed table entry does. Joins and that return take effect a cycle late, like
  // the allocation, so that the table-wide hit reaches only the flag registers.
  logic [TAG_WIDTH-1:0]       overflow_in_q [4];
  logic [TAG_WIDTH-1:0]       overflow_out_q [4];
  logic [3:0]                 overflow_a_join_q;
  logic [3:0]                 overflow_b_join_q;
  logic [3:0]                 overflow_clear_q;       // tags read as zero

  logic [INDEX_WIDTH:0]       in_use_q;

  // ENTRY VIEW
  // An allocation reaches its entry one cycle late. Until then the entry is
  // seen through the pending registers.
  logic [ENTRIES-1:0]         pending_here;
  logic [ENTRIES-1:0]         live;
  logic [TAG_WIDTH-1:0]       tag_in [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pending_here[e] = pending_q & (pending_index_q == INDEX_WIDTH'(e));
      live[e] = live_q[e] | pending_here[e];
      tag_in[e] = tag_in_q[e];
      tag_in[e][1] = tag_in_q[e][1] | (pending_here[e] & pending_two_q);
      tag_in[e][0] = tag_in_q[e][0] | (pending_here[e] & ~pending_two_q);
    end
  end

  logic [TAG_WIDTH-1:0]       overflow_in [4];
  logic [TAG_WIDTH-1:0]       overflow_out [4];
  logic [TAG_WIDTH-1:0]       overflow_out_plus1 [4];
  logic [TAG_WIDTH-1:0]       overflow_tag [4];
  logic [TAG_WIDTH-1:0]       overflow_tag_plus1 [4];
  logic [3:0]                 overflow_busy;
  logic [3:0]                 overflow_count_one;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      overflow_in[b] = overflow_clear_q[b] ? '0 : overflow_in_q[b];
      overflow_out[b] = overflow_clear_q[b] ? '0 : overflow_out_q[b];
      overflow_out_plus1[b] = overflow_out[b] + 1'b1;
      overflow_tag[b] = overflow_in[b] + TAG_WIDTH'(overflow_a_join_q[b]) + TAG_WIDTH'(overflow_b_join_q[b]);
      overflow_tag_plus1[b] = overflow_tag[b] + 1'b1;
      overflow_busy[b] = (overflow_tag[b] != overflow_out[b]);
      overflow_count_one[b] = (overflow_tag[b] == overflow_out_plus1[b]);
    end
  end

  // NEXT TAGS
  // One increment of the upper bits gives both tag_in + 1 and tag_in + 2. The
  // pending entry's values are constants, chosen after the increment so that
  // its decode stays off the carry chain.
  logic [TAG_WIDTH-1:1]       tag_in_upper_plus1 [ENTRIES];
  logic [TAG_WIDTH-1:0]       tag_in_plus1 [ENTRIES];
  logic [TAG_WIDTH-1:0]       tag_in_plus2 [ENTRIES];
  logic [TAG_WIDTH-1:0]       tag_out_plus1 [ENTRIES];
  logic [ENTRIES-1:0]         count_one;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      tag_in_upper_plus1[e] = tag_in_q[e][TAG_WIDTH-1:1] + 1'b1;
      if (tag_in_q[e][0]) begin
        tag_in_plus1[e] = {tag_in_upper_plus1[e], 1'b0};
      end else begin
        tag_in_plus1[e] = {tag_in_q[e][TAG_WIDTH-1:1], 1'b1};
      end
      tag_in_plus2[e] = {tag_in_upper_plus1[e], tag_in_q[e][0]};
      tag_out_plus1[e] = tag_out_q[e] + 1'b1;
      count_one[e] = (tag_in_q[e] == tag_out_plus1[e]);

      if (pending_here[e]) begin
        tag_in_plus1[e] = pending_two_q ? TAG_WIDTH'(3) : TAG_WIDTH'(2);
        tag_in_plus2[e] = pending_two_q ? TAG_WIDTH'(4) : TAG_WIDTH'(3);
        count_one[e] = ~pending_two_q;
      end
    end
  end

  // OFFER DECODE
  logic [ENTRIES-1:0]         offer_onehot;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      offer_onehot[e] = offer_valid_q & (offer_q == INDEX_WIDTH'(e));
    end
  end

  // TABLE SEARCH
  logic [ENTRIES-1:0]         a_hit_vector;
  logic [ENTRIES-1:0]         b_hit_vector;
  logic                       a_hit;
  logic                       b_hit;
  logic                       same_flow;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      a_hit_vector[e] = live[e] & (hash_q[e] == a_hash);
      b_hit_vector[e] = live[e] & (hash_q[e] == b_hash);
    end
  end

  assign a_hit = |a_hit_vector;
  assign b_hit = |b_hit_vector;

  // B takes A's entry and the tag after A's when both carry one flow.
  assign same_flow = a_valid & (a_hash == b_hash);

  // HIT TAG AND INDEX MUX
  // With one flow on both searches the two hit vectors are equal, so B's tag
  // (A's plus one) is chosen per entry ahead of the table-wide select.
  logic [TAG_WIDTH-1:0]       b_entry_tag [ENTRIES];
  logic [TAG_WIDTH-1:0]       a_hit_tag;
  logic [TAG_WIDTH-1:0]       b_hit_tag;
  logic [INDEX_WIDTH-1:0]     a_hit_index;
  logic [INDEX_WIDTH-1:0]     b_hit_index;

  always_comb begin
    a_hit_tag = '0;
    b_hit_tag = '0;
    a_hit_index = '0;
    b_hit_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      b_entry_tag[e] = same_flow ? tag_in_plus1[e] : tag_in[e];
      a_hit_tag = a_hit_tag | ({TAG_WIDTH{a_hit_vector[e]}} & tag_in[e]);
      b_hit_tag = b_hit_tag | ({TAG_WIDTH{b_hit_vector[e]}} & b_entry_tag[e]);
      a_hit_index = a_hit_index | ({INDEX_WIDTH{a_hit_vector[e]}} & INDEX_WIDTH'(e));
      b_hit_index = b_hit_index | ({INDEX_WIDTH{b_hit_vector[e]}} & INDEX_WIDTH'(e));
    end
  end

  // OVERFLOW BUCKETS
  logic [1:0]                 a_bucket;
  logic [1:0]                 b_bucket;
  logic [3:0]                 a_overflow_join;
  logic [3:0]                 b_overflow_join;
  logic                       a_allocate;
  logic                       a_miss_overflow;
  logic                       b_enter;
  logic                       b_overflow_busy;
  logic [INDEX_WIDTH-1:0]     a_overflow_index;
  logic [INDEX_WIDTH-1:0]     b_overflow_index;

  assign a_bucket = a_hash[1:0];
  assign b_bucket = b_hash[1:0];
  assign a_overflow_index = INDEX_WIDTH'(ENTRIES) + INDEX_WIDTH'(a_bucket);
  assign b_overflow_index = INDEX_WIDTH'(ENTRIES) + INDEX_WIDTH'(b_bucket);
  assign b_enter = b_valid & b_room;

  // An unknown flow allocates only while an entry is offered and its bucket's overflow entry is idle.
  assign a_miss_overflow = ~offer_valid_q | overflow_busy[a_bucket];
  assign a_overflow = a_valid & ~a_hit & a_miss_overflow;
  assign a_allocate = a_valid & ~a_hit & ~a_miss_overflow;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      a_overflow_join[b] = a_overflow & (a_bucket == 2'(b));
      b_overflow_join[b] = b_enter & ~b_hit & (b_bucket == 2'(b)) & (overflow_busy[b] | a_overflow_join[b]);
    end
  end

  assign b_overflow_busy = overflow_busy[b_bucket] | a_overflow_join[b_bucket];

  // SEARCH A RESULT
  // The miss values come from registers only, so the table-wide hit makes the last choice.
  logic [INDEX_WIDTH-1:0]     a_miss_index;
  logic [TAG_WIDTH-1:0]       a_miss_tag;

  always_comb begin
    if (a_miss_overflow) begin
      a_miss_index = a_overflow_index;
      a_miss_tag = overflow_tag[a_bucket];
    end else begin
      a_miss_index = offer_q;
      a_miss_tag = '0;
    end

    if (a_hit) begin
      a_index = a_hit_index;
      a_tag = a_hit_tag;
    end else begin
      a_index = a_miss_index;
      a_tag = a_miss_tag;
    end
  end

  // SEARCH B RESULT
  // When B misses with A's flow, A has missed too and either allocated or gone to
  // the overflow entry of the same bucket.
  logic [INDEX_WIDTH-1:0]     b_miss_index;
  logic [TAG_WIDTH-1:0]       b_miss_tag;

  assign b_tracked = b_valid & (same_flow | b_hit | b_overflow_busy);
  assign b_admit = b_tracked & b_room;
  assign b_overflow = b_valid & ~b_hit & b_overflow_busy;

  always_comb begin
    if (same_flow & ~a_miss_overflow) begin
      b_miss_index = offer_q;
      b_miss_tag = TAG_WIDTH'(1);
    end else if (same_flow) begin
      b_miss_index = b_overflow_index;
      b_miss_tag = overflow_tag_plus1[b_bucket];
    end else if (a_overflow_join[b_bucket]) begin
      b_miss_index = b_overflow_index;
      b_miss_tag = overflow_tag_plus1[b_bucket];
    end else begin
      b_miss_index = b_overflow_index;
      b_miss_tag = overflow_tag[b_bucket];
    end

    if (b_hit) begin
      b_index = b_hit_index;
      b_tag = b_hit_tag;
    end else begin
      b_index = b_miss_index;
      b_tag = b_miss_tag;
    end
  end

  // TABLE UPDATE
  // A live entry moves by its own hits and the release, so the table-wide hit
  // never reaches it. A freed entry clears tag_out at once and tag_in in the
  // next cycle, while it is idle and not yet on offer.
  logic [ENTRIES-1:0]         release_here;
  logic [TAG_WIDTH-1:0]       tag_out_moved [ENTRIES];
  logic [ENTRIES-1:0]         a_join;
  logic [ENTRIES-1:0]         b_join;
  logic [ENTRIES-1:0]         last_out;               // leaving packet is the entry's last

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      release_here[e] = r_valid & (r_index == INDEX_WIDTH'(e));
      tag_out_moved[e] = release_here[e] ? tag_out_plus1[e] : tag_out_q[e];
      last_out[e] = release_here[e] & count_one[e];
      a_join[e] = a_valid & a_hit_vector[e];
      b_join[e] = b_enter & b_hit_vector[e];

      if (live[e]) begin
        live_d[e] = a_join[e] | b_join[e] | ~last_out[e];

        if (a_join[e] & b_join[e]) begin
          tag_in_d[e] = tag_in_plus2[e];
        end else if (a_join[e] | b_join[e]) begin
          tag_in_d[e] = tag_in_plus1[e];
        end else begin
          tag_in_d[e] = tag_in[e];
        end

        if (a_join[e] | b_join[e]) begin
          tag_out_d[e] = tag_out_moved[e];
        end else if (last_out[e]) begin
          tag_out_d[e] = '0;
        end else begin
          tag_out_d[e] = tag_out_moved[e];
        end
      end else begin
        live_d[e] = 1'b0;
        tag_in_d[e] = '0;
        tag_out_d[e] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
      pending_q <= 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        tag_in_q[e] <= '0;
        tag_out_q[e] <= '0;
      end
    end else begin
      live_q <= live_d;
      pending_q <= a_allocate;
      for (int e = 0; e < ENTRIES; e++) begin
        tag_in_q[e] <= tag_in_d[e];
        tag_out_q[e] <= tag_out_d[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    pending_index_q <= offer_q;
    pending_two_q <= same_flow & b_enter;
  end

  // The key is written into the offered entry on every hairpin SOP, whether it
  // allocates or not. The entry is idle, so the write is harmless.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (a_valid & offer_onehot[e]) begin
        hash_q[e] <= a_hash;
      end
    end
  end

  // OVERFLOW UPDATE
  logic [3:0]                 overflow_release;
  logic [3:0]                 overflow_clear;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      overflow_release[b] = r_valid & (r_index == INDEX_WIDTH'(ENTRIES + b));
      overflow_clear[b] = overflow_release[b] & overflow_count_one[b] & ~a_overflow_join[b] & ~b_overflow_join[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_a_join_q <= '0;
      overflow_b_join_q <= '0;
      overflow_clear_q <= '0;
      for (int b = 0; b < 4; b++) begin
        overflow_in_q[b] <= '0;
        overflow_out_q[b] <= '0;
      end
    end else begin
      overflow_a_join_q <= a_overflow_join;
      overflow_b_join_q <= b_overflow_join;
      overflow_clear_q <= overflow_clear;
      for (int b = 0; b < 4; b++) begin
        overflow_in_q[b] <= overflow_tag[b];
        if (overflow_release[b]) begin
          overflow_out_q[b] <= overflow_out_plus1[b];
        end else begin
          overflow_out_q[b] <= overflow_out[b];
        end
      end
    end
  end

  // NEXT FREE ENTRY
  // Lowest idle entry other than the one on offer, from a balanced tree over the
  // registered entry state. An entry freed in cycle t is offered from t+2.
  logic [2*PICK_SIZE-1:1]     pick_any;
  logic [INDEX_WIDTH-1:0]     pick_index [2*PICK_SIZE-1:1];

  always_comb begin
    for (int e = 0; e < PICK_SIZE; e++) begin
      if (e < ENTRIES) begin
        pick_any[PICK_SIZE + e] = ~live[e] & ~offer_onehot[e];
      end else begin
        pick_any[PICK_SIZE + e] = 1'b0;
      end
      pick_index[PICK_SIZE + e] = INDEX_WIDTH'(e);
    end

    for (int n = PICK_SIZE - 1; n >= 1; n--) begin
      pick_any[n] = pick_any[2*n] | pick_any[2*n + 1];
      pick_index[n] = pick_any[2*n] ? pick_index[2*n] : pick_index[2*n + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_q <= '0;
      offer_valid_q <= 1'b1;
    end else if (a_allocate | ~offer_valid_q) begin
      offer_q <= pick_index[1];
      offer_valid_q <= pick_any[1];
    end
  end

  // OVERFLOW HINT
  // A bucket's overflow entry is joined first by a hairpin SOP, which goes there only while no
  // entry is on offer or the entry is busy. The hint is registered from the cycle before and
  // covers a join or a used-up offer in that cycle, so it may be set when no join can come, but
  // is never clear when one can.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_may_overflow <= '1;
    end else begin
      for (int b = 0; b < 4; b++)
        bucket_may_overflow[b] <= ~pick_any[1] | overflow_busy[b] | (a_valid & (a_bucket == 2'(b)) & a_miss_overflow);
    end
  end

  // ENTRIES IN USE
  // The count follows the table one cycle late. A release is seen to free its
  // entry by the entry's valid bit in the next cycle, off the search path.
  logic                       release_table_q;
  logic [INDEX_WIDTH-1:0]     release_index_q;
  logic                       release_freed;

  always_comb begin
    release_freed = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      release_freed = release_freed | ((release_index_q == INDEX_WIDTH'(e)) & ~live_q[e]);
    end
    release_freed = release_freed & release_table_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_table_q <= 1'b0;
      in_use_q <= '0;
    end else begin
      release_table_q <= r_valid & (r_index < INDEX_WIDTH'(ENTRIES));
      if (pending_q & ~release_freed) begin
        in_use_q <= in_use_q + 1'b1;
      end else if (release_freed & ~pending_q) begin
        in_use_q <= in_use_q - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    release_index_q <= r_index;
  end

  assign entries_in_use = in_use_q;

  // TAG OUT READS
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      head_tag_out[q] = '0;
      next_tag_out[q] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        head_tag_out[q] = head_tag_out[q] | ({TAG_WIDTH{head_index[q] == INDEX_WIDTH'(e)}} & tag_out_q[e]);
        next_tag_out[q] = next_tag_out[q] | ({TAG_WIDTH{next_index[q] == INDEX_WIDTH'(e)}} & tag_out_q[e]);
      end
      for (int b = 0; b < 4; b++) begin
        head_tag_out[q] = head_tag_out[q] | ({TAG_WIDTH{head_index[q] == INDEX_WIDTH'(ENTRIES + b)}} & overflow_out[b]);
        next_tag_out[q] = next_tag_out[q] | ({TAG_WIDTH{next_index[q] == INDEX_WIDTH'(ENTRIES + b)}} & overflow_out[b]);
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

  logic                       release_live;

  always_comb begin
    release_live = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      release_live = release_live | (release_here[e] & live[e]);
    end
    for (int b = 0; b < 4; b++) begin
      release_live = release_live | ((r_index == INDEX_WIDTH'(ENTRIES + b)) & overflow_busy[b]);
    end
  end

  overflow_hint_covers: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) a_valid && a_miss_overflow |-> bucket_may_overflow[a_bucket]);
  release_of_idle_entry: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) r_valid |-> release_live);

endmodule
