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
    note("order: a held SOP waits on the bypass packet of its flow while a long hairpin is ready");
    disable_traffic();
    pulse_core_reset(10);
    core_wait(8);
    enable_traffic();
    wait_credits(256, 800);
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
          first.departure > leader.departure))
      fail("order: the held packet did not wait at nt_ on the bypass packet of its flow, so the case did not arise");
    else if (window_segments < window_cycles)
      fail($sformatf("throughput: %0d idle cycles on mo_ from the other hairpin to the end of the held packet, while its SOP waited on the bypass packet of its flow",
                     window_cycles - window_segments));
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
