// Unit testbench of the flow tracker against a behavioural table.
module hra_tracker_tb;

  parameter int ENTRIES = 8;
  parameter int RANDOM_CYCLES = 20000;

  localparam int TOTAL = ENTRIES + 4;
  localparam int INDEX_WIDTH = $clog2(ENTRIES + 4);
  localparam int TAG_WIDTH = 11;
  localparam int TAG_MASK = (1 << TAG_WIDTH) - 1;

  // DUT
  logic                         clk;
  logic                         rst_n;
  logic                         a_valid;
  logic [31:0]                  a_hash;
  logic [INDEX_WIDTH-1:0]       a_index;
  logic [TAG_WIDTH-1:0]         a_tag;
  logic                         a_overflow;
  logic                         b_valid;
  logic [31:0]                  b_hash;
  logic                         b_room;
  logic                         b_tracked;
  logic                         b_admit;
  logic [INDEX_WIDTH-1:0]       b_index;
  logic [TAG_WIDTH-1:0]         b_tag;
  logic                         b_overflow;
  logic                         r_valid;
  logic [INDEX_WIDTH-1:0]       r_index;
  logic [3:0][INDEX_WIDTH-1:0]  head_index;
  logic [3:0][TAG_WIDTH-1:0]    head_tag_out;
  logic [3:0][INDEX_WIDTH-1:0]  next_index;
  logic [3:0][TAG_WIDTH-1:0]    next_tag_out;
  logic [INDEX_WIDTH:0]         entries_in_use;

  always #5 clk = ~clk;

  hra_tracker #(.ENTRIES(ENTRIES)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .a_valid(a_valid),
    .a_hash(a_hash),
    .a_index(a_index),
    .a_tag(a_tag),
    .a_overflow(a_overflow),
    .b_valid(b_valid),
    .b_hash(b_hash),
    .b_room(b_room),
    .b_tracked(b_tracked),
    .b_admit(b_admit),
    .b_index(b_index),
    .b_tag(b_tag),
    .b_overflow(b_overflow),
    .r_valid(r_valid),
    .r_index(r_index),
    .head_index(head_index),
    .head_tag_out(head_tag_out),
    .next_index(next_index),
    .next_tag_out(next_tag_out),
    .entries_in_use(entries_in_use)
  );

  // REFERENCE TABLE
  // Entries are kept by the index that the tracker reports, so the model checks
  // which entries may be chosen rather than which one is. Every entry restarts
  // its tags when its count returns to zero, and a table entry is also freed.
  bit                           model_live [TOTAL];
  int unsigned                  model_hash [TOTAL];
  int                           model_tag_in [TOTAL];
  int                           model_tag_out [TOTAL];
  longint                       freed_cycle [TOTAL];
  int                           flow_entry [int unsigned];
  longint                       cycle_count;
  int                           lagged_in_use;

  // results of the last cycle, for directed checks
  int                           seen_a_entry;
  int                           seen_a_tag;
  bit                           seen_a_overflow;
  bit                           seen_b_tracked;
  bit                           seen_b_admit;
  int                           seen_b_entry;
  int                           seen_b_tag;

  int                           errors;
  int                           checks;

  // event counts that every run must reach
  int                           count_allocate;
  int                           count_a_overflow;
  int                           count_b_overflow;
  int                           count_same_flow;
  int                           count_release_join;
  int                           count_free;
  int                           count_forced_overflow;
  int                           count_refused;
  int                           count_reuse;

  // STIMULUS VARIABLES
  bit                           drive_reset;
  bit                           drive_a_valid;
  int unsigned                  drive_a_hash;
  bit                           drive_b_valid;
  int unsigned                  drive_b_hash;
  bit                           drive_b_room;
  bit                           drive_r_valid;
  int                           drive_r_index;

  // CHECKS
  task automatic check(string what, int got, int want, bit known);
    checks++;
    if (!known || got != want) begin
      errors++;
      if (errors <= 20) begin
        $display("cycle %0d: %s is %0d (known %0b), expected %0d", cycle_count, what, got, known, want);
      end
    end
  endtask

  task automatic expect_true(string what, bit condition);
    checks++;
    if (!condition) begin
      errors++;
      $display("cycle %0d: %s did not hold", cycle_count, what);
    end
  endtask

  // MODEL STEPS
  function automatic int live_table_entries();
    int count = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      count += model_live[e];
    end
    return count;
  endfunction

  function automatic bit entry_available();
    for (int e = 0; e < ENTRIES; e++) begin
      if (!model_live[e] && freed_cycle[e] != cycle_count - 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int count_of(int e);
    return (model_tag_in[e] - model_tag_out[e]) & TAG_MASK;
  endfunction

  task automatic reset_model();
    for (int e = 0; e < TOTAL; e++) begin
      model_live[e] = 1'b0;
      model_hash[e] = 0;
      model_tag_in[e] = 0;
      model_tag_out[e] = 0;
      freed_cycle[e] = -10;
    end
    flow_entry.delete();
    lagged_in_use = 0;
  endtask

  task automatic join_entry(int e);
    model_live[e] = 1'b1;
    model_tag_in[e] = (model_tag_in[e] + 1) & TAG_MASK;
  endtask

  task automatic model_cycle();
    int a_entry;
    int b_entry;
    int want;
    int overflow_entry;
    bit tracked;
    bit a_overflowed;
    bit admit;
    int live_now;

    // tag reads and count see the state at the start of the cycle
    for (int q = 0; q < 4; q++) begin
      if (int'(head_index[q]) < TOTAL) begin
        check($sformatf("head_tag_out[%0d]", q), int'(head_tag_out[q]), int'(model_tag_out[head_index[q]]), !$isunknown(head_tag_out[q]));
      end
      if (int'(next_index[q]) < TOTAL) begin
        check($sformatf("next_tag_out[%0d]", q), int'(next_tag_out[q]), int'(model_tag_out[next_index[q]]), !$isunknown(next_tag_out[q]));
      end
    end
    check("entries_in_use", int'(entries_in_use), int'(lagged_in_use), !$isunknown(entries_in_use));
    live_now = live_table_entries();

    // search A
    a_entry = -1;
    a_overflowed = 1'b0;
    if (a_valid) begin
      overflow_entry = ENTRIES + int'(a_hash[1:0]);
      if (flow_entry.exists(a_hash)) begin
        a_entry = flow_entry[a_hash];
        check("a_overflow", int'(a_overflow), 0, !$isunknown(a_overflow));
        check("a_index", int'(a_index), int'(a_entry), !$isunknown(a_index));
      end else if (entry_available() && !model_live[overflow_entry]) begin
        check("a_overflow", int'(a_overflow), 0, !$isunknown(a_overflow));
        a_entry = int'(a_index);
        expect_true("a_index is a free table entry", !$isunknown(a_index) && a_entry < ENTRIES && !model_live[a_entry] && freed_cycle[a_entry] != cycle_count - 1);
        if ($isunknown(a_index) || a_entry >= ENTRIES) begin
          a_entry = 0;
        end
        if (freed_cycle[a_entry] == cycle_count - 2) begin
          count_reuse++;
        end
        model_hash[a_entry] = a_hash;
        model_tag_in[a_entry] = 0;
        model_tag_out[a_entry] = 0;
        flow_entry[a_hash] = a_entry;
        count_allocate++;
      end else begin
        a_entry = overflow_entry;
        a_overflowed = 1'b1;
        check("a_overflow", int'(a_overflow), 1, !$isunknown(a_overflow));
        check("a_index", int'(a_index), int'(a_entry), !$isunknown(a_index));
        count_a_overflow++;
        if (entry_available()) begin
          count_forced_overflow++;
        end
      end
      check("a_tag", int'(a_tag), int'(model_tag_in[a_entry]), !$isunknown(a_tag));
      seen_a_tag = model_tag_in[a_entry];
      join_entry(a_entry);
    end else begin
      check("a_overflow", int'(a_overflow), 0, !$isunknown(a_overflow));
    end
    seen_a_entry = a_entry;
    seen_a_overflow = a_overflowed;

    // search B sees the update of A
    b_entry = -1;
    tracked = 1'b0;
    if (b_valid) begin
      overflow_entry = ENTRIES + int'(b_hash[1:0]);
      if (flow_entry.exists(b_hash)) begin
        b_entry = flow_entry[b_hash];
        tracked = 1'b1;
        check("b_overflow", int'(b_overflow), 0, !$isunknown(b_overflow));
      end else if (model_live[overflow_entry]) begin
        b_entry = overflow_entry;
        tracked = 1'b1;
        check("b_overflow", int'(b_overflow), 1, !$isunknown(b_overflow));
      end else begin
        check("b_overflow", int'(b_overflow), 0, !$isunknown(b_overflow));
      end
      check("b_tracked", int'(b_tracked), int'(tracked), !$isunknown(b_tracked));
      admit = tracked & b_room;
      check("b_admit", int'(b_admit), int'(admit), !$isunknown(b_admit));
      if (tracked) begin
        check("b_index", int'(b_index), int'(b_entry), !$isunknown(b_index));
        check("b_tag", int'(b_tag), int'(model_tag_in[b_entry]), !$isunknown(b_tag));
        seen_b_tag = model_tag_in[b_entry];
        if (a_valid && a_hash == b_hash) begin
          count_same_flow++;
        end
        if (b_entry >= ENTRIES) begin
          count_b_overflow++;
        end
        if (b_room) begin
          join_entry(b_entry);
        end else begin
          count_refused++;
        end
      end
    end else begin
      check("b_tracked", int'(b_tracked), 0, !$isunknown(b_tracked));
      check("b_admit", int'(b_admit), 0, !$isunknown(b_admit));
    end
    seen_b_entry = b_entry;
    seen_b_tracked = tracked;
    seen_b_admit = tracked && b_valid && b_room;

    // release, and free at a count of zero
    if (r_valid) begin
      want = int'(r_index);
      if (want == a_entry || (want == b_entry && b_room)) begin
        count_release_join++;
      end
      model_tag_out[want] = (model_tag_out[want] + 1) & TAG_MASK;
      if (count_of(want) == 0 && want >= ENTRIES) begin
        model_live[want] = 1'b0;
        model_tag_in[want] = 0;
        model_tag_out[want] = 0;
        freed_cycle[want] = cycle_count;
      end else if (count_of(want) == 0) begin
        model_live[want] = 1'b0;
        model_tag_in[want] = 0;
        model_tag_out[want] = 0;
        freed_cycle[want] = cycle_count;
        count_free++;
        flow_entry.delete(model_hash[want]);
      end
    end

    lagged_in_use = live_now;
  endtask

  // ONE CYCLE
  // Inputs change at the falling edge, the outputs are checked just after it,
  // and the tracker takes them at the next rising edge.
  task automatic run_cycle();
    @(negedge clk);
    rst_n = !drive_reset;
    a_valid = drive_a_valid;
    a_hash = drive_a_hash;
    b_valid = drive_b_valid;
    b_hash = drive_b_hash;
    b_room = drive_b_room;
    r_valid = drive_r_valid;
    r_index = INDEX_WIDTH'(drive_r_index);
    for (int q = 0; q < 4; q++) begin
      head_index[q] = INDEX_WIDTH'($urandom_range(TOTAL - 1));
      next_index[q] = INDEX_WIDTH'($urandom_range(TOTAL - 1));
    end
    #1;
    if (drive_reset) begin
      reset_model();
    end else begin
      model_cycle();
    end
    cycle_count++;
    drive_reset = 1'b0;
    drive_a_valid = 1'b0;
    drive_b_valid = 1'b0;
    drive_b_room = 1'b0;
    drive_r_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      run_cycle();
    end
  endtask

  task automatic apply_reset();
    repeat (3) begin
      drive_reset = 1'b1;
      run_cycle();
    end
  endtask

  task automatic send_a(int unsigned flow);
    drive_a_valid = 1'b1;
    drive_a_hash = flow;
  endtask

  task automatic send_b(int unsigned flow, bit room);
    drive_b_valid = 1'b1;
    drive_b_hash = flow;
    drive_b_room = room;
  endtask

  task automatic send_release(int e);
    drive_r_valid = 1'b1;
    drive_r_index = e;
  endtask

  // release every packet in the block, one a cycle
  task automatic drain();
    for (int e = 0; e < TOTAL; e++) begin
      while (count_of(e) != 0) begin
        send_release(e);
        run_cycle();
      end
    end
    idle(2);
  endtask

  // a flow hash in the given bucket that the test has not used
  int unsigned flow_serial;

  function automatic int unsigned new_flow(int bucket);
    flow_serial++;
    return {flow_serial[29:0], 2'(bucket)};
  endfunction

  // fill every table entry with one packet of a new flow, buckets 1 to 3
  task automatic fill_table(ref int unsigned flows [ENTRIES]);
    for (int e = 0; e < ENTRIES; e++) begin
      flows[e] = new_flow(1 + e % 3);
      send_a(flows[e]);
      run_cycle();
      expect_true("fill allocates", !seen_a_overflow);
    end
  endtask

  // DIRECTED CASES
  task automatic case_same_flow();
    int unsigned flow;
    int unsigned other;

    apply_reset();
    flow = new_flow(0);
    send_a(flow);
    send_b(flow, 1'b1);
    run_cycle();
    expect_true("new flow on A and B: tags 0 and 1", seen_a_tag == 0 && seen_b_tag == 1 && seen_b_admit);
    expect_true("new flow on A and B: one entry", seen_a_entry == seen_b_entry);
    send_a(flow);
    send_b(flow, 1'b1);
    run_cycle();
    expect_true("known flow on A and B: tags 2 and 3", seen_a_tag == 2 && seen_b_tag == 3);
    send_b(flow, 1'b1);
    run_cycle();
    expect_true("next B tag is 4", seen_b_tag == 4);

    other = new_flow(0);
    send_a(other);
    send_b(flow, 1'b0);
    run_cycle();
    expect_true("B without room is still tracked", seen_b_tracked && !seen_b_admit);
    send_b(flow, 1'b1);
    run_cycle();
    expect_true("B without room took no tag", seen_b_tag == 5);
    drain();
  endtask

  task automatic case_release_join();
    int unsigned flow;
    int entry;

    apply_reset();
    flow = new_flow(2);
    send_a(flow);
    run_cycle();
    entry = seen_a_entry;
    idle(2);

    send_release(entry);
    send_a(flow);
    run_cycle();
    expect_true("A joins in the release cycle", seen_a_entry == entry && seen_a_tag == 1);
    send_release(entry);
    send_b(flow, 1'b1);
    run_cycle();
    expect_true("B joins in the release cycle", seen_b_entry == entry && seen_b_tag == 2);
    send_release(entry);
    send_b(flow, 1'b0);
    run_cycle();
    expect_true("B without room does not keep the entry", seen_b_tracked && !seen_b_admit);
    expect_true("entry freed", !model_live[entry]);
    send_a(flow);
    run_cycle();
    expect_true("flow starts again at tag 0", seen_a_tag == 0);
    drain();
  endtask

  task automatic case_full_table();
    int unsigned flows [ENTRIES];
    int unsigned late;
    int unsigned spare;
    int freed;

    apply_reset();
    fill_table(flows);
    send_a(flows[ENTRIES - 1]);
    send_b(flows[0], 1'b1);
    run_cycle();
    expect_true("known flows hit in a full table", !seen_a_overflow && seen_a_tag == 1 && seen_b_tag == 1);

    // unknown flows go to their bucket's overflow entry, tags count per bucket
    late = new_flow(1);
    send_a(late);
    run_cycle();
    expect_true("full table overflows", seen_a_overflow && seen_a_entry == ENTRIES + 1 && seen_a_tag == 0);
    send_a(new_flow(1));
    send_b(new_flow(1), 1'b1);
    run_cycle();
    expect_true("overflow tags count per bucket", seen_a_tag == 1 && seen_b_tag == 2);
    send_b(new_flow(2), 1'b1);
    run_cycle();
    expect_true("idle bucket sends B to bypass", !seen_b_tracked);

    // an entry freed in cycle t is taken from t+2
    freed = 4;
    send_release(freed);
    run_cycle();
    send_a(new_flow(3));
    run_cycle();
    expect_true("freed entry not offered in the next cycle", seen_a_overflow);
    spare = new_flow(0);
    send_a(spare);
    run_cycle();
    expect_true("freed entry allocated two cycles later", !seen_a_overflow && seen_a_entry == freed);

    // a busy overflow entry takes unknown flows of its bucket while entries are free
    send_release(5);
    run_cycle();
    idle(2);
    send_a(new_flow(1));
    run_cycle();
    expect_true("busy overflow bucket takes an unknown flow", seen_a_overflow && seen_a_entry == ENTRIES + 1);
    send_b(new_flow(3), 1'b1);
    run_cycle();
    expect_true("busy overflow bucket takes an unknown flow on B", seen_b_tracked && seen_b_entry == ENTRIES + 3);
    send_b(new_flow(3), 1'b0);
    run_cycle();
    expect_true("B without room on an overflow entry", seen_b_tracked && !seen_b_admit);
    send_a(new_flow(2));
    run_cycle();
    expect_true("idle overflow bucket allocates", !seen_a_overflow && seen_a_entry == 5);
    drain();
    expect_true("every entry idle after draining", live_table_entries() == 0);
  endtask

  task automatic case_overflow_reuse();
    int unsigned flows [ENTRIES];
    int overflow_entry;

    apply_reset();
    fill_table(flows);
    overflow_entry = ENTRIES + 1;
    send_b(flows[1], 1'b1);
    run_cycle();
    expect_true("known flow on B in a full table", seen_b_tracked && seen_b_entry < ENTRIES);
    send_a(new_flow(1));
    run_cycle();
    send_release(overflow_entry);
    send_a(new_flow(1));
    run_cycle();
    expect_true("overflow entry kept by a join in the release cycle", seen_a_entry == overflow_entry && seen_a_tag == 1);
    send_release(overflow_entry);
    run_cycle();
    expect_true("overflow entry idle", !model_live[overflow_entry]);
    send_a(new_flow(1));
    run_cycle();
    expect_true("emptied overflow entry restarts at tag 0", seen_a_entry == overflow_entry && seen_a_tag == 0);
    send_release(overflow_entry);
    send_b(new_flow(1), 1'b1);
    run_cycle();
    expect_true("overflow entry kept by a B join in the release cycle",
                seen_b_tracked && seen_b_entry == overflow_entry && seen_b_tag == 1);
    send_release(overflow_entry);
    run_cycle();
    send_a(new_flow(1));
    send_b(new_flow(1), 1'b1);
    run_cycle();
    expect_true("both inputs on an emptied overflow entry take tags 0 and 1",
                seen_a_entry == overflow_entry && seen_a_tag == 0 && seen_b_entry == overflow_entry && seen_b_tag == 1);
    send_release(overflow_entry);
    run_cycle();
    send_release(overflow_entry);
    run_cycle();
    send_b(new_flow(1), 1'b1);
    run_cycle();
    expect_true("idle overflow entry sends B to bypass", !seen_b_tracked);
    drain();
  endtask

  // RANDOM TRAFFIC
  task automatic random_traffic(int cycles);
    int unsigned pool [];
    int candidates [$];
    int outstanding;

    pool = new[3 * ENTRIES + 8];
    for (int i = 0; i < pool.size(); i++) begin
      pool[i] = new_flow($urandom_range(3));
    end

    for (int n = 0; n < cycles; n++) begin
      if ($urandom_range(999) == 0) begin
        apply_reset();
      end

      candidates.delete();
      outstanding = 0;
      for (int e = 0; e < TOTAL; e++) begin
        if (count_of(e) != 0) begin
          candidates.push_back(e);
          outstanding += count_of(e);
        end
      end

      if ($urandom_range(99) < 45) begin
        send_a(pool[$urandom_range(pool.size() - 1)]);
      end
      if ($urandom_range(99) < 45) begin
        if (drive_a_valid && $urandom_range(3) == 0) begin
          send_b(drive_a_hash, $urandom_range(99) < 75);
        end else begin
          send_b(pool[$urandom_range(pool.size() - 1)], $urandom_range(99) < 75);
        end
      end
      if (candidates.size() != 0 && $urandom_range(99) < (outstanding > 4 * ENTRIES ? 100 : 60)) begin
        send_release(candidates[$urandom_range(candidates.size() - 1)]);
      end
      run_cycle();
    end
  endtask

  // MAIN
  initial begin
    clk = 1'b0;
    errors = 0;
    checks = 0;
    cycle_count = 0;
    flow_serial = $urandom_range(1 << 20);
    drive_reset = 1'b0;
    drive_a_valid = 1'b0;
    drive_b_valid = 1'b0;
    drive_b_room = 1'b0;
    drive_r_valid = 1'b0;
    drive_a_hash = 0;
    drive_b_hash = 0;
    drive_r_index = 0;
    rst_n = 1'b0;
    a_valid = 1'b0;
    b_valid = 1'b0;
    r_valid = 1'b0;
    reset_model();

    case_same_flow();
    case_release_join();
    case_full_table();
    case_overflow_reuse();
    apply_reset();
    random_traffic(RANDOM_CYCLES);

    expect_true("allocations seen", count_allocate > 0);
    expect_true("hairpin overflows seen", count_a_overflow > 0);
    expect_true("new-traffic overflows seen", count_b_overflow > 0);
    expect_true("same-flow cycles seen", count_same_flow > 0);
    expect_true("release with join seen", count_release_join > 0);
    expect_true("frees seen", count_free > 0);
    expect_true("overflow with a free entry seen", count_forced_overflow > 0);
    expect_true("B without room seen", count_refused > 0);
    expect_true("reuse two cycles after free seen", count_reuse > 0);

    $display("entries %0d, cycles %0d, checks %0d, allocations %0d, overflows %0d/%0d, same flow %0d, frees %0d",
             ENTRIES, cycle_count, checks, count_allocate, count_a_overflow, count_b_overflow, count_same_flow, count_free);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
