  // RUNS

  task automatic run_test();
    lookup_sync = test_name inside {"credit", "resets"} ? 3 : 2;
    start_up(test_name == "reset_min" ? RESET_CYCLES : 12);
    case (test_name)
      "workload":  test_workload();
      "heavy":     test_heavy();
      "latency":   test_latency();
      "order":     test_order();
      "full":      test_full();
      "overflow":  test_overflow();
      "credit":    test_credit();
      "resets":    test_resets();
      "reset_min": test_reset_min();
      "ahb":       test_ahb();
      "bist":      test_bist();
      "errors":    test_errors();
      "banks":     test_banks();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // SATURATED, FLOWS SPREAD
  task automatic test_workload();
    set_flows(parser_flows, 48);
    set_flows(hairpin_flows, 12);
    for (int i = 0; i < 12; i++)
      hairpin_flows.push_back(parser_flows[i]);
    length_mode = LENGTH_MIXED;
    lookup_delay = registers.depth_in_use();
    lookup_share = 53;
    parser_auto = 1'b1;
    enable_traffic();
    run_window(1500, 4000);
    print_throughput();
    drain(8000, "workload");
    check_counters("after the workload", 0);
    short_hairpins();
    held_behind_bypass_pairs(0, 512);
    held_behind_bypass_pairs(40, 512);
    // the same pairs below CREDIT_LIMIT 272, where promised alone can never cover 2D + 112
    held_behind_bypass_pairs(0, $urandom_range(271, 150));
    held_pairs_beside_hairpins();
  endtask

  // SHORT PACKETS FROM RESET, HALF RECIRCULATED
  // Reset settings, eight flows shared by both inputs, packets of 1 to 128 bytes back to back
  // at nt_ and hairpins of the same flows and lengths making half of mo_ (+share=N sets another
  // share), each credit spent as it comes back. With a queue's head in every bank at random,
  // the reader now and then reads one bank in four cycles in a row while hairpins are pushed
  // to it, and every cycle of the window must still carry a segment.
  task automatic test_banks();
    int share;
    if (!$value$plusargs("share=%d", share))
      share = 50;
    set_flows(parser_flows, 8);
    hairpin_flows = parser_flows;
    length_mode = LENGTH_UP_TO;
    length_most = 2 * SEGMENT_BYTES;
    lookup_delay = registers.depth_in_use();
    lookup_share = share;
    parser_auto = 1'b1;
    enable_traffic();
    no_idle_window(2000, 4000, $sformatf("eight flows from reset, packets of 1 to 128 bytes, %0d%% recirculated", share));
    drain(8000, "banks");
    check_counters("after short packets from reset", 0);
  endtask

  // SATURATED, ONE HEAVY FLOW
  task automatic test_heavy();
    set_flows(parser_flows, 1);
    hairpin_flows = parser_flows;
    length_mode = LENGTH_PATTERN;
    lookup_delay = registers.depth_in_use();
    lookup_share = 53;
    parser_auto = 1'b1;
    enable_traffic();
    run_window(1500, 4000);
    print_throughput();
    drain(8000, "heavy");
    check_counters("after the heavy flow", 0);
    new_traffic_rate();
    short_new_traffic();
    untracked_beside_hairpins();
  endtask

  // New traffic alone, in short packets of flows that never repeat, so that
  // every SOP finds its flow absent and must move on in its first cycle.
  task automatic new_traffic_rate();
    note("heavy: short new-traffic packets alone");
    parser_flows.delete();
    length_mode = LENGTH_SHORT;
    parser_auto = 1'b1;
    run_window(300, 1500);
    if (window_segments < window_cycles)
      fail($sformatf("throughput: %0d segments of new traffic alone in a window of %0d cycles, below one a cycle",
                     window_segments, window_cycles));
    drain(4000, "heavy, new traffic alone");
    check_counters("after new traffic alone", 0);
  endtask

  // SHORT NEW TRAFFIC OVER FEW FLOWS
  // Packets of one to four segments back to back over eight flows, so that most
  // SOPs find a packet of their flow still in the bypass FIFO. Every cycle of
  // each window must carry a segment.
  task automatic short_new_traffic();
    int sizes[] = '{1, 2, 3, 4};
    set_flows(parser_flows, 8);
    length_mode = LENGTH_FIXED;
    enable_traffic();
    foreach (sizes[i]) begin
      fixed_segments = sizes[i];
      parser_auto = 1'b1;
      run_window(200, sizes[i] == 1 ? 3000 : 1500);
      note($sformatf("heavy: %0d-segment new traffic over eight flows, %0d segments in %0d cycles", sizes[i],
                     window_segments, window_cycles));
      if (window_segments < window_cycles)
        fail($sformatf("throughput: %0d segments of %0d-segment new traffic over 8 flows in a window of %0d cycles, below one a cycle",
                       window_segments, sizes[i], window_cycles));
      drain(4000, "short new traffic");
    end
    check_counters("after short new traffic", 0);
  endtask

  // UNTRACKED NEW TRAFFIC BESIDE HAIRPINS OF ITS BUCKET
  // One-segment packets of eight flows that never hairpin, with one-segment hairpins of eight
  // other flows, first all in bucket 0 and then spread over the four buckets. No new-traffic
  // flow takes a tracker entry, so a hairpin SOP of its bucket must not stop it at nt_.
  function automatic void set_bucket_flows(ref logic [31:0] flows[$], input int count, input bit spread);
    flows.delete();
    for (int i = 0; i < count; i++)
      flows.push_back({30'($urandom()), spread ? 2'(i) : 2'b00});
  endfunction

  task automatic untracked_beside_hairpins();
    longint held_before;
    int share;
    string what;
    for (int spread = 0; spread < 2; spread++) begin
      set_bucket_flows(parser_flows, 8, spread);
      set_bucket_flows(hairpin_flows, 8, spread);
      share = spread ? 15 : $urandom_range(30, 10);
      if (spread)
        what = $sformatf("hairpins of 8 other flows at %0d%% over the four buckets", share);
      else
        what = $sformatf("hairpins of 8 other flows at %0d%% all in bucket 0", share);
      lookup_delay = registers.depth_in_use();
      lookup_share = share;
      seen_segments = 0;
      returned_segments = 0;
      length_mode = LENGTH_UP_TO;
      length_most = SEGMENT_BYTES;
      held_before = count_held;
      parser_auto = 1'b1;
      run_window(1000, 4000);
      note($sformatf("heavy: untracked one-segment new traffic of 8 flows beside %s, %0d segments in %0d cycles, %0d recirculated",
                     what, window_segments, window_cycles, window_recirculated));
      if (window_segments < window_cycles)
        fail($sformatf("throughput: %0d empty cycles on mo_ in a window of %0d cycles with untracked one-segment new traffic of 8 flows beside %s",
                       window_cycles - window_segments, window_cycles, what));
      drain(4000, "untracked new traffic beside hairpins");

      // no new-traffic packet held, and at least half the hairpin share reached mo_
      if (count_held != held_before || 200 * window_recirculated < share * window_segments)
        fail($sformatf("order: %0d new-traffic packets were held and %0d of %0d segments in the window were recirculated with %s, so the case did not arise",
                       count_held - held_before, window_recirculated, window_segments, what));
    end
    check_counters("after untracked new traffic beside hairpins", 0);
  endtask

  // SHORT PACKETS, FLOWS SHARED BY BOTH INPUTS
  // After a one-segment packet from a queue the next choice is due at once, so a
  // queue's new head must be eligible in the cycle after the pop, whatever its flow.
  task automatic no_idle_window(int warmup, int length, string what);
    run_window(warmup, length);
    note($sformatf("%s: short packets, %s, %0d segments in %0d cycles, %0d recirculated",
                   test_name, what, window_segments, window_cycles, window_recirculated));
    if (window_segments < window_cycles)
      fail($sformatf("throughput: %0d empty cycles on mo_ in a window of %0d cycles with %s",
                     window_cycles - window_segments, window_cycles, what));
  endtask

  task automatic short_hairpins();
    set_flows(parser_flows, 8);
    hairpin_flows = parser_flows;
    lookup_delay = registers.depth_in_use();
    lookup_share = 45;
    parser_auto = 1'b1;
    length_mode = LENGTH_UP_TO;

    // The lookup stage keeps its share over the whole run, so after the workload window it would
    // send no hairpin until the share fell to 45% and then a burst of them.
    seen_segments = 0;
    returned_segments = 0;
    length_most = SEGMENT_BYTES;
    enable_traffic();
    no_idle_window(1000, 4000, "packets of 1 to 64 bytes");
    length_most = 2 * SEGMENT_BYTES;
    no_idle_window(300, 4000, "packets of 1 to 128 bytes");

    // half recirculated, lengths of every size
    for (int i = $urandom_range(12); i > 0; i--)
      parser_flows.push_back(32'($urandom()));
    hairpin_flows = parser_flows;
    lookup_share = 50;
    length_mode = LENGTH_ANY;
    no_idle_window(1000, 6000, $sformatf("%0d flows and lengths of every size", parser_flows.size()));
    drain(8000, "short hairpins");
    check_counters("after the short hairpins", 0);
  endtask

  // HELD PACKETS BEHIND A BYPASS PACKET OF THEIR FLOW
  // Back-to-back packets of 1 to 128 bytes from 16 flows that never hairpin. Every 50 to 80
  // cycles packets A and B of a fresh flow follow each other at nt_, and a one-segment hairpin H
  // of that flow is sent in the cycle after A's SOP is taken, so A goes through the bypass and B
  // is held behind H and A. B's wait must not leave mo_ empty. With a share above 0, the lookup
  // stage also returns that percentage of the segments on mo_ as hairpins of eight other flows.
  // Where H is late or leaves before B reaches the tracker, or A waits at nt_ until H has
  // passed it, the pair is legal but not the case, so only a quarter of the pairs must show it.
  task automatic held_behind_bypass_pairs(int share, int limit);
    logic [31:0] others[$];
    logic [31:0] flow;
    hra_packet first[$];
    hra_packet second[$];
    hra_packet hairpin[$];
    hra_scheduled entry;
    longint next_pair;
    bit open;
    bit finished;
    int arose;
    string what;
    if (registers.limit_in_use() != limit) begin
      parser_auto = 1'b0;
      wait (nt_packet == null);
      disable_traffic();
      write_settings(64, limit);
      check_settings_in_use("for the pairs around a hairpin");
      enable_traffic();
      // credits held from a higher limit are spent first, so that promised stays within this one
      set_flows(others, 2);
      spend_credits(others, limit, 1, 0, 1500);
      drain(2000, "credits spent down to CREDIT_LIMIT");
      if (lookup_credits > limit)
        fail($sformatf("workload: the lookup stage still holds %0d credits above CREDIT_LIMIT %0d", lookup_credits, limit));
    end
    set_flows(parser_flows, 16);
    set_flows(others, 8);
    hairpin_flows = others;
    lookup_delay = registers.depth_in_use();
    lookup_share = share;
    seen_segments = 0;
    returned_segments = 0;
    length_mode = LENGTH_UP_TO;
    length_most = 2 * SEGMENT_BYTES;
    if (share == 0)
      what = "no other hairpins";
    else
      what = $sformatf("hairpins of 8 other flows at %0d%% of mo_", share);
    what = $sformatf("%s, CREDIT_LIMIT %0d", what, registers.limit_in_use());
    open = 1'b0;
    finished = 1'b0;
    next_pair = cycle + $urandom_range(80, 50);
    parser_auto = 1'b1;

    fork
      begin
        run_window(800, 4000);
        finished = 1'b1;
      end
      while (!finished || open) begin
        // a pair of a fresh flow
        if (!open && !finished && cycle >= next_pair) begin
          flow = 32'($urandom());
          first.push_back(make_packet(1'b0, flow, $urandom_range(6 * SEGMENT_BYTES, SEGMENT_BYTES + 1)));
          second.push_back(make_packet(1'b0, flow, $urandom_range(MAX_LENGTH, 1)));
          hairpin.push_back(make_packet(1'b1, flow, $urandom_range(SEGMENT_BYTES, 1)));
          send_new(first[$]);
          send_new(second[$]);
          open = 1'b1;
          next_pair = cycle + $urandom_range(80, 50);
        end

        // A's SOP was taken at the last falling edge, so the lookup stage starts H at the next one
        // unless a return is due or still on hp_. The test is nested because Verilator evaluates
        // both sides of && and reads the empty queue before the first pair.
        if (open) begin
          if (first[$].arrival >= 0) begin
            entry = new(hairpin[$], 0);
            directed.push_front(entry);
            open = 1'b0;
          end
        end
        core_wait(1);
      end
    join

    note($sformatf("workload: %0d pairs of a bypass packet and a held packet of one flow around its hairpin, with %s, %0d segments in %0d cycles, %0d recirculated",
                   first.size(), what, window_segments, window_cycles, window_recirculated));
    if (window_segments < window_cycles)
      fail($sformatf("throughput: %0d empty cycles on mo_ in a window of %0d cycles with held packets behind a bypass packet and a hairpin of their flow, %s",
                     window_cycles - window_segments, window_cycles, what));
    drain(8000, "held packets behind a bypass packet of their flow");

    arose = 0;
    foreach (first[i])
      if (!first[i].tracked && second[i].tracked && hairpin[i].arrival == first[i].arrival + 1 &&
          second[i].arrival > hairpin[i].arrival && second[i].departure > hairpin[i].departure &&
          second[i].departure > first[i].departure)
        arose++;
    note($sformatf("workload: %0d of %0d pairs had A through the bypass and B held behind H and A", arose, first.size()));
    if (4 * arose < first.size() || arose == 0)
      fail($sformatf("order: only %0d of %0d pairs had A through the bypass and B held behind H and A with %s, so the case did not arise",
                     arose, first.size(), what));
    check_counters("after held packets behind a bypass packet of their flow", 0);
  endtask

  // HELD PACKETS BESIDE A RUN OF OTHER HAIRPINS
  // Fixed traffic at the reset settings. As in the pair case, packets of 1 to 128 bytes from 16
  // flows that never hairpin surround pairs A (6 segments) and B (24 segments) of a fresh flow,
  // and its one-segment hairpin H is sent right after A's SOP is taken. While B arrives, hairpins
  // of other flows of 4 to 7, 4, 4, 4 and 1 segments follow each other on hp_. Their start after
  // B's SOP and the length of the first take four values each, so that the hairpin writes meet
  // B's segments in every bank phase. Every cycle of the window must carry a segment.
  task automatic held_pairs_beside_hairpins();
    int delays[] = '{7, 8, 9, 10};
    int leads[] = '{4, 5, 6, 7};
    int runs[] = '{4, 4, 4, 1};
    logic [31:0] fillers[$];
    logic [31:0] others[$];
    hra_packet first[$];
    hra_packet second[$];
    hra_packet hairpin[$];
    hra_scheduled entry;
    int pairs;
    int current;
    int idle[];
    bit followed[];
    int arose;
    int read_early;
    int filler;
    string lost;
    string what;

    if (registers.limit_in_use() != LIMIT_RESET || registers.depth_in_use() != DEPTH_RESET) begin
      disable_traffic();
      write_settings(DEPTH_RESET, LIMIT_RESET);
      check_settings_in_use("for the pairs beside other hairpins");
      enable_traffic();
    end
    parser_auto = 1'b0;
    lookup_share = 0;

    // Packet contents come from a seed of their own, so the traffic is the same at every simulator seed
    void'($urandom(4096));
    for (int i = 0; i < 16; i++)
      fillers.push_back(32'hC0DE_0000 + 32'(i) * 32'h0001_1111);
    for (int i = 0; i < 8; i++)
      others.push_back(32'h0BE0_0000 + 32'(i) * 32'h0010_0101);
    pairs = delays.size() * leads.size();
    idle = new[pairs];
    followed = new[pairs];

    // Two long hairpins first fill the bypass FIFO, so that the first pair finds it as full as the later ones do.
    send_hairpin(make_packet(1'b1, others[6], 16 * SEGMENT_BYTES));
    send_hairpin(make_packet(1'b1, others[7], 16 * SEGMENT_BYTES));
    filler = 0;
    for (int k = 0; k <= pairs; k++) begin
      for (int i = 0; i < (k == 0 ? 60 : 40); i++) begin
        filler++;
        send_new(make_packet(1'b0, fillers[filler % 16], 1 + (53 * filler) % (2 * SEGMENT_BYTES)));
      end
      if (k == pairs)
        break;
      first.push_back(make_packet(1'b0, 32'hA5A5_0000 + 32'(k), 6 * SEGMENT_BYTES - 31));
      second.push_back(make_packet(1'b0, 32'hA5A5_0000 + 32'(k), 24 * SEGMENT_BYTES));
      hairpin.push_back(make_packet(1'b1, 32'hA5A5_0000 + 32'(k), 36));
      send_new(first[k]);
      send_new(second[k]);
    end

    // window from the first A
    while (first[0].arrival < 0)
      core_wait(1);
    window_cycles = 0;
    window_segments = 0;
    window_recirculated = 0;
    window_on = 1'b1;
    current = 0;
    fork
      // H as soon as A's SOP is taken, the others after B's SOP
      for (int k = 0; k < pairs; k++) begin
        while (first[k].arrival < 0)
          core_wait(1);
        current = k;
        entry = new(hairpin[k], 0);
        directed.push_front(entry);
        while (second[k].arrival < 0)
          core_wait(1);
        send_hairpin(make_packet(1'b1, others[(5 * k) % 8], leads[k % leads.size()] * SEGMENT_BYTES),
                     second[k].arrival + delays[k / leads.size()]);
        foreach (runs[j])
          send_hairpin(make_packet(1'b1, others[(5 * k + j + 1) % 8], runs[j] * SEGMENT_BYTES),
                       second[k].arrival + delays[k / leads.size()]);
      end

      // empty cycles by pair, and whether B left before its last segment was taken
      while (second[pairs - 1].emitted < second[pairs - 1].segments()) begin
        @(negedge core_clk);
        if (mo_tvalid !== 1'b1)
          idle[current]++;
        if (second[current].departure >= 0 && nt_packet == second[current])
          followed[current] = 1'b1;
      end
    join
    window_on = 1'b0;

    lost = "";
    read_early = 0;
    foreach (idle[k]) begin
      if (idle[k] != 0)
        lost = {lost, $sformatf(" %0d (%0d, %0d)", idle[k], delays[k / leads.size()], leads[k % leads.size()])};
      if (followed[k])
        read_early++;
    end
    what = "held packets behind a bypass packet and a hairpin of their flow, with hairpins of other flows while they arrive";
    note($sformatf("workload: %0d pairs of %s, %0d segments in %0d cycles, %0d recirculated, B left before its last segment was taken in %0d pairs",
                   pairs, what, window_segments, window_cycles, window_recirculated, read_early));
    if (window_segments < window_cycles) begin
      note($sformatf("workload: empty cycles by pair (cycles from B's SOP to the other hairpins, segments of the first):%s", lost));
      fail($sformatf("throughput: %0d empty cycles on mo_ in a window of %0d cycles with %s",
                     window_cycles - window_segments, window_cycles, what));
    end
    drain(8000, "held packets beside other hairpins");

    arose = 0;
    foreach (first[i])
      if (!first[i].tracked && second[i].tracked && hairpin[i].arrival == first[i].arrival + 1 &&
          second[i].arrival > hairpin[i].arrival && second[i].departure > hairpin[i].departure &&
          second[i].departure > first[i].departure)
        arose++;
    note($sformatf("workload: %0d of %0d pairs had A through the bypass and B held behind H and A, beside other hairpins",
                   arose, pairs));
    // nothing else is sent on hp_, so every pair must show the case
    if (arose < pairs)
      fail($sformatf("order: only %0d of %0d pairs beside other hairpins had A through the bypass and B held behind H and A, so the case did not arise",
                     arose, pairs));
    check_counters("after held packets beside other hairpins", 0);
  endtask

  // UNCONTENDED HAIRPIN LATENCY
  task automatic test_latency();
    int lengths[] = '{64, 2048, 1, 2048, 65, 1000, 2048, 128, 1984, 64, 2048, 700};
    int worst;
    int latency;
    hra_packet packet;
    enable_traffic();
    wait_credits(128, 800);
    worst = 0;
    foreach (lengths[i]) begin
      packet = make_packet(1'b1, 32'($urandom()), lengths[i]);
      send_hairpin(packet);
      drain(400, "latency");
      latency = int'(packet.departure - packet.arrival);
      note($sformatf("hairpin of %0d segments: first segment out after %0d cycles", packet.segments(), latency));
      if (packet.departure < 0)
        fail($sformatf("latency: %s never left", packet.describe()));
      else if (latency > worst)
        worst = latency;
      core_wait($urandom_range(24, 8));
    end
    $display("FIGURE uncontended_hairpin_latency_cycles %0d", worst);
    if (worst > 14)
      fail($sformatf("latency: an uncontended hairpin took %0d cycles, above 14", worst));
    check_counters("after the latency run", 0);
  endtask

  // PER-FLOW ORDER
  function automatic hra_packet checksum_packet(logic [31:0] flow, bit ipv4, logic [1:0] kind,
                                                logic [15:0] ip_checksum, logic [15:0] ip_delta,
                                                logic [15:0] l4_checksum, logic [15:0] l4_delta,
                                                int l3 = 14, int l4 = 34, int length = 320);
    meta_t meta;
    hra_packet packet;
    meta = random_meta(1'b1, flow, length);
    meta.ipv4 = ipv4;
    meta.l4_kind = kind;
    meta.l3_offset = 6'(l3);
    meta.l4_offset = 8'(l4);
    meta.ip_delta = ip_delta;
    meta.l4_delta = l4_delta;
    packet = build_packet(1'b1, meta);
    packet.set_word(l3 + 10, ip_checksum);
    if (packet.l4_field() >= 0)
      packet.set_word(packet.l4_field(), l4_checksum);
    packet.translate();
    return packet;
  endfunction

  function automatic void expect_word(hra_packet packet, int offset, logic [15:0] value, string what);
    logic [15:0] got;
    got = {packet.expected[offset / SEGMENT_BYTES][8*(offset % SEGMENT_BYTES) +: 8],
           packet.expected[(offset + 1) / SEGMENT_BYTES][8*((offset + 1) % SEGMENT_BYTES) +: 8]};
    if (got !== value)
      fail($sformatf("model: %s gives %04h, expected %04h", what, got, value));
  endfunction

  // RFC 1624 example: HC 0xDD2F with 0x5555 changed to 0x3285
  task automatic checksum_cases();
    hra_packet packet;
    logic [31:0] flow;
    note("order: checksum cases");
    if (checksum_delta(16'h5555, 16'h3285) !== 16'hDD2F)
      fail("model: the delta of 0x5555 to 0x3285 is not 0xDD2F");
    if (patch_checksum(16'hDD2F, 16'hDD2F) !== 16'h0000)
      fail("model: 0xDD2F patched with 0xDD2F is not 0x0000");
    flow = 32'($urandom());

    packet = checksum_packet(flow, 1'b1, L4_NONE, 16'hDD2F, 16'hDD2F, 16'h0, 16'h0);
    expect_word(packet, 24, 16'h0000, "the IPv4 example");
    send_hairpin(packet);
    packet = checksum_packet(flow, 1'b0, L4_TCP, 16'h0, 16'h0, 16'hDD2F, 16'hDD2F);
    expect_word(packet, 50, 16'h0000, "the TCP example");
    send_hairpin(packet);
    packet = checksum_packet(flow, 1'b0, L4_UDP, 16'h0, 16'h0, 16'hDD2F, 16'hDD2F);
    expect_word(packet, 40, 16'hFFFF, "the UDP example, a computed zero");
    send_hairpin(packet);
    packet = checksum_packet(flow, 1'b1, L4_UDP, 16'hDD2F, 16'hDD2F, 16'h0000, 16'h1234);
    expect_word(packet, 24, 16'h0000, "the IPv4 example beside a UDP zero");
    expect_word(packet, 40, 16'h0000, "a UDP checksum of zero");
    send_hairpin(packet);
    packet = checksum_packet(flow, 1'b1, L4_TCP, 16'h0000, 16'hFFFF, 16'hFFFF, 16'h0000);
    send_hairpin(packet);
    packet = checksum_packet(flow, 1'b1, L4_UDP, 16'hFFFF, 16'h0001, 16'hFFFE, 16'h0001);
    send_hairpin(packet);
    // fields in the fifth segment, as far as the offsets reach
    packet = checksum_packet(flow, 1'b1, L4_TCP, 16'hDD2F, 16'hDD2F, 16'hDD2F, 16'hDD2F, 62, 254, 400);
    expect_word(packet, 270, 16'h0000, "the TCP example in the fifth segment");
    send_hairpin(packet);
    packet = checksum_packet(flow, 1'b0, L4_UDP, 16'h0, 16'h0, 16'hDD2F, 16'hDD2F, 62, 254, 300);
    expect_word(packet, 260, 16'hFFFF, "the UDP example in the fifth segment");
    send_hairpin(packet);

    // the same fields on new traffic pass unchanged
    packet = checksum_packet(flow, 1'b1, L4_UDP, 16'hDD2F, 16'hDD2F, 16'h0000, 16'h1234);
    packet.recirculated = 1'b0;
    packet.translate();
    send_new(packet);
    drain(1500, "checksum cases");
  endtask

  // Back-to-back one-segment hairpins into the queues
  task automatic back_to_back_hairpins();
    logic [31:0] flows[$];
    note("order: back-to-back one-segment hairpins");
    set_flows(flows, 3);
    wait_credits(96, 800);
    for (int i = 0; i < 96; i++)
      send_hairpin(make_packet(1'b1, flows[i % 3], $urandom_range(SEGMENT_BYTES, 4)));
    drain(1500, "back-to-back hairpins");

    // a burst of new flows into an idle block while mo_ is held, released when all are in
    set_flows(flows, 24);
    wait_credits(96, 800);
    mo_hold = 1'b1;
    for (int i = 0; i < 96; i++)
      send_hairpin(make_packet(1'b1, flows[i % 24], $urandom_range(SEGMENT_BYTES, 4)));
    while (directed.size() != 0)
      core_wait(8);
    core_wait(24);
    drain(1500, "back-to-back hairpins with mo_ held");
  endtask

  // SOPs of one flow on both inputs 0 to 3 cycles apart, with the flow absent or inside
  task automatic meeting_cases();
    hra_packet first;
    hra_packet hairpin;
    hra_packet fresh;
    logic [31:0] flow;
    longint start;
    int base;
    int waited;
    bit hairpin_first;
    int expected_hairpin;
    int expected_fresh;
    note("order: SOPs of one flow on both inputs");
    for (int busy = 0; busy < 2; busy++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        flow = 32'($urandom());
        mo_hold = 1'b1;
        wait_credits(80, 800);
        first = null;
        if (busy) begin
          // a long packet of another flow ahead keeps the egress busy, so the first stays queued
          send_hairpin(make_packet(1'b1, 32'($urandom()), MAX_LENGTH));
          first = make_packet(1'b1, flow, 256);
          send_hairpin(first);
          core_wait(48);
        end
        start = cycle + 6;
        hairpin = make_packet(1'b1, flow, $urandom_range(128, 4));
        fresh = make_packet(1'b0, flow, $urandom_range(128, 4));
        send_hairpin(hairpin, start);
        send_new(fresh, start + offset);
        waited = 0;
        while ((hairpin.arrival < 0 || fresh.arrival < 0) && waited < 200) begin
          core_wait(1);
          waited++;
        end
        core_wait(24);
        drain(800, "meeting case");

        hairpin_first = hairpin.arrival <= fresh.arrival;
        base = busy ? first.tag + 1 : 0;
        if (busy) begin
          expected_hairpin = hairpin_first ? base : base + 1;
          expected_fresh = hairpin_first ? base + 1 : base;
        end else begin
          expected_hairpin = 0;
          expected_fresh = hairpin_first ? 1 : 0;
        end
        if (hairpin.tag != expected_hairpin || fresh.tag != expected_fresh)
          fail($sformatf("meeting: flow %s, new-traffic SOP %0d cycles after the hairpin's: tags %0d and %0d, expected %0d and %0d",
                         busy ? "inside" : "absent", fresh.arrival - hairpin.arrival, hairpin.tag, fresh.tag,
                         expected_hairpin, expected_fresh));
        if (fresh.arrival - hairpin.arrival != offset)
          note($sformatf("meeting: offset %0d became %0d at the pins", offset, fresh.arrival - hairpin.arrival));
      end
    end
  endtask

  // Spends the lookup stage's credits on hairpins of the given length, keeping some
  task automatic spend_credits(logic [31:0] flows[$], int keep, int segments, int quiet_cycles, int max_cycles_to_run);
    int ran;
    longint last_send;
    ran = 0;
    last_send = cycle;
    while (ran < max_cycles_to_run &&
           (quiet_cycles == 0 || cycle - (last_credit_cycle > last_send ? last_credit_cycle : last_send) < quiet_cycles)) begin
      if (lookup_credits >= keep + segments && directed.size() == 0 && hp_packet == null) begin
        send_hairpin(make_packet(1'b1, flows[$urandom_range(flows.size() - 1)], segments * SEGMENT_BYTES));
        last_send = cycle;
      end
      core_wait(1);
      ran++;
    end
  endtask

  // A bypass packet waiting behind a head held back by rule 3, then a hairpin and a
  // held packet of its flow
  task automatic bypass_held_back();
    logic [31:0] others[$];
    logic [31:0] flow;
    hra_packet blocker;
    hra_packet first;
    hra_packet hairpin;
    hra_packet second;
    int waited;
    note("order: a bypass packet held back by rule 3");
    disable_traffic();
    write_settings(32, 64);
    check_settings_in_use("for the bypass case");
    enable_traffic();
    wait_credits(64, 800);
    set_flows(others, 2);
    flow = 32'($urandom());

    // Keep D + 1 credits, so that after the hairpin below promised sits at exactly D with the
    // buffer full and no credit returned. Rule 3 then holds the blocker back by its length alone.
    mo_hold = 1'b1;
    spend_credits(others, depth_now() + 1, 1, 64, 4000);
    blocker = make_packet(1'b0, 32'($urandom()), 3 * SEGMENT_BYTES);
    first = make_packet(1'b0, flow, SEGMENT_BYTES);
    send_new(blocker);
    send_new(first);
    waited = 0;
    while (first.arrival < 0 && waited < 400) begin
      core_wait(1);
      waited++;
    end
    hairpin = make_packet(1'b1, flow, SEGMENT_BYTES);
    send_hairpin(hairpin);
    core_wait(8);
    second = make_packet(1'b0, flow, SEGMENT_BYTES);
    send_new(second);
    core_wait(40);

    mo_hold = 1'b0;
    spend_credits(others, 0, 1, 0, 300);
    drain(4000, "bypass held back");
    if (!(hairpin.departure >= 0 && first.departure > hairpin.departure))
      fail("order: the case of a bypass packet held back by credits did not arise (the hairpin did not pass it)");
    disable_traffic();
    write_settings(DEPTH_RESET, LIMIT_RESET);
    enable_traffic();
  endtask

  // Two new-traffic packets of one flow back to back, with a hairpin of the flow reaching the
  // tracker between them. After a core reset no credit is held, so rule 3 keeps the first in
  // the bypass FIFO for about D cycles, and the second, tracked now, must wait at nt_ until
  // the first has left.
  task automatic bypass_pair_held_back();
    logic [31:0] flow;
    hra_packet first;
    hra_packet second;
    hra_packet hairpin;
    longint start;
    int arose;
    note("order: a bypass packet and a held packet of one flow back to back");
    arose = 0;
    for (int offset = -1; offset <= 3; offset++) begin
      disable_traffic();
      write_settings(400, 432);
      pulse_core_reset(10);
      core_wait(8);
      enable_traffic();
      wait_credits(4, 400);
      flow = 32'($urandom());
      start = cycle + 4;
      first = make_packet(1'b0, flow, SEGMENT_BYTES);
      second = make_packet(1'b0, flow, SEGMENT_BYTES);
      hairpin = make_packet(1'b1, flow, SEGMENT_BYTES);
      send_new(first, start);
      send_new(second, start);
      send_hairpin(hairpin, start + offset);
      drain(2000, "back-to-back pair");
      note($sformatf("order: pair at cycles %0d and %0d, hairpin at %0d; tags %0d, %0d and %0d; out at %0d, %0d and %0d",
                     first.arrival, second.arrival, hairpin.arrival, first.tag, second.tag, hairpin.tag,
                     first.departure, second.departure, hairpin.departure));
      if (hairpin.arrival > first.arrival && hairpin.arrival <= second.arrival && !first.tracked)
        arose++;
    end
    note($sformatf("order: a hairpin came between the two packets of the pair %0d times", arose));
    if (arose == 0)
      fail("order: no hairpin reached the tracker between the two packets of the pair, so the case did not arise");
    disable_traffic();
    write_settings(DEPTH_RESET, LIMIT_RESET);
    enable_traffic();
    wait_credits(128, 800);
  endtask

  // Small distinct tags: a few flows, short packets on both inputs
  task automatic small_tag_mix();
    logic [31:0] flows[$];
    note("order: short packets of three flows");
    set_flows(flows, 3);
    length_mode = LENGTH_SHORT;
    mo_ready_percent = 70;
    parser_gap = 30;
    for (int i = 0; i < 2500; i++) begin
      if ($urandom_range(99) < 14 && directed.size() < 3)
        send_hairpin(make_packet(1'b1, flows[$urandom_range(2)], pick_length()));
      if ($urandom_range(99) < 14 && nt_queue.size() < 3)
        send_new(make_packet(1'b0, flows[$urandom_range(2)], pick_length()));
      core_wait(1);
    end
    drain(3000, "small tags");
    mo_ready_percent = 100;
    parser_gap = 0;
  endtask

  // Held segments against a full write buffer
  // One-segment packets of two flows, with the parser always offering, make
  // the held stream write into banks that reads and hairpin writes keep busy.
  // Both held entries of each bank then fill, and the held stream waits for
  // room.
  task automatic held_write_buffers();
    logic [31:0] flows[$];
    note("order: one-segment packets of two flows into full held write buffers");
    set_flows(flows, 2);
    wait_credits(96, 800);
    for (int i = 0; i < 5000; i++) begin
      if ($urandom_range(99) < 40 && directed.size() < 2)
        send_hairpin(make_packet(1'b1, flows[$urandom_range(1)], $urandom_range(SEGMENT_BYTES, 4)));
      if (nt_queue.size() < 2)
        send_new(make_packet(1'b0, flows[$urandom_range(1)], $urandom_range(SEGMENT_BYTES, 4)));
      core_wait(1);
    end
    drain(3000, "held write buffers");
  endtask

  // A held packet is read only once complete, however slowly it arrives
  task automatic slow_held_packets();
    logic [31:0] flow;
    note("order: held packets arriving slowly");
    flow = 32'($urandom());
    parser_gap = 75;
    for (int i = 0; i < 6; i++) begin
      send_hairpin(make_packet(1'b1, flow, $urandom_range(256, 64)));
      send_new(make_packet(1'b0, flow, $urandom_range(MAX_LENGTH, 1024)));
      core_wait(40);
    end
    drain(4000, "slow held packets");
    parser_gap = 0;
  endtask

  // A held SOP waits at the key register on a bypass packet of its flow, so nothing enters the
  // bypass FIFO. With mo_ held the reader stops on a bypass packet, and its next choice falls
  // between that packet and a complete 25-segment hairpin of another flow. The core reset
  // starts the queue round robin at queue 0, which puts that hairpin ahead of the one-segment
  // hairpin that keeps the flow tracked, so the wait does not depend on the seed.
  task automatic held_behind_own_bypass();
    logic [31:0] flow;
    hra_packet leader;
    hra_packet first;
    hra_packet other;
    hra_packet hairpin;
    hra_packet held;
    int waited;
    int taken_before;
    note("order: a held SOP waits on the bypass packet of its flow while a long hairpin is ready");

    // At D = 400 the fence needs free + promised >= R + L + 912, more than the buffer holds
    // beside these hairpins, so the held SOP waits at the key register here and in the next
    // case, where a lost packet shows a stale clean flag
    disable_traffic();
    write_settings(400, 512);
    pulse_core_reset(10);
    core_wait(8);
    enable_traffic();
    wait_credits(512, 1200);
    flow = 32'($urandom());

    // the leader stops the reader, and the first packet of the flow waits behind it
    mo_hold = 1'b1;
    leader = make_packet(1'b0, 32'($urandom()), 8 * SEGMENT_BYTES);
    first = make_packet(1'b0, flow, 3 * SEGMENT_BYTES);
    send_new(leader);
    send_new(first);
    waited = 0;
    while (first.arrival < 0 && waited < 200) begin
      core_wait(1);
      waited++;
    end
    core_wait(8);

    // hairpins fill queues 0 and 1, the second one makes the flow tracked
    other = make_packet(1'b1, 32'($urandom()), 25 * SEGMENT_BYTES);
    hairpin = make_packet(1'b1, flow, SEGMENT_BYTES);
    send_hairpin(other);
    send_hairpin(hairpin);
    waited = 0;
    while (hairpin.arrival < 0 && waited < 200) begin
      core_wait(1);
      waited++;
    end
    core_wait(4);

    // the held packet, with the parser busy behind it
    held = make_packet(1'b0, flow, MAX_LENGTH);
    send_new(held);
    parser_flows.delete();
    length_mode = LENGTH_MIXED;
    parser_auto = 1'b1;
    core_wait(40);

    // a held SOP that waits at the key register lets only a few of its segments in
    taken_before = nt_taken.exists(held.id) ? nt_taken[held.id].size() : 0;
    mo_hold = 1'b0;
    waited = 0;
    while (other.departure < 0 && waited < 400) begin
      core_wait(1);
      waited++;
    end
    window_cycles = 0;
    window_segments = 0;
    window_on = 1'b1;
    waited = 0;
    while (held.emitted < held.segments() && waited < 400) begin
      core_wait(1);
      waited++;
    end
    window_on = 1'b0;
    parser_auto = 1'b0;
    drain(3000, "held SOP behind its own bypass packet");

    note($sformatf("order: leader out at %0d, first at %0d, other hairpin at %0d, hairpin at %0d, held at %0d (tag %0d); %0d segments in %0d cycles from the other hairpin to the end of the held packet",
                   leader.departure, first.departure, other.departure, hairpin.departure, held.departure,
                   held.tag, window_segments, window_cycles));
    if (!(held.tracked && !first.tracked && held.arrival > hairpin.arrival && held.arrival < first.departure &&
          first.departure > leader.departure && other.departure < hairpin.departure &&
          taken_before < held.segments()))
      fail("order: the held packet did not wait at nt_ on the bypass packet of its flow behind the long hairpin, so the case did not arise");
    else if (window_segments < window_cycles)
      fail($sformatf("throughput: %0d idle cycles on mo_ from the other hairpin to the end of the held packet, while its SOP waited on the bypass packet of its flow",
                     window_cycles - window_segments));
  endtask

  // A tracked flow behind a stale clean flag
  // With mo_ held, a six-segment leader fills the egress, and a bypass packet of a flow waits
  // at the head of the bypass FIFO. A long hairpin of the flow follows, then ten one-segment
  // packets of one flow in another bucket fill the FIFO, which writes every other entry, the
  // neighbours included. An eleventh packet of that flow waits at the key register, and the
  // next packet of the first flow waits in the input FIFO behind it. Once mo_ runs, the bypass
  // packet and the fillers go first, because the key register waits on its flow's bypass
  // packets, and the packet of the first flow reaches the key register in the cycle after the
  // bypass packet has left, while its entry still counts. mo_ is then held again so that the
  // hairpin stays inside, and the packet must be held behind it with the next tag. Each round
  // writes 18 entries, which moves the write pointer on by seven, so that over eleven rounds
  // the bypass packet takes every entry.
  task automatic tracked_after_clean_bypass();
    logic [31:0] flow;
    logic [31:0] other;
    hra_packet leader;
    hra_packet first;
    hra_packet hairpin;
    hra_packet filler;
    hra_packet held;
    int waited;
    int arose;
    note("order: a packet of a flow made tracked behind its bypass packet, with the bypass FIFO at every position");
    arose = 0;
    for (int round = 0; round < 11; round++) begin
      wait_credits(480, 1500);
      flow = 32'($urandom());

      // leader and bypass packet, then the hairpin that makes the flow tracked
      mo_hold = 1'b1;
      do
        other = 32'($urandom());
      while (other[1:0] == flow[1:0]);
      leader = make_packet(1'b0, other, 6 * SEGMENT_BYTES);
      first = make_packet(1'b0, flow, SEGMENT_BYTES);
      send_new(leader);
      send_new(first);
      waited = 0;
      while (first.arrival < 0 && waited < 200) begin
        core_wait(1);
        waited++;
      end
      core_wait(8);
      hairpin = make_packet(1'b1, flow, 32 * SEGMENT_BYTES);
      send_hairpin(hairpin);
      waited = 0;
      while (hairpin.arrival < 0 && waited < 200) begin
        core_wait(1);
        waited++;
      end

      // fill the FIFO and the key register with packets of one flow in another bucket
      do
        other = 32'($urandom());
      while (other[1:0] == flow[1:0]);
      for (int i = 0; i < 11; i++) begin
        filler = make_packet(1'b0, other, SEGMENT_BYTES);
        send_new(filler);
      end
      held = make_packet(1'b0, flow, SEGMENT_BYTES);
      send_new(held);
      waited = 0;
      while (held.arrival < 0 && waited < 400) begin
        core_wait(1);
        waited++;
      end
      core_wait(2);

      // let the bypass packet out and keep the hairpin inside
      mo_hold = 1'b0;
      waited = 0;
      while (first.emitted < first.segments() && waited < 400) begin
        core_wait(1);
        waited++;
      end
      mo_hold = 1'b1;
      core_wait(40);
      if (first.emitted == first.segments() && hairpin.emitted < hairpin.segments())
        arose++;
      drain(3000, "packet of a flow tracked behind its bypass packet");
      if (!(held.arrival >= 0 && held.arrival < first.departure))
        arose--;

      if (!(held.tracked && held.tag == (hairpin.tag + 1) % TAG_MODULO && held.departure > hairpin.departure))
        fail($sformatf("order: %s, taken at nt_ in cycle %0d after hairpin %s of its flow (tag %0d) and waiting on bypass %s, left in cycle %0d with tag %0d, expected after the hairpin (cycle %0d) with tag %0d",
                       held.describe(), held.arrival, hairpin.describe(), hairpin.tag, first.describe(),
                       held.departure, held.tag, hairpin.departure, (hairpin.tag + 1) % TAG_MODULO));
    end
    if (arose < 11)
      fail($sformatf("order: the bypass packet left with its flow's hairpin still inside in only %0d of 11 rounds", arose));
  endtask

  // A one-segment hairpin that bypasses the ring into a queue holding one head, in the cycle
  // before that head is chosen, must be eligible in the cycle after the choice. The long
  // hairpin in queue 0 keeps the reader busy and steers the new hairpin into queue 1. Queue 2
  // holds a held packet still arriving and queue 3 a hairpin of its flow behind it, so no
  // other complete head can take that cycle. The sweep moves the new hairpin's SOP across
  // the cycle before the choice.
  task automatic bypass_into_one_head();
    logic [31:0] flow;
    hra_packet leader;
    hra_packet head;
    hra_packet held;
    hra_packet behind;
    hra_packet arrival;
    longint released;
    int waited;
    int lead;
    int arose;
    note("order: a hairpin bypasses the ring into a queue with one head just before its choice");
    arose = 0;
    for (int offset = 14; offset <= 28; offset++) begin
      wait_credits(64, 800);
      flow = 32'($urandom());
      leader = make_packet(1'b1, flow, MAX_LENGTH);
      head = make_packet(1'b1, 32'($urandom()), SEGMENT_BYTES);
      held = make_packet(1'b0, flow, MAX_LENGTH);
      behind = make_packet(1'b1, flow, SEGMENT_BYTES);
      arrival = make_packet(1'b1, 32'($urandom()), SEGMENT_BYTES);

      // queues 0 and 1, with mo_ held so that queue 0 keeps the least room
      mo_hold = 1'b1;
      send_hairpin(leader);
      send_hairpin(head);
      waited = 0;
      while (head.arrival < 0 && waited < 200) begin
        core_wait(1);
        waited++;
      end
      core_wait(4);

      // the held packet arrives slowly, so it stays incomplete to the end of the case
      parser_gap = 75;
      send_new(held);
      waited = 0;
      while (held.arrival < 0 && waited < 200) begin
        core_wait(1);
        waited++;
      end
      core_wait(4);
      send_hairpin(behind);
      waited = 0;
      while (behind.arrival < 0 && waited < 200) begin
        core_wait(1);
        waited++;
      end
      core_wait(8);

      released = cycle;
      send_hairpin(arrival, released + offset);
      mo_hold = 1'b0;
      drain(3000, "hairpin into a queue with one head");
      parser_gap = 0;

      // From 10 cycles ahead of the head's SOP on mo_ the hairpin reaches the queue before the
      // head is chosen, and 10 is the cycle just before.
      lead = int'(head.departure - arrival.arrival);
      if (lead == 10)
        arose++;
      if (lead >= 10 && arrival.departure != head.departure + 1)
        fail($sformatf("throughput: %s came %0d cycles ahead of the SOP on mo_ of the one head of its queue, but left at %0d and not in the next cycle %0d",
                       arrival.describe(), lead, arrival.departure, head.departure + 1));
    end
    note($sformatf("order: the hairpin reached the queue in the cycle before the choice of its head %0d times", arose));
    if (arose == 0)
      fail("order: no hairpin came 10 cycles ahead of the head's SOP on mo_, so the case did not arise");
  endtask

  task automatic test_order();
    enable_traffic();
    wait_credits(128, 800);
    checksum_cases();
    back_to_back_hairpins();
    slow_held_packets();
    meeting_cases();
    bypass_held_back();
    bypass_pair_held_back();
    small_tag_mix();
    held_write_buffers();
    note($sformatf("order: %0d held, %0d bypassed, %0d passed by a hairpin", order.held, order.bypassed, order.passed));
    held_behind_own_bypass();
    tracked_after_clean_bypass();
    disable_traffic();
    write_settings(64, 512);
    enable_traffic();
    bypass_into_one_head();
    check_counters("after the order run", 0);
  endtask

  // EVERY QUEUE FULL
  task automatic fill_and_run(logic [31:0] flows[$], int fill_cycles, int run_cycles);
    logic [31:0] promised;
    logic [31:0] reserved;
    note($sformatf("full: filling with D %0d and LIMIT %0d in use", registers.depth_in_use(), registers.limit_in_use()));
    parser_flows = flows;
    hairpin_flows = flows;
    mo_hold = 1'b1;
    // hairpins of both flows first, so that their new traffic is held
    foreach (flows[i])
      send_hairpin(make_packet(1'b1, flows[i], MAX_LENGTH));
    core_wait(80);
    parser_auto = 1'b1;
    spend_credits(flows, 0, MAX_SEGMENTS, 0, fill_cycles);
    reg_read(REG_PROMISED, promised);
    reg_read(REG_RESERVED, reserved);
    note($sformatf("full: PROMISED %0d, RESERVED %0d, %0d credits held, %0d packets inside, parser at segment %0d",
                   promised[10:0], reserved[10:0], lookup_credits, outstanding.num(), nt_index));
    wait_status(STATUS_HELD_WAIT, 1'b1, 64, "a held packet waits for room with the buffer full");
    if (promised[10:0] + reserved[10:0] < BUFFER_SEGMENTS - HELD_BACK - MAX_SEGMENTS)
      fail($sformatf("full: PROMISED %0d and RESERVED %0d leave room for a held packet, so the buffer never filled",
                     promised[10:0], reserved[10:0]));
    mo_hold = 1'b0;
    lookup_share = 55;
    for (int i = 0; i < 6; i++)
      parser_flows.push_back(32'($urandom()));
    core_wait(run_cycles);
    drain(8000, "full queues");
  endtask

  task automatic test_full();
    logic [31:0] flows[$];
    disable_traffic();
    write_settings(48, 120);
    check_settings_in_use("with D larger than a packet");
    lookup_delay = 48;
    length_mode = LENGTH_MIXED;
    enable_traffic();
    wait_credits(120, 800);
    set_flows(flows, 2);
    fill_and_run(flows, 1500, 3000);

    // a 16-deep lookup pipeline, clamped to 32
    disable_traffic();
    write_settings(16, 16);
    check_settings_in_use("with D and LIMIT written below their range");
    if (registers.depth_in_use() != 32 || registers.limit_in_use() != 64)
      fail("model: D 16 and LIMIT 16 do not clamp to 32 and 64");
    lookup_delay = 16;
    length_mode = LENGTH_LONG;
    enable_traffic();
    wait_credits(64, 800);
    set_flows(flows, 2);
    fill_and_run(flows, 1500, 3000);

    // every descriptor slot taken by one-segment hairpins
    note("full: one-segment hairpins until no credit comes back");
    disable_traffic();
    write_settings(32, 64);
    lookup_delay = 32;
    enable_traffic();
    wait_credits(64, 800);
    set_flows(flows, 2);
    mo_hold = 1'b1;
    spend_credits(flows, 0, 1, 64, 4000);
    note($sformatf("full: %0d one-segment hairpins inside", outstanding.num()));
    mo_hold = 1'b0;
    spend_credits(flows, 0, 1, 0, 1200);
    drain(4000, "one-segment hairpins");
    check_counters("after full queues", 0);
  endtask

  // TRACKER OVERFLOW
  // With mo_ held nothing is released, so the first ENTRIES flows take entries in
  // the order of their first hairpin and every later flow counts in the overflow
  // entry of its bucket. The tags on mo_ must fit that for one table size.
  function automatic int overflow_mismatches(hra_packet sent[$], int flow_index[$], int entries, output string first);
    int own_next[int];
    int bucket_next[4];
    int mismatches;
    int expected;
    int bucket;
    mismatches = 0;
    first = "";
    bucket_next = '{0, 0, 0, 0};
    foreach (sent[i]) begin
      bucket = int'(sent[i].meta.flow_hash[1:0]);
      if (flow_index[i] < entries) begin
        if (!own_next.exists(flow_index[i]))
          own_next[flow_index[i]] = 0;
        expected = own_next[flow_index[i]];
        own_next[flow_index[i]]++;
      end else begin
        expected = bucket_next[bucket];
        bucket_next[bucket]++;
      end
      if (sent[i].tag != expected) begin
        if (mismatches == 0)
          first = $sformatf("%s of flow number %0d has tag %0d, expected %0d", sent[i].describe(), flow_index[i],
                            sent[i].tag, expected);
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  // A full table with no overflow: new traffic of every tracked flow must be held behind
  // the hairpins of its flow, whichever entry the flow holds.
  task automatic full_table_new_traffic(int entries);
    logic [31:0] flows[$];
    int          waited;
    int          rounds;
    note($sformatf("overflow: new traffic of each of %0d flows that fill the table", entries));
    order.flush();
    order.tag_checks = 1'b1;
    set_flows(flows, entries);
    wait_credits(3 * entries, 1200);

    // Ten packets per flow at 32 entries take every entry's out tag past 8 while another
    // flow's packet leaves between two of its own, so each head is judged on its entry's tag.
    rounds = 320 / entries;
    if (rounds < 2)
      rounds = 2;
    mo_hold = 1'b1;
    for (int round = 0; round < rounds; round++)
      foreach (flows[i])
        send_hairpin(make_packet(1'b1, flows[i], $urandom_range(SEGMENT_BYTES, 4)));
    while (directed.size() != 0)
      core_wait(8);
    core_wait(16);
    foreach (flows[i])
      send_new(make_packet(1'b0, flows[i], $urandom_range(SEGMENT_BYTES, 4)));
    waited = 0;
    while ((nt_queue.size() != 0 || nt_packet != null) && waited < 2000) begin
      core_wait(8);
      waited += 8;
    end
    if (nt_queue.size() != 0 || nt_packet != null)
      fail($sformatf("overflow: %0d new-traffic packets of a full table not taken at nt_ with room for them", nt_queue.size() + 1));
    core_wait(16);
    drain(4000, "new traffic of a full table");
  endtask

  // With the table full, hairpins of new flows and new traffic of those and of unknown flows,
  // 16 flows in each bucket in turn, reach the tracker in the same cycles and join the
  // overflow entry together. A tag given twice or taken from another bucket hangs the bucket.
  task automatic overflow_meetings(int entries);
    logic [31:0] flows[$];
    logic [31:0] flow;
    logic [1:0]  bucket;
    longint      start;
    int          waited;
    note("overflow: both inputs joining the overflow entries");
    order.flush();
    order.tag_checks = 1'b0;
    set_flows(flows, entries);
    wait_credits(entries + 100, 1200);
    mo_hold = 1'b1;
    foreach (flows[i])
      send_hairpin(make_packet(1'b1, flows[i], $urandom_range(SEGMENT_BYTES, 4)));
    while (directed.size() != 0)
      core_wait(8);
    core_wait(16);
    start = cycle + 4;
    for (int i = 0; i < 64; i++) begin
      bucket = 2'(i / 16);
      flow = {30'($urandom()), bucket};
      send_hairpin(make_packet(1'b1, flow, SEGMENT_BYTES), start + 2 * i);
      send_new(make_packet(1'b0, flow, SEGMENT_BYTES));
      send_new(make_packet(1'b0, {30'($urandom()), bucket}, SEGMENT_BYTES));
    end
    waited = 0;
    while ((directed.size() != 0 || nt_queue.size() != 0 || nt_packet != null) && waited < 2000) begin
      core_wait(8);
      waited += 8;
    end
    core_wait(16);
    drain(6000, "both inputs on the overflow entries");
  endtask

  // One-segment hairpins of as many new flows as there are entries fill the table with
  // mo_ held, and one more flow of bucket 0 takes that bucket's overflow entry. Once all
  // have left, the same again with other flows must give the last one tag 0 once more.
  task automatic overflow_restart(int entries);
    logic [31:0] flows[$];
    logic [31:0] value;
    logic [31:0] overflow_before;
    hra_packet   last[2];
    bit          tag_checks;
    note("overflow: an emptied overflow entry restarts its tags");
    order.flush();
    tag_checks = order.tag_checks;
    order.tag_checks = 1'b1;
    for (int round = 0; round < 2; round++) begin
      wait_credits(entries + 1, 1200);
      snapshot_wait();
      reg_read(REG_OVERFLOW_PACKETS, overflow_before);
      set_flows(flows, entries);
      mo_hold = 1'b1;
      foreach (flows[i])
        send_hairpin(make_packet(1'b1, flows[i], $urandom_range(SEGMENT_BYTES, 4)));
      last[round] = make_packet(1'b1, {30'($urandom()), 2'b00}, $urandom_range(SEGMENT_BYTES, 4));
      send_hairpin(last[round]);
      while (directed.size() != 0)
        core_wait(8);
      core_wait(16);
      drain(4000, "overflow restart");
      snapshot_wait();
      reg_read(REG_OVERFLOW_PACKETS, value);
      if (value != overflow_before + 1)
        fail($sformatf("overflow: OVERFLOW_PACKETS went from %0d to %0d with one flow more than %0d entries",
                       overflow_before, value, entries));
      if (last[round].tag != 0)
        fail($sformatf("overflow: %s left with tag %0d from an idle overflow entry in round %0d, expected 0",
                       last[round].describe(), last[round].tag, round + 1));
    end
    order.tag_checks = tag_checks;
  endtask

  // OVERFLOW JOIN BESIDE AN UNTRACKED FLOW
  // A full table, and an unknown flow that sends two one-segment packets four cycles apart: the
  // first goes through the bypass FIFO and the second follows while a hairpin of a new flow of
  // the same bucket takes the overflow entry, which tracks the second from then on. The hairpin
  // is swept across the cycles around the second SOP, once a table, and the case is the hairpin
  // at the tracker while the second SOP moves into the key register. The second pass starts with
  // one more packet, so that its second SOPs come from the other slot of the input FIFO. At D = 400 the
  // fence room is never there, so a second packet judged untracked by mistake is lost instead of being held through the fence.
  task automatic overflow_beside_untracked(int entries);
    logic [31:0] flows[$];
    hra_packet   first;
    hra_packet   second;
    hra_packet   hairpin;
    longint      start;
    int          arose[2];
    bit          tag_checks;
    note("overflow: a hairpin takes the overflow entry beside an untracked flow's second SOP");
    order.flush();
    tag_checks = order.tag_checks;
    order.tag_checks = 1'b0;
    disable_traffic();
    write_settings(400, 512);
    pulse_core_reset(10);
    core_wait(8);
    enable_traffic();
    arose = '{0, 0};
    for (int pass = 0; pass < 2; pass++)
    for (int offset = -4; offset <= 7; offset++) begin
      wait_credits(entries + 8, 1200);
      set_flows(flows, entries);
      mo_hold = 1'b1;
      foreach (flows[i])
        send_hairpin(make_packet(1'b1, flows[i], SEGMENT_BYTES));
      while (directed.size() != 0)
        core_wait(8);
      core_wait(16);

      first = make_packet(1'b0, {30'($urandom()), 2'(offset + 4)}, SEGMENT_BYTES);
      second = make_packet(1'b0, first.meta.flow_hash, SEGMENT_BYTES);
      hairpin = make_packet(1'b1, {30'($urandom()), 2'(offset + 4)}, SEGMENT_BYTES);
      start = cycle + 4;
      send_hairpin(hairpin, start + offset);
      while (cycle < start)
        core_wait(1);
      if (pass == 1 && offset == -4)
        send_new(make_packet(1'b0, {30'($urandom()), 2'(offset + 5)}, SEGMENT_BYTES));
      send_new(first);
      send_new(second, start + 4);
      core_wait(60);
      mo_hold = 1'b0;
      drain(4000, "overflow join beside an untracked flow");

      // the hairpin reached the tracker in the cycle before the second SOP did
      if (!first.tracked && second.tracked && hairpin.arrival == second.arrival - 1)
        arose[pass]++;
    end
    note($sformatf("overflow: the hairpin joined the overflow entry in the cycle before the second SOP %0d and %0d times in the two passes",
                   arose[0], arose[1]));
    if (arose[0] == 0 || arose[1] == 0)
      fail("overflow: in a pass no hairpin took the overflow entry in the cycle before an untracked flow's second SOP, so the case did not arise");
    order.tag_checks = tag_checks;
    disable_traffic();
    write_settings(64, 512);
    enable_traffic();
  endtask

  task automatic test_overflow();
    logic [31:0] flows[$];
    hra_packet sent[$];
    int flow_index[$];
    hra_packet packet;
    int best;
    int best_entries;
    int mismatches;
    string first;
    string best_first;
    order.tag_checks = 1'b0;
    enable_traffic();
    wait_credits(500, 1200);

    // hairpins alone, two per flow, with nothing leaving
    note("overflow: 480 hairpins of 240 flows with mo_ held");
    set_flows(flows, 240);
    mo_hold = 1'b1;
    for (int round = 0; round < 2; round++)
      foreach (flows[i]) begin
        packet = make_packet(1'b1, flows[i], $urandom_range(SEGMENT_BYTES, 4));
        sent.push_back(packet);
        flow_index.push_back(i);
        send_hairpin(packet);
      end
    while (directed.size() != 0)
      core_wait(16);
    core_wait(100);
    mo_hold = 1'b0;
    mo_ready_percent = 60;
    drain(10000, "overflow hairpins");
    best = sent.size() + 1;
    best_entries = 0;
    best_first = "";
    for (int entries = 32; entries <= 164; entries++) begin
      mismatches = overflow_mismatches(sent, flow_index, entries, first);
      if (mismatches < best) begin
        best = mismatches;
        best_entries = entries;
        best_first = first;
      end
    end
    if (best != 0)
      fail($sformatf("overflow: no table size gives the tags seen; with %0d entries %0d tags differ, first %s",
                     best_entries, best, best_first));
    else
      note($sformatf("overflow: the tags fit a table of %0d entries with four bucket entries", best_entries));

    // new traffic of those flows and of unknown flows while the buckets are busy
    note("overflow: new traffic joining the bucket entries");
    set_flows(flows, 240);
    mo_hold = 1'b1;
    foreach (flows[i])
      send_hairpin(make_packet(1'b1, flows[i], $urandom_range(SEGMENT_BYTES, 4)));
    for (int i = 0; i < 60; i++) begin
      send_new(make_packet(1'b0, flows[239 - i], $urandom_range(128, 4)));
      send_new(make_packet(1'b0, 32'($urandom()), $urandom_range(128, 4)));
    end
    while (directed.size() != 0)
      core_wait(16);
    core_wait(100);
    mo_hold = 1'b0;
    drain(10000, "overflow");
    mo_ready_percent = 100;
    check_counters("after tracker overflow", 1);

    full_table_new_traffic(best_entries);
    overflow_meetings(best_entries);
    overflow_restart(best_entries);
    overflow_beside_untracked(best_entries);

    // tracking returns to normal once the block has drained
    note("overflow: normal traffic again");
    order.flush();
    order.tag_checks = 1'b1;
    set_flows(parser_flows, 8);
    hairpin_flows = parser_flows;
    lookup_share = 40;
    parser_auto = 1'b1;
    core_wait(1000);
    drain(6000, "after overflow");
  endtask

  // CREDIT ACCOUNTING
  task automatic held_without_room();
    logic [31:0] others[$];
    logic [31:0] flow;
    hra_packet waiting;
    hra_packet hairpins[$];
    int passed;
    disable_traffic();
    write_settings(32, 200);
    check_settings_in_use("for the held packet without room");
    enable_traffic();
    wait_credits(200, 800);
    set_flows(others, 3);
    flow = 32'($urandom());

    mo_hold = 1'b1;
    spend_credits(others, 64, MAX_SEGMENTS, 100, 4000);
    hairpins.push_back(make_packet(1'b1, flow, SEGMENT_BYTES));
    send_hairpin(hairpins[0]);
    core_wait(8);
    waiting = make_packet(1'b0, flow, MAX_LENGTH);
    send_new(waiting);
    core_wait(40);
    wait_status(STATUS_HELD_WAIT, 1'b1, 64, "a held packet without room");

    // hairpins of the same flow keep arriving and leaving
    mo_hold = 1'b0;
    mo_ready_percent = 25;
    for (int i = 0; i < 800; i++) begin
      if (i % 6 == 0 && lookup_credits >= 1 && directed.size() == 0) begin
        hairpins.push_back(make_packet(1'b1, flow, SEGMENT_BYTES));
        send_hairpin(hairpins[$]);
      end
      core_wait(1);
    end
    mo_ready_percent = 100;
    drain(6000, "held packet without room");
    passed = 0;
    foreach (hairpins[i])
      if (hairpins[i].arrival > waiting.arrival && hairpins[i].departure < waiting.departure)
        passed++;
    note($sformatf("credit: %0d hairpins of the flow passed the held packet while it waited", passed));
    if (passed == 0)
      fail("credit: no hairpin passed the held packet that waited for room, so the case did not arise");
  endtask

  // Counterexample 3 of the protocol model at design sizes: an 8-stage lookup pipeline at
  // D = 32 and LIMIT = 64. The buffer is filled with 32-segment hairpins of one flow until no
  // credit comes back, so promised is below 32, and short new-traffic packets of that flow
  // wait to be held. Then every packet on mo_ comes back. The places freed by reads must
  // become credits until promised covers D + 32, or the lookup stage waits for the credits
  // of a 32-segment hairpin that it has taken whole while the reads that would free them
  // wait behind it. Every admission is also checked against rule 4 at the ports.
  task automatic held_while_credits_short();
    logic [31:0] flows[$];
    int short_waits;
    note("credit: held packets while credits are short");
    disable_traffic();
    write_settings(32, 64);
    check_settings_in_use("for held packets while credits are short");
    set_flows(flows, 1);
    parser_flows = flows;
    hairpin_flows = flows;
    lookup_delay = 8;
    enable_traffic();
    wait_credits(64, 800);
    mo_hold = 1'b1;
    spend_credits(flows, 0, MAX_SEGMENTS, 64, 4000);
    note($sformatf("credit: %0d credits held with the buffer full", lookup_credits));
    length_mode = LENGTH_SHORT;
    parser_auto = 1'b1;
    core_wait(200);
    mo_hold = 1'b0;
    lookup_share = 100;
    short_waits = 0;
    for (int i = 0; i < 3000; i++) begin
      core_wait(1);
      if (nt_stall_cycle == cycle && lookup_credits < depth_now() + MAX_SEGMENTS)
        short_waits++;
    end
    drain(8000, "held packets while credits are short");
    note($sformatf("credit: nt_ stalled in %0d cycles with fewer than D + 32 credits held", short_waits));
    if (short_waits == 0)
      fail("credit: no new-traffic packet waited while credits were short, so the case did not arise");
    length_mode = LENGTH_MIXED;
  endtask

  // Held packets fenced behind a bypass packet of their flow while LOOKUP_DEPTH is raised.
  // The lookup stage holds every credit and mo_tready is low, so the bypass packet stays in
  // the FIFO unissued and the held packets are admitted fenced behind it and its hairpin.
  // Traffic is then disabled and a far larger depth written. The fence holds only for the
  // depth of its admission, and the fenced packets' reservations keep promised below the new
  // D + L, so the core must keep the old settings until the fence has cleared, and then
  // take the new ones. Every packet must leave once mo_tready rises.
  task automatic fenced_across_depth_change(int behind, int depth, bit enable_after);
    logic [31:0] others[$];
    logic [31:0] flow;
    logic [31:0] value;
    hra_packet filler;
    hra_packet first;
    hra_packet hairpin;
    hra_packet held[$];
    hra_scheduled entry;
    int waited;
    note($sformatf("credit: %0d held packets fenced behind a bypass packet while LOOKUP_DEPTH goes to %0d%s",
                   behind, depth, enable_after ? ", traffic enabled again at once" : ""));
    disable_traffic();
    write_settings(DEPTH_RESET, LIMIT_RESET);
    check_settings_in_use("before the fenced packets");
    enable_traffic();
    parser_auto = 1'b0;
    lookup_share = 0;
    // the lookup stage may hold credits of a higher limit from before; it spends them down to 512
    set_flows(others, 2);
    spend_credits(others, LIMIT_RESET, 1, 0, 1200);
    drain(2000, "credits spent down to CREDIT_LIMIT");
    wait_credits(LIMIT_RESET, 1600);
    if (lookup_credits != LIMIT_RESET)
      fail($sformatf("credit: the lookup stage holds %0d credits before the fenced packets, expected %0d", lookup_credits, LIMIT_RESET));
    flow = 32'($urandom());

    mo_hold = 1'b1;
    filler = make_packet(1'b0, 32'($urandom()), 12 * SEGMENT_BYTES);
    first = make_packet(1'b0, flow, $urandom_range(3 * SEGMENT_BYTES, SEGMENT_BYTES + 1));
    send_new(filler);
    send_new(first);
    for (int i = 0; i < behind; i++) begin
      held.push_back(make_packet(1'b0, flow, MAX_LENGTH));
      send_new(held[$]);
    end
    waited = 0;
    while (first.arrival < 0 && waited < 400) begin
      core_wait(1);
      waited++;
    end
    hairpin = make_packet(1'b1, flow, $urandom_range(SEGMENT_BYTES, 1));
    entry = new(hairpin, 0);
    directed.push_front(entry);
    waited = 0;
    while (held[$].arrival < 0 && waited < 40 * behind + 400) begin
      core_wait(1);
      waited++;
    end
    core_wait(64);
    snapshot_wait();
    reg_read(REG_RESERVED, value);
    if (held[$].arrival < 0 || int'(value[10:0]) < behind * MAX_SEGMENTS)
      fail($sformatf("credit: %0d places reserved with mo_tready low, so the %0d held packets were not all admitted behind the bypass packet and the case did not arise",
                     value[10:0], behind));

    disable_traffic();
    write_settings(depth, LIMIT_MAX);
    if (enable_after)
      enable_traffic();
    core_wait(200);
    snapshot_wait();
    reg_read(REG_DEPTH_IN_USE, value);
    if (int'(value[9:0]) != DEPTH_RESET)
      fail($sformatf("credit: DEPTH_IN_USE reads %0d while held packets wait fenced behind a bypass packet, expected the depth of their admission, %0d",
                     value[9:0], DEPTH_RESET));

    mo_hold = 1'b0;
    drain(6000, "fenced packets across a depth change");
    if (!(!first.tracked && held[0].tracked && first.departure >= 0 && held[0].departure > first.departure &&
          hairpin.departure >= 0 && held[0].departure > hairpin.departure))
      fail("credit: the held packets did not wait behind the bypass packet and the hairpin of their flow, so the case did not arise");
    check_settings_in_use("after the fenced packets left");
    check_counters("after fenced packets across a depth change", 0);
    disable_traffic();
    write_settings(DEPTH_RESET, LIMIT_RESET);
    enable_traffic();
  endtask

  // A held packet behind a bypass packet of its flow while the queues are nearly full. At
  // LIMIT 200 the credits stop at the limit with free well above R, so hairpins can reserve
  // about 640 to 670 places and still leave rule 4's room for a 32-segment packet. The egress
  // is full of hairpin segments, so the bypass packet stays in the FIFO. With 21 hairpins the
  // fence room of R + L + 2D + 112 is not there, and the held packet must wait at nt_ while the
  // lookup stage spends its credits on more hairpins. With 20 it is admitted fenced, and a
  // held packet of a hairpin flow right behind it must then wait, since its admission would
  // take the room that the fence needs. Each must leave after the packets ahead of it.
  task automatic fence_room_with_queues_full(int fill);
    logic [31:0] others[$];
    logic [31:0] flow;
    logic [31:0] value;
    hra_packet first;
    hra_packet hairpin;
    hra_packet held;
    hra_packet second;
    hra_scheduled entry;
    int waited;
    int expected;
    note($sformatf("credit: a held packet behind a bypass packet of its flow with %0d 32-segment hairpins inside", fill));
    disable_traffic();
    write_settings(DEPTH_RESET, 200);
    check_settings_in_use("for the fence with the queues nearly full");
    enable_traffic();
    parser_auto = 1'b0;
    lookup_share = 0;
    set_flows(others, 4);
    spend_credits(others, 200, 1, 0, 1500);
    drain(2000, "credits spent down to CREDIT_LIMIT");
    wait_credits(200, 1600);

    mo_hold = 1'b1;
    for (int i = 0; i < fill; i++) begin
      wait_credits(MAX_SEGMENTS, 400);
      send_hairpin(make_packet(1'b1, others[i % 4], MAX_LENGTH));
      waited = 0;
      while ((directed.size() != 0 || hp_packet != null) && waited < 200) begin
        core_wait(1);
        waited++;
      end
    end
    wait_credits(200, 800);

    flow = 32'($urandom());
    first = make_packet(1'b0, flow, $urandom_range(3 * SEGMENT_BYTES, SEGMENT_BYTES + 1));
    held = make_packet(1'b0, flow, MAX_LENGTH);
    second = make_packet(1'b0, others[0], MAX_LENGTH);
    send_new(first);
    send_new(held);
    if (fill < 21)
      send_new(second);
    waited = 0;
    while (first.arrival < 0 && waited < 400) begin
      core_wait(1);
      waited++;
    end
    hairpin = make_packet(1'b1, flow, $urandom_range(SEGMENT_BYTES, 1));
    entry = new(hairpin, 0);
    directed.push_front(entry);
    waited = 0;
    while ((fill < 21 ? second.arrival : held.arrival) < 0 && waited < 400) begin
      core_wait(1);
      waited++;
    end
    core_wait(64);

    // the egress holds six segments read from the queues
    snapshot_wait();
    reg_read(REG_RESERVED, value);
    note($sformatf("credit: %0d places reserved, %0d credits held, with the bypass packet in the FIFO", value[10:0], lookup_credits));
    expected = fill * MAX_SEGMENTS - 6 + 1 + (fill < 21 ? MAX_SEGMENTS : 0);
    if (held.arrival < 0 || (fill < 21 && second.arrival < 0))
      fail("credit: the held packets were not taken at nt_, so the case did not arise");
    else if (int'(value[10:0]) < expected)
      fail($sformatf("credit: %0d places reserved, expected %0d, so the case did not arise", value[10:0], expected));
    else if (int'(value[10:0]) > expected)
      fail($sformatf("credit: %0d places reserved, expected %0d, so a held packet was admitted outside the fence room while the bypass packet waited",
                     value[10:0], expected));

    // without a fence the lookup stage spends its credits while the bypass packet waits
    if (fill >= 21)
      spend_credits(others, 0, MAX_SEGMENTS, 0, 600);
    mo_hold = 1'b0;
    drain(8000, "fence room with the queues nearly full");
    note($sformatf("credit: bypass packet out at %0d (tracked %0d), hairpin at %0d, held packet taken at %0d and out at %0d (tracked %0d)",
                   first.departure, first.tracked, hairpin.departure, held.arrival, held.departure, held.tracked));
    if (!(!first.tracked && held.tracked && held.departure > first.departure && held.departure > hairpin.departure))
      fail("credit: the held packet did not leave behind the bypass packet and the hairpin of its flow, so the case did not arise");
    if (fill < 21 && !second.tracked)
      fail("credit: the packet of a hairpin flow was not held, so the case did not arise");
    check_counters("after the fence room with the queues nearly full", 0);
    disable_traffic();
    write_settings(DEPTH_RESET, LIMIT_RESET);
    enable_traffic();
  endtask

  // A fenced bypass packet short of rule 3. At LIMIT 96 the lookup stage holds at most D + 32
  // credits. A 12-segment bypass packet fills the egress with mo_ held, so the next bypass
  // packet of a flow stays in the FIFO, and a held packet of the flow behind its hairpin is
  // admitted fenced. The lookup stage then spends 95 credits, what its pipeline may still
  // return, and mo_ runs at once. The fenced bypass packet must get the credits that rule 3
  // asks for from rule 2 while the reads go on, and every packet must leave in order.
  task automatic fenced_bypass_short_of_credits();
    logic [31:0] others[$];
    logic [31:0] flow;
    hra_packet filler;
    hra_packet first;
    hra_packet hairpin;
    hra_packet held;
    hra_scheduled entry;
    int waited;
    note("credit: a fenced bypass packet short of the credits of rule 3");
    disable_traffic();
    write_settings(DEPTH_RESET, DEPTH_RESET + MAX_SEGMENTS);
    check_settings_in_use("for the fenced bypass packet short of credits");
    enable_traffic();
    parser_auto = 1'b0;
    lookup_share = 0;
    set_flows(others, 3);
    spend_credits(others, DEPTH_RESET + MAX_SEGMENTS, 1, 0, 1500);
    drain(2000, "credits spent down to CREDIT_LIMIT");
    wait_credits(DEPTH_RESET + MAX_SEGMENTS, 1600);

    mo_hold = 1'b1;
    flow = 32'($urandom());
    filler = make_packet(1'b0, 32'($urandom()), 12 * SEGMENT_BYTES);
    first = make_packet(1'b0, flow, $urandom_range(3 * SEGMENT_BYTES, SEGMENT_BYTES + 1));
    held = make_packet(1'b0, flow, MAX_LENGTH);
    send_new(filler);
    send_new(first);
    send_new(held);
    waited = 0;
    while (first.arrival < 0 && waited < 400) begin
      core_wait(1);
      waited++;
    end
    hairpin = make_packet(1'b1, flow, $urandom_range(SEGMENT_BYTES, 1));
    entry = new(hairpin, 0);
    directed.push_front(entry);
    waited = 0;
    while (held.arrival < 0 && waited < 400) begin
      core_wait(1);
      waited++;
    end
    core_wait(16);
    foreach (others[i]) begin
      send_hairpin(make_packet(1'b1, others[i], i == 2 ? MAX_LENGTH - SEGMENT_BYTES : MAX_LENGTH));
      waited = 0;
      while ((directed.size() != 0 || hp_packet != null) && waited < 200) begin
        core_wait(1);
        waited++;
      end
    end
    note($sformatf("credit: %0d credits held as mo_ runs", lookup_credits));
    mo_hold = 1'b0;
    drain(4000, "fenced bypass packet short of credits");
    note($sformatf("credit: bypass packet out at %0d (tracked %0d), hairpin at %0d, held packet taken at %0d and out at %0d (tracked %0d)",
                   first.departure, first.tracked, hairpin.departure, held.arrival, held.departure, held.tracked));
    if (!(!first.tracked && held.tracked && held.arrival < first.departure && held.departure > first.departure &&
          held.departure > hairpin.departure && lookup_credits >= 0))
      fail("credit: the held packet did not wait fenced behind the bypass packet and the hairpin of its flow, so the case did not arise");
    check_counters("after the fenced bypass packet short of credits", 0);
    disable_traffic();
    write_settings(DEPTH_RESET, LIMIT_RESET);
    enable_traffic();
  endtask

  task automatic test_credit();
    logic [31:0] flows[$];
    disable_traffic();
    write_settings(32, 64);
    check_settings_in_use("with the smallest LIMIT");
    enable_traffic();
    core_wait(400);
    if (lookup_credits != 64)
      fail($sformatf("credit: %0d credits returned into an empty buffer, expected exactly LIMIT = 64", lookup_credits));
    check_counters("with credits up to LIMIT", 0);

    // traffic within the smallest LIMIT
    set_flows(parser_flows, 8);
    set_flows(hairpin_flows, 4);
    hairpin_flows.push_back(parser_flows[0]);
    length_mode = LENGTH_MIXED;
    lookup_delay = 32;
    lookup_share = 50;
    mo_ready_percent = 80;
    parser_gap = 10;
    parser_auto = 1'b1;
    core_wait(2000);

    // traffic disabled: no new traffic, credits by rule 2, everything inside still leaves
    parser_auto = 1'b0;
    wait (nt_packet == null);
    disable_traffic();
    core_wait(1500);
    if (outstanding.num() != 0)
      fail($sformatf("credit: %0d packets still inside after traffic was disabled for 1500 cycles", outstanding.num()));
    drain(2000, "credit");
    mo_ready_percent = 100;
    parser_gap = 0;
    check_counters("after traffic was disabled", 0);

    held_without_room();
    held_while_credits_short();
    fenced_across_depth_change(2, DEPTH_MAX, 1'b0);
    fenced_across_depth_change(2, DEPTH_MAX, 1'b1);
    fenced_across_depth_change(11, $urandom_range(800, 600), 1'b0);
    fenced_across_depth_change(2, $urandom_range(800, 400), 1'($urandom_range(1, 0)));
    fence_room_with_queues_full(21);
    fence_room_with_queues_full(20);
    fenced_bypass_short_of_credits();

    // a core reset in mid-traffic, with the lookup stage released a cycle late
    disable_traffic();
    write_settings(32, 64);
    enable_traffic();
    lookup_share = 50;
    parser_auto = 1'b1;
    core_wait(700);
    pulse_core_reset(10);
    core_wait(1000);
    drain(6000, "credit after a core reset");
    check_counters("after a core reset", 0);
  endtask

  // RESETS ALONE AND TOGETHER
  task automatic background_traffic();
    set_flows(parser_flows, 12);
    set_flows(hairpin_flows, 6);
    hairpin_flows.push_back(parser_flows[0]);
    length_mode = LENGTH_MIXED;
    lookup_delay = registers.depth_in_use();
    lookup_share = 50;
    mo_ready_percent = 90;
    parser_auto = 1'b1;
  endtask

  // CREDIT_LIMIT is written in the cycle before hresetn ends and LOOKUP_DEPTH in the first cycle after it
  task automatic writes_around_reset_end(int depth, int limit);
    logic [11:0] addresses[];
    bit writes[];
    logic [31:0] data[];
    logic [31:0] results[];
    int old_limit;
    int old_depth;
    do
      @(negedge hclk);
    while (fabric_up_edges != 1);
    old_limit = limit_now();
    old_depth = depth_now();
    addresses = '{REG_CREDIT_LIMIT, REG_LOOKUP_DEPTH};
    writes = '{1'b1, 1'b1};
    data = '{32'(limit), 32'(depth)};
    ahb_pipelined(addresses, writes, data, results, 1'b1, 1'b0);
    registers.write(REG_LOOKUP_DEPTH, 32'(depth));
    settings_changing(old_limit, old_depth);
    reg_expect(REG_CREDIT_LIMIT, 32'(LIMIT_RESET), '1, "CREDIT_LIMIT written before hresetn ended");
    reg_expect(REG_LOOKUP_DEPTH, 32'(depth), '1, "LOOKUP_DEPTH written in the first cycle after hresetn ended");
    reg_write(REG_CREDIT_LIMIT, 32'(limit));
  endtask

  // Settings written while the core is in reset must not reach it before the word sent after
  // the reset, and the two settings change together. Each read of DEPTH_IN_USE or
  // LIMIT_IN_USE gives the old settings (a snapshot from before the reset), the clamp
  // minimum, or the new settings, in that order.
  function automatic int settings_step(int value, int old_value, int minimum, int new_value);
    if (value == old_value) return 0;
    if (value == minimum) return 1;
    if (value == new_value) return 2;
    return -1;
  endfunction

  task automatic settings_across_core_reset();
    int old_depth;
    int old_limit;
    int new_depth;
    int new_limit;
    int seen;
    int step;
    logic [11:0] addresses[];
    bit writes[];
    logic [31:0] data[];
    logic [31:0] results[];
    note("resets: settings written during a core reset");
    addresses = '{REG_DEPTH_IN_USE, REG_LIMIT_IN_USE, REG_DEPTH_IN_USE, REG_LIMIT_IN_USE};
    writes = '{1'b0, 1'b0, 1'b0, 1'b0};
    data = '{32'd0, 32'd0, 32'd0, 32'd0};
    for (int round = 0; round < 4; round++) begin
      old_depth = round % 2 ? 200 : 40;
      old_limit = round % 2 ? 300 : 100;
      new_depth = round % 2 ? 40 : 200;
      new_limit = round % 2 ? 100 : 300;
      disable_traffic();
      write_settings(old_depth, old_limit);
      check_settings_in_use("before a core reset");
      #($urandom_range(679, 0) * 0.001);
      assert_core_reset();
      core_wait(2);
      write_settings(new_depth, new_limit);
      core_wait(12 + $urandom_range(8));
      release_core_reset();
      seen = 0;
      for (int poll = 0; poll < 24; poll++) begin
        ahb_pipelined(addresses, writes, data, results);
        for (int i = 0; i < 4; i++) begin
          if (i % 2 == 0)
            step = settings_step(int'(results[i][9:0]), old_depth, DEPTH_MIN, new_depth);
          else
            step = settings_step(int'(results[i][9:0]), old_limit, DEPTH_MIN + MAX_SEGMENTS, new_limit);
          if (step < 0 || step < seen)
            fail($sformatf("resets: %s reads %0d after a core reset, having read step %0d (old %0d/%0d, minimum, new %0d/%0d)",
                           i % 2 ? "LIMIT_IN_USE" : "DEPTH_IN_USE", results[i][9:0], seen,
                           old_depth, old_limit, new_depth, new_limit));
          else
            seen = step;
        end
      end
      if (seen != 2)
        fail("resets: the settings written during a core reset did not reach the core");
    end
    write_settings(DEPTH_RESET, LIMIT_RESET);
  endtask

  // With test_mode at 1 the pin resets the core directly, so the outputs must fall with it.
  // No garbage is driven on hp_, because the block leaves reset as soon as the pin rises.
  task automatic core_reset_in_test_mode();
    note("resets: core reset in test mode");
    background_traffic();
    core_wait(600);
    @(negedge core_clk);
    test_mode = 1'b1;
    core_wait(20);
    #($urandom_range(679, 0) * 0.001);
    core_rst_n = 1'b0;
    core_wait(12);
    release_core_reset();
    core_wait(4);
    @(negedge core_clk);
    test_mode = 1'b0;

    enable_traffic();
    wait_status(STATUS_TRAFFIC, 1'b1, 64, "after a core reset in test mode");
    core_wait(800);
    drain(6000, "after a core reset in test mode");
    check_counters("after a core reset in test mode", 0);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    background_traffic();
    enable_traffic();
    core_wait(800);

    // core reset alone, with an access and a packet in the first cycle after it
    #($urandom_range(679, 0) * 0.001);
    assert_core_reset();
    core_wait(12);
    release_core_reset();
    fork
      reg_read(REG_STATUS, value);
      core_wait(1);
    join
    enable_traffic();
    wait_status(STATUS_TRAFFIC, 1'b1, 64, "after a core reset");
    core_wait(1200);
    drain(6000, "after a core reset");
    check_counters("after a core reset", 0);
    reg_expect(REG_ERROR, 32'd0, 32'h3F, "ERROR after a core reset");

    // fabric reset alone: a write before the reset ends has no effect, one in the first cycle after it does
    background_traffic();
    core_wait(600);
    #($urandom_range(2499, 0) * 0.001);
    assert_fabric_reset();
    hclk_wait(2);
    reg_write(REG_LOOKUP_DEPTH, 32'd100);
    hclk_wait(8);
    release_fabric_reset();
    writes_around_reset_end(80, 300);
    enable_traffic();
    check_settings_in_use("written in the first cycle after hresetn");
    core_wait(1000);

    // fabric reset alone, traffic left disabled: everything inside still leaves
    assert_fabric_reset();
    hclk_wait(10);
    release_fabric_reset();
    core_wait(1500);
    if (outstanding.num() != 0) begin
      fail($sformatf("resets: %0d packets still inside 1500 cycles after hresetn disabled traffic", outstanding.num()));
      list_inside();
    end
    snapshot_wait();
    reg_expect(REG_STATUS, 32'd0, 32'h1 << STATUS_TRAFFIC, "STATUS after hresetn");
    reg_expect(REG_LOOKUP_DEPTH, 32'(DEPTH_RESET), '1, "LOOKUP_DEPTH after hresetn");
    reg_expect(REG_CREDIT_LIMIT, 32'(LIMIT_RESET), '1, "CREDIT_LIMIT after hresetn");
    check_settings_in_use("after hresetn");
    enable_traffic();
    core_wait(800);

    // both resets together
    fork
      begin
        #($urandom_range(3000, 0) * 0.001);
        assert_core_reset();
      end
      begin
        #($urandom_range(3000, 0) * 0.001);
        assert_fabric_reset();
      end
    join
    hclk_wait(10);
    fork
      release_core_reset();
      release_fabric_reset();
    join
    writes_around_reset_end(60, 400);
    enable_traffic();
    wait_status(STATUS_TRAFFIC, 1'b1, 64, "after both resets");
    check_settings_in_use("after both resets");
    core_wait(1200);
    drain(6000, "after both resets");
    check_counters("after both resets", 0);

    core_reset_in_test_mode();
    settings_across_core_reset();
  endtask

  // SHORTEST RESETS, IN EACH CYCLE OF A CROSSING
  task automatic test_reset_min();
    longint count_before;
    int offsets;
    background_traffic();
    parser_gap = 20;
    lookup_share = 30;
    write_settings(40, 100);
    enable_traffic();
    core_wait(400);
    for (int kind = 0; kind < 3; kind++) begin
      offsets = kind == 0 ? 24 : 12;
      for (int offset = 0; offset < offsets; offset++) begin
        reg_write(REG_CTRL, 32'd1 << CTRL_TRAFFIC_EN);
        case (kind)
          0: begin
            core_wait(offset);
            pulse_core_reset(RESET_CYCLES);
          end
          1: begin
            hclk_wait(offset);
            pulse_fabric_reset(RESET_CYCLES);
          end
          default: begin
            hclk_wait(offset);
            fork
              pulse_core_reset(RESET_CYCLES);
              pulse_fabric_reset(RESET_CYCLES);
            join
          end
        endcase
        if (kind != 0) begin
          // the first access after hresetn is the resets run's case
          hclk_wait(4);
          reg_expect(REG_LOOKUP_DEPTH, 32'(DEPTH_RESET), '1, "LOOKUP_DEPTH after an 8-cycle hresetn");
          write_settings(40, 100);
          enable_traffic();
        end
        wait_status(STATUS_TRAFFIC, 1'b1, 64, $sformatf("reset kind %0d at offset %0d", kind, offset));
        if (offset % 4 == 3)
          check_settings_in_use("after an 8-cycle reset");
        count_before = count_mo;
        core_wait(160);
        if (count_mo == count_before)
          fail($sformatf("reset_min: no packet left on mo_ after reset kind %0d at offset %0d", kind, offset));
      end
    end
    crossing_cuts();
    drain(6000, "reset_min");
    check_counters("after the shortest resets", 0);
  endtask

  // Both resets released in the same instant restart both handshakes from idle, so a reset of
  // one domain k cycles later cuts the same phase of their first round trip (15 ns, about 22
  // core or 6 hclk cycles) in every repeat. The offsets span more than two round trips.
  task automatic crossing_cuts();
    longint count_before;
    int offsets;
    note("reset_min: cuts after both resets");
    for (int kind = 0; kind < 2; kind++) begin
      offsets = kind == 0 ? 56 : 16;
      for (int offset = 0; offset < offsets; offset++) begin
        #($urandom_range(2499, 0) * 0.001);
        hp_garbage = 1'b1;
        core_rst_n = 1'b0;
        assert_fabric_reset();
        #(RESET_CYCLES * 2.0 * hclk_half);
        core_rst_n = 1'b1;
        hresetn = 1'b1;
        if (kind == 0) begin
          core_wait(offset);
          pulse_core_reset(RESET_CYCLES);
        end else begin
          hclk_wait(offset);
          pulse_fabric_reset(RESET_CYCLES);
        end
        hclk_wait(4);
        reg_expect(REG_LOOKUP_DEPTH, 32'(DEPTH_RESET), '1, "LOOKUP_DEPTH after both resets and a cut");
        write_settings(40, 100);
        enable_traffic();
        wait_status(STATUS_TRAFFIC, 1'b1, 64, $sformatf("cut of kind %0d at offset %0d after both resets", kind, offset));
        if (offset % 4 == 3)
          check_settings_in_use("after a cut of the first handshakes");
        count_before = count_mo;
        core_wait(160);
        if (count_mo == count_before)
          fail($sformatf("reset_min: no packet left on mo_ after a cut of kind %0d at offset %0d after both resets", kind, offset));
      end
    end
  endtask

  // AHB-LITE
  // One transfer with the given control, expected to change nothing
  task automatic ahb_ignored(input logic select, input logic [1:0] trans, input logic [11:0] address);
    @(negedge hclk);
    hsel = select;
    htrans = trans;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h0000_0155;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("ahb: an IDLE, BUSY or unselected transfer got hreadyout %b, hresp %b", hreadyout, hresp));
  endtask

  // Back-to-back transfers, each address phase during the previous data phase
  task automatic ahb_pipelined(input logic [11:0] addresses[], input bit writes[], input logic [31:0] data[],
                               output logic [31:0] results[], input bit now = 1'b0, input bit update = 1'b1);
    results = new[addresses.size()];
    if (!now)
      @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addresses[0];
    hwrite = writes[0];
    hsize = 3'd2;
    foreach (addresses[i]) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("ahb: back-to-back transfer %0d to %03h got hreadyout %b, hresp %b", i, addresses[i], hreadyout, hresp));
      results[i] = hrdata;
      hwdata = data[i];
      if (i + 1 < addresses.size()) begin
        haddr = addresses[i + 1];
        hwrite = writes[i + 1];
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end
    end
    if (update)
      foreach (addresses[i])
        if (writes[i])
          registers.write(addresses[i], data[i]);
  endtask

  // The fabric-side registers as the model holds them
  task automatic check_written(string what);
    reg_expect(REG_ID, registers.read(REG_ID), '1, {"ID ", what});
    reg_expect(REG_CTRL, registers.read(REG_CTRL), '1, {"CTRL ", what});
    reg_expect(REG_LOOKUP_DEPTH, registers.read(REG_LOOKUP_DEPTH), '1, {"LOOKUP_DEPTH ", what});
    reg_expect(REG_CREDIT_LIMIT, registers.read(REG_CREDIT_LIMIT), '1, {"CREDIT_LIMIT ", what});
  endtask

  // TRAFFIC_EN 0, LOOKUP_DEPTH, CREDIT_LIMIT, one IDLE cycle and TRAFFIC_EN 1, with
  // data phases in hclk cycles 0, 1, 2 and 4. Each sequence starts a different number of
  // hclk cycles after the last, so that it meets the configuration handshake and
  // core_clk at another phase, and the new pair must be in use 70 hclk cycles later.
  task automatic quick_reconfiguration();
    int depths[] = '{145, 500, 16, 800, 1000, 200, 33, 700, 90, 384, 250, 600};
    int limits[] = '{794, 300, 40, 850, 1023, 150, 65, 740, 100, 666, 1023, 620};
    logic [31:0] results[];
    logic [31:0] depth_value;
    logic [31:0] limit_value;
    logic [31:0] error_value;
    int old_limit;
    int old_depth;
    int missed;
    note("ahb: TRAFFIC_EN 0, LOOKUP_DEPTH, CREDIT_LIMIT and TRAFFIC_EN 1 back to back");
    disable_traffic();
    write_settings(384, 666);
    enable_traffic();
    check_settings_in_use("before the back-to-back settings");
    missed = 0;
    foreach (depths[i]) begin
      hclk_wait(3 + (i * 5) % 12);
      old_limit = limit_now();
      old_depth = depth_now();
      ahb_pipelined('{REG_CTRL, REG_LOOKUP_DEPTH, REG_CREDIT_LIMIT}, '{1'b1, 1'b1, 1'b1},
                    '{32'd0, 32'(depths[i]), 32'(limits[i])}, results, 1'b0, 1'b0);
      ahb_pipelined('{REG_CTRL}, '{1'b1}, '{32'd1 << CTRL_TRAFFIC_EN}, results, 1'b0, 1'b0);
      registers.write(REG_CTRL, 32'd0);
      traffic_stopped();
      registers.write(REG_LOOKUP_DEPTH, 32'(depths[i]));
      registers.write(REG_CREDIT_LIMIT, 32'(limits[i]));
      settings_changing(old_limit, old_depth);
      registers.write(REG_CTRL, 32'd1 << CTRL_TRAFFIC_EN);
      traffic_allowed = 1'b1;
      credits_enabled = 1'b1;

      hclk_wait(70);
      reg_read(REG_DEPTH_IN_USE, depth_value);
      reg_read(REG_LIMIT_IN_USE, limit_value);
      reg_read(REG_ERROR, error_value);
      if (depth_value[9:0] != 10'(registers.depth_in_use()) || limit_value[9:0] != 10'(registers.limit_in_use())) begin
        fail($sformatf("ahb: sequence %0d wrote D %0d and LIMIT %0d, and 70 hclk cycles later DEPTH_IN_USE reads %0d and LIMIT_IN_USE %0d, expected %0d and %0d",
                       i + 1, depths[i], limits[i], depth_value[9:0], limit_value[9:0],
                       registers.depth_in_use(), registers.limit_in_use()));
        missed++;
      end
      if (error_value[ERROR_SETTINGS] !== registers.settings_error)
        fail($sformatf("ahb: ERROR[5] reads %b after sequence %0d, expected %b", error_value[ERROR_SETTINGS],
                       i + 1, registers.settings_error));
      check_written($sformatf("after back-to-back sequence %0d", i + 1));
    end
    if (missed != 0)
      note($sformatf("ahb: %0d of %0d back-to-back sequences left the old settings in use", missed, depths.size()));
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [11:0] addresses[];
    bit writes[];
    logic [31:0] data[];
    logic [31:0] results[];
    int depths[] = '{0, 16, 500, 867, 868, 100, 1023, 33};
    int limits[] = '{0, 40, 100, 898, 1023, 700, 1023, 65};

    check_written("after reset");
    reg_expect(REG_STATUS, 32'd0, '1, "STATUS after reset");
    reg_expect(REG_ERROR, 32'd0, '1, "ERROR after reset");
    reg_expect(REG_DEPTH_IN_USE, 32'(DEPTH_RESET), '1, "DEPTH_IN_USE after reset");
    reg_expect(REG_LIMIT_IN_USE, 32'(LIMIT_RESET), '1, "LIMIT_IN_USE after reset");
    for (logic [11:0] address = REG_HP_PACKETS; address <= REG_RESERVED; address += 4)
      reg_expect(address, 32'd0, '1, "counter after reset");

    // writable fields and clamping
    reg_write(REG_LOOKUP_DEPTH, 32'hFFFF_FFFF);
    reg_expect(REG_LOOKUP_DEPTH, 32'h0000_03FF, '1, "LOOKUP_DEPTH after writing all ones");
    reg_write(REG_CREDIT_LIMIT, 32'hFFFF_FFFF);
    reg_expect(REG_CREDIT_LIMIT, 32'h0000_03FF, '1, "CREDIT_LIMIT after writing all ones");
    check_settings_in_use("after all ones");
    foreach (depths[i]) begin
      write_settings(depths[i], limits[i]);
      check_settings_in_use($sformatf("after D %0d and LIMIT %0d", depths[i], limits[i]));
    end
    reg_write(REG_CTRL, 32'hFFFF_FFF8);
    reg_expect(REG_CTRL, 32'd0, '1, "CTRL after writing undefined bits");
    reg_write(REG_CTRL, 32'd1 << CTRL_COUNTER_CLEAR);
    reg_expect(REG_CTRL, 32'd0, '1, "CTRL after COUNTER_CLEAR");

    // read-only and unmapped addresses
    for (logic [11:0] address = REG_STATUS; address <= REG_RESERVED; address += 4)
      reg_write(address, 32'hA5A5_5A5A);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    check_settings_in_use("after writes to read-only registers");
    reg_expect(REG_STATUS, 32'd0, '1, "STATUS after a write");
    reg_expect(REG_ERROR, 32'd0, '1, "ERROR after a write");
    reg_expect(REG_CREDITS_RETURNED, 32'd0, '1, "CREDITS_RETURNED after a write");
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h040 : i == 1 ? 12'h044 : i == 2 ? 12'h100 : i == 3 ? 12'h800 : i == 4 ? 12'hFFC : 12'h7F0;
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'd0, '1, $sformatf("unmapped %03h", address));
    end
    check_written("after unmapped writes");

    // sizes and alignment other than 32-bit aligned get a two-cycle ERROR and no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_transfer(REG_LOOKUP_DEPTH, 1'b1, 32'd77, 3'(size), 1'b1, value);
      ahb_transfer(REG_ID, 1'b0, 32'd0, 3'(size), 1'b1, value);
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_transfer(REG_LOOKUP_DEPTH + 12'(offset), 1'b1, 32'd78, 3'd2, 1'b1, value);
      ahb_transfer(REG_CTRL + 12'(offset), 1'b1, 32'd1, 3'd2, 1'b1, value);
      ahb_transfer(REG_ID + 12'(offset), 1'b0, 32'd0, 3'd2, 1'b1, value);
    end
    check_written("after refused writes");

    // IDLE, BUSY and unselected transfers
    ahb_ignored(1'b1, 2'b00, REG_LOOKUP_DEPTH);
    ahb_ignored(1'b1, 2'b01, REG_LOOKUP_DEPTH);
    ahb_ignored(1'b0, 2'b10, REG_LOOKUP_DEPTH);
    ahb_ignored(1'b0, 2'b11, REG_CTRL);
    check_written("after ignored transfers");

    // back to back, a read right after a write of the same register
    addresses = '{REG_LOOKUP_DEPTH, REG_LOOKUP_DEPTH, REG_CREDIT_LIMIT, REG_ID, REG_CREDIT_LIMIT, REG_LOOKUP_DEPTH};
    writes = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
    data = '{32'd200, 32'd0, 32'd333, 32'd0, 32'd0, 32'd64};
    ahb_pipelined(addresses, writes, data, results);
    if (results[1] !== 32'd200 || results[3] !== ID_VALUE || results[4] !== 32'd333)
      fail($sformatf("ahb: back-to-back reads gave %0d, %08h, %0d, expected 200, %08h, 333",
                     results[1], results[3], results[4], ID_VALUE));
    reg_expect(REG_LOOKUP_DEPTH, 32'd64, '1, "LOOKUP_DEPTH after back-to-back writes");
    write_settings(DEPTH_RESET, LIMIT_RESET);

    // settings written in mid-traffic are ignored and flagged
    set_flows(parser_flows, 6);
    hairpin_flows = parser_flows;
    lookup_delay = DEPTH_RESET;
    lookup_share = 40;
    parser_auto = 1'b1;
    enable_traffic();
    core_wait(300);
    reg_write(REG_LOOKUP_DEPTH, 32'd300);
    reg_write(REG_CREDIT_LIMIT, 32'd40);
    reg_expect(REG_LOOKUP_DEPTH, 32'(DEPTH_RESET), '1, "LOOKUP_DEPTH written in mid-traffic");
    reg_expect(REG_CREDIT_LIMIT, 32'(LIMIT_RESET), '1, "CREDIT_LIMIT written in mid-traffic");
    check_settings_in_use("after writes in mid-traffic");
    reg_expect(REG_ERROR, 32'd1 << ERROR_SETTINGS, 32'h3F, "ERROR after writes in mid-traffic");
    core_wait(300);
    drain(6000, "ahb");
    check_counters("after the AHB-Lite run", 0);
    clear_counters();
    reg_expect(REG_ERROR, 32'd0, 32'h3F, "ERROR after COUNTER_CLEAR");
    for (logic [11:0] address = REG_HP_PACKETS; address <= REG_CREDITS_RETURNED; address += 4)
      reg_expect(address, 32'd0, '1, "counter after COUNTER_CLEAR");
    // the clear is taken once: traffic after it is counted in full
    parser_auto = 1'b1;
    lookup_share = 40;
    core_wait(600);
    drain(6000, "ahb after COUNTER_CLEAR");
    check_counters("counting again after COUNTER_CLEAR", 0);
    quick_reconfiguration();

    // hresetn: no transfer accepted while it is low
    disable_traffic();
    assert_fabric_reset();
    hclk_wait(3);
    ahb_transfer(REG_LOOKUP_DEPTH, 1'b1, 32'd99, 3'd2, 1'b0, value);
    ahb_transfer(REG_CTRL, 1'b1, 32'd1, 3'd2, 1'b0, value);
    hclk_wait(6);
    release_fabric_reset();
    hclk_wait(4);
    check_written("after hresetn");
    snapshot_wait();
    reg_expect(REG_STATUS, 32'd0, '1, "STATUS after hresetn");
  endtask

  // MEMORY BIST
  task automatic start_bist();
    bist_active = 1'b1;
    reg_write(REG_CTRL, (32'd1 << CTRL_BIST_START) | {31'd0, registers.traffic_en});
    bist_start_cycle = cycle;
    // March C- needs 2,560 operations, so the core cannot be done earlier
    fork
      begin
        wait (cycle >= bist_start_cycle + 2560 || !bist_active);
        if (bist_active) begin
          bist_active = 1'b0;
          if (registers.traffic_en) begin
            traffic_allowed = 1'b1;
            credits_enabled = 1'b1;
          end
        end
      end
    join_none
  endtask

  task automatic finish_bist(string what);
    while (bist_done !== 1'b1 && cycle - bist_start_cycle < 6000)
      hclk_wait(1);
    if (bist_done !== 1'b1)
      fail($sformatf("bist: bist_done did not rise within 6000 core cycles of the start (%s)", what));
    else if (cycle - bist_start_cycle < 2560)
      fail($sformatf("bist: done %0d core cycles after the start, too few for March C- over 256 words (%s)",
                     cycle - bist_start_cycle, what));
    else
      note($sformatf("bist: done %0d core cycles after the start (%s)", cycle - bist_start_cycle, what));
    if (bist_fail !== 1'b0)
      fail($sformatf("bist: bist_fail is %b with fault-free memories (%s)", bist_fail, what));
    snapshot_wait();
    reg_expect(REG_STATUS, 32'd1 << STATUS_BIST_DONE,
               (32'd1 << STATUS_BIST_RUN) | (32'd1 << STATUS_BIST_DONE) | (32'd1 << STATUS_BIST_FAIL),
               {"STATUS after BIST ", what});
  endtask

  task automatic test_bist();
    set_flows(parser_flows, 6);
    hairpin_flows = parser_flows;
    lookup_delay = DEPTH_RESET;
    length_mode = LENGTH_MIXED;

    // a first run, with traffic enabled while it runs
    parser_auto = 1'b1;
    start_bist();
    hclk_wait(40);
    reg_expect(REG_STATUS, 32'd1 << STATUS_BIST_RUN, (32'd1 << STATUS_BIST_RUN) | (32'd1 << STATUS_TRAFFIC),
               "STATUS while BIST runs");
    reg_write(REG_CTRL, 32'd1 << CTRL_TRAFFIC_EN);
    finish_bist("first run");
    lookup_share = 40;
    core_wait(1000);

    // refused after traffic was enabled
    reg_write(REG_CTRL, (32'd1 << CTRL_BIST_START) | (32'd1 << CTRL_TRAFFIC_EN));
    wait_status(STATUS_BIST_REFUSE, 1'b1, 64, "start after traffic");
    reg_expect(REG_STATUS, (32'd1 << STATUS_BIST_DONE) | (32'd1 << STATUS_TRAFFIC),
               (32'd1 << STATUS_BIST_RUN) | (32'd1 << STATUS_BIST_DONE) | (32'd1 << STATUS_TRAFFIC),
               "STATUS after a refused start");
    if (bist_done !== 1'b1)
      fail("bist: a refused start changed bist_done");
    core_wait(600);
    drain(6000, "bist refused");
    check_counters("after a refused BIST start", 0);

    // a core reset stops BIST
    disable_traffic();
    core_wait(100);
    pulse_core_reset(10);
    hclk_wait(3 * SNAPSHOT_HCLK);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist: bist_done or bist_fail did not fall after a core reset");
    start_bist();
    core_wait(1000);
    reg_expect(REG_STATUS, 32'd1 << STATUS_BIST_RUN, 32'd1 << STATUS_BIST_RUN, "STATUS while the second BIST runs");
    pulse_core_reset(10);
    bist_active = 1'b0;
    hclk_wait(3 * SNAPSHOT_HCLK);
    reg_expect(REG_STATUS, 32'd0, (32'd1 << STATUS_BIST_RUN) | (32'd1 << STATUS_BIST_DONE), "STATUS after a core reset during BIST");
    if (bist_done !== 1'b0)
      fail("bist: bist_done rose after BIST was stopped by a core reset");

    // a whole run again, then traffic over the cleared queues
    start_bist();
    finish_bist("after a core reset");
    enable_traffic();
    parser_auto = 1'b1;
    lookup_share = 40;
    core_wait(1000);
    drain(6000, "after BIST");
    check_counters("after BIST", 0);
  endtask

  // PROTOCOL ERRORS
  task automatic expect_error_bits(logic [5:0] bits, string what);
    drain(3000, what);
    snapshot_wait();
    reg_expect(REG_ERROR, 32'(bits), 32'h3F, {"ERROR after ", what});
    clear_counters();
    reg_expect(REG_ERROR, 32'd0, 32'h3F, {"ERROR cleared after ", what});
  endtask

  function automatic hra_packet length_error_packet(bit recirculated, logic [11:0] length);
    hra_packet packet;
    meta_t meta;
    meta = random_meta(recirculated, 32'($urandom()), MAX_LENGTH);
    meta.length = length;
    packet = build_packet(recirculated, meta);
    packet.translate();
    return packet;
  endfunction

  task automatic test_errors();
    hra_packet packet;
    int lengths[] = '{1, 2, 3, 4, 63, 64, 65, 127, 128, 129, 2047, 2048};
    enable_traffic();
    wait_credits(256, 1000);
    clear_counters();

    // lengths at the segment edges, no error
    foreach (lengths[i]) begin
      send_hairpin(make_packet(1'b1, 32'($urandom()), lengths[i]));
      send_new(make_packet(1'b0, 32'($urandom()), lengths[i]));
    end
    expect_error_bits(6'd0, "lengths at segment edges");

    // hairpin lengths out of range, taken as 2048 bytes
    send_hairpin(length_error_packet(1'b1, 12'd0));
    expect_error_bits(6'd1 << ERROR_HP_LENGTH, "a hairpin of length 0");
    send_hairpin(length_error_packet(1'b1, 12'd3000));
    send_hairpin(length_error_packet(1'b1, 12'd2049));
    expect_error_bits(6'd1 << ERROR_HP_LENGTH, "hairpins longer than 2048");

    // hairpin framing
    packet = make_packet(1'b1, 32'($urandom()), 4 * SEGMENT_BYTES - 10);
    packet.last[1] = 1'b1;
    packet.last[3] = 1'b0;
    send_hairpin(packet);
    expect_error_bits(6'd1 << ERROR_HP_FRAMING, "a hairpin with TLAST on the wrong segment");
    packet = make_packet(1'b1, 32'($urandom()), 3 * SEGMENT_BYTES - 42);
    packet.keep[2] = '1;
    packet.keep[0][5] = 1'b0;
    send_hairpin(packet);
    expect_error_bits(6'd1 << ERROR_HP_FRAMING, "a hairpin with TKEEP against its length");

    // new-traffic lengths and framing
    send_new(length_error_packet(1'b0, 12'd0));
    expect_error_bits(6'd1 << ERROR_NT_LENGTH, "new traffic of length 0");
    send_new(length_error_packet(1'b0, 12'd4095));
    expect_error_bits(6'd1 << ERROR_NT_LENGTH, "new traffic longer than 2048");
    packet = make_packet(1'b0, 32'($urandom()), 5 * SEGMENT_BYTES);
    foreach (packet.last[i])
      packet.last[i] = 1'b0;
    send_new(packet);
    packet = make_packet(1'b0, 32'($urandom()), 2 * SEGMENT_BYTES);
    foreach (packet.last[i])
      packet.last[i] = 1'b1;
    send_new(packet);
    expect_error_bits(6'd1 << ERROR_NT_FRAMING, "new traffic with TLAST against its length");
    packet = make_packet(1'b0, 32'($urandom()), SEGMENT_BYTES + 1);
    packet.keep[1] = 64'h3;
    send_new(packet);
    expect_error_bits(6'd1 << ERROR_NT_FRAMING, "new traffic with TKEEP against its length");

    // odd offsets on hp_ leave their checksum alone
    packet = checksum_packet(32'($urandom()), 1'b1, L4_NONE, 16'hDD2F, 16'hDD2F, 16'h0, 16'h0, 15, 36);
    expect_word(packet, 25, 16'hDD2F, "an IPv4 checksum behind an odd l3_offset");
    send_hairpin(packet);
    expect_error_bits(6'd1 << ERROR_ODD_OFFSET, "an odd l3_offset");
    packet = checksum_packet(32'($urandom()), 1'b1, L4_TCP, 16'hDD2F, 16'hDD2F, 16'hDD2F, 16'hDD2F, 14, 35);
    expect_word(packet, 24, 16'h0000, "an IPv4 checksum beside an odd l4_offset");
    expect_word(packet, 51, 16'hDD2F, "a TCP checksum behind an odd l4_offset");
    send_hairpin(packet);
    expect_error_bits(6'd1 << ERROR_ODD_OFFSET, "an odd l4_offset");

    // several at once, then a core reset clears ERROR
    send_hairpin(length_error_packet(1'b1, 12'd0));
    send_new(length_error_packet(1'b0, 12'd0));
    drain(3000, "errors before a core reset");
    snapshot_wait();
    reg_expect(REG_ERROR, (32'd1 << ERROR_HP_LENGTH) | (32'd1 << ERROR_NT_LENGTH), 32'h3F, "ERROR with two bits");
    pulse_core_reset(10);
    wait_status(STATUS_TRAFFIC, 1'b1, 64, "after a core reset in the errors run");
    snapshot_wait();
    reg_expect(REG_ERROR, 32'd0, 32'h3F, "ERROR after a core reset");
    check_counters("after the errors run", 0);
  endtask
