`timescale 1ns/1ps

module hopak_hra_tb;
  import hra_reference_pkg::*;
  import hra_bench_pkg::*;

  // CLOCKS AND RESETS
  realtime core_half = 0.34;
  realtime hclk_half = 1.25;
  realtime hclk_phase = 0.0;
  logic    core_clk = 1'b0;
  logic    hclk = 1'b0;
  logic    core_rst_n = 1'b0;
  logic    hresetn = 1'b0;

  // DUT PORTS
  logic         hp_tvalid = 1'b0;
  logic [511:0] hp_tdata = '0;
  logic [63:0]  hp_tkeep = '0;
  logic         hp_tlast = 1'b0;
  logic [95:0]  hp_tuser = '0;
  wire          hp_credit_valid;
  logic         nt_tvalid = 1'b0;
  wire          nt_tready;
  logic [511:0] nt_tdata = '0;
  logic [63:0]  nt_tkeep = '0;
  logic         nt_tlast = 1'b0;
  logic [95:0]  nt_tuser = '0;
  wire          mo_tvalid;
  logic         mo_tready = 1'b0;
  wire [511:0]  mo_tdata;
  wire [63:0]   mo_tkeep;
  wire          mo_tlast;
  wire [95:0]   mo_tuser;
  wire [10:0]   mo_tag;
  wire          mo_recirculated;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd0;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire [31:0]   hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          bist_done;
  wire          bist_fail;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire [15:0]   scan_out;

  // A single slave, so its own HREADYOUT is the bus HREADY
  assign hready = hreadyout;

  hopak_hra dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hp_tvalid       (hp_tvalid),
    .hp_tdata        (hp_tdata),
    .hp_tkeep        (hp_tkeep),
    .hp_tlast        (hp_tlast),
    .hp_tuser        (hp_tuser),
    .hp_credit_valid (hp_credit_valid),
    .nt_tvalid       (nt_tvalid),
    .nt_tready       (nt_tready),
    .nt_tdata        (nt_tdata),
    .nt_tkeep        (nt_tkeep),
    .nt_tlast        (nt_tlast),
    .nt_tuser        (nt_tuser),
    .mo_tvalid       (mo_tvalid),
    .mo_tready       (mo_tready),
    .mo_tdata        (mo_tdata),
    .mo_tkeep        (mo_tkeep),
    .mo_tlast        (mo_tlast),
    .mo_tuser        (mo_tuser),
    .mo_tag          (mo_tag),
    .mo_recirculated (mo_recirculated),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN CONTROL
  string   test_name = "workload";
  longint  max_cycles = 400000;
  int      watchdog_cycles = 6000;
  int      failure_cap = 25;

  // MODELS
  hra_order_model    order = new();
  hra_credit_model   credits = new();
  hra_register_model registers = new();

  // RESET EDGE COUNTS
  int core_up_edges = 0;        // posedges since core_rst_n rose
  int core_down_edges = 0;      // posedges since core_rst_n fell
  bit core_reset_acted = 1'b0;
  int fabric_up_edges = 0;
  int fabric_down_edges = 0;
  bit fabric_reset_acted = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_down_edges <= core_down_edges + 1;
      core_up_edges <= 0;
      core_reset_acted <= 1'b1;
    end else begin
      core_up_edges <= core_up_edges + 1;
      core_down_edges <= 0;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_down_edges <= fabric_down_edges + 1;
      fabric_up_edges <= 0;
      fabric_reset_acted <= 1'b1;
    end else begin
      fabric_up_edges <= fabric_up_edges + 1;
      fabric_down_edges <= 0;
    end
  end

  // ENVIRONMENT STATE
  longint cycle = 0;                 // negedges of core_clk
  longint mo_segments = 0;           // segments taken from mo_
  longint nt_stall_cycle = -1;       // last cycle in which the parser offered and nt_tready was 0
  longint progress_cycle = 0;
  longint last_credit_cycle = 0;
  bit     environment_in_reset = 1'b1;
  int unsigned next_id = 1;

  // traffic enable as the bench wrote it, with the time the core may take to follow
  bit      traffic_allowed = 1'b0;
  realtime traffic_grace_until = 0.0;
  realtime traffic_grace = 60.0;     // 24 hclk cycles
  bit      credits_enabled = 1'b0;   // traffic enabled since the last core reset
  bit      bist_active = 1'b0;
  longint  bist_start_cycle = 0;

  // settings in use, with the time the core may take to follow a change
  realtime settings_grace_until = 0.0;
  int      limit_high = LIMIT_RESET;
  int      depth_low = DEPTH_RESET;
  // The core takes new settings only once no held packet can be fenced behind a bypass packet
  // of its flow (interface, Registers). Until no new-traffic packet inside followed another of
  // its flow, either settings may be in use, and the grace runs on from then.
  bit      settings_wait_fence = 1'b0;

  // credits promised as the block may have seen them, cycle by cycle, for rule 3
  localparam int HISTORY = 8192;
  int      promise_history[HISTORY] = '{default: 0};

  // places that rule 4 counts as taken, as the block may have seen them at least, cycle by cycle,
  // in two parts: segments inside before those without a place are taken off, and the credits owed
  int      inside_history[HISTORY] = '{default: 0};
  int      owed_history[HISTORY] = '{default: 0};
  longint  nt_inside = 0;            // new-traffic segments taken at nt_ and not yet out on mo_
  longint  held_evidence[int unsigned];   // cycle by which a new-traffic SOP had moved on
  int unsigned awaiting_id[$];       // new-traffic SOPs not yet known to have moved on
  int      awaiting_count[$];        // segments taken at nt_ after each of them
  longint  nt_taken[int unsigned][$];     // cycle of each new-traffic segment at nt_
  longint  nt_emitted[int unsigned][$];   // and on mo_
  longint  nt_placed[int unsigned];       // last cycle in which a held packet may have held no place
  int      nt_unreserved = 14;       // bypass FIFO (11), input FIFO and key register

  // lookup stage model
  int          lookup_sync = 2;      // its reset synchronizer, one stage more when released late
  int          lookup_delay = 64;
  int          lookup_share = 0;     // percent of the segments on mo_ that come back
  logic [31:0] hairpin_flows[$];
  int          lookup_credits = 0;
  longint      pipe_time = 0;
  bit          lookup_stalled = 1'b0;
  longint      lookup_stall_cycles = 0;
  longint      seen_segments = 0;
  longint      returned_segments = 0;
  hra_return   returns[$];
  hra_return   receiving = null;
  hra_scheduled directed[$];
  hra_packet   hp_packet = null;
  int          hp_index = 0;
  bit          hp_garbage = 1'b0;
  hra_sent     hp_history[$];

  // parser model
  bit           parser_auto = 1'b0;
  int           parser_gap = 0;      // percent of cycles without a segment
  logic [31:0]  parser_flows[$];
  length_mode_t length_mode = LENGTH_MIXED;
  int           fixed_segments = 1;   // packet size in LENGTH_FIXED
  int           length_most = SEGMENT_BYTES;   // bytes, for LENGTH_UP_TO
  int           pattern_step = 0;
  hra_scheduled nt_queue[$];
  hra_packet    nt_packet = null;
  int           nt_index = 0;
  bit           nt_offered = 1'b0;

  // merged output
  int        mo_ready_percent = 100;
  bit        mo_hold = 1'b0;
  hra_packet outstanding[int unsigned];
  hra_packet mo_packet = null;
  int        mo_index = 0;
  int        mo_skip = 0;
  bit        mo_waiting = 1'b0;
  logic [511:0] held_tdata = '0;
  logic [63:0]  held_tkeep = '0;
  logic [95:0]  held_tuser = '0;
  logic [10:0]  held_tag = '0;
  logic         held_tlast = 1'b0;
  logic         held_recirculated = 1'b0;
  longint    previous_mo_sop = 0;

  // counts since the last core reset or counter clear
  longint count_hp = 0;
  longint count_nt = 0;
  longint count_mo = 0;
  longint count_held = 0;
  longint count_credits = 0;

  // throughput window
  bit     window_on = 1'b0;
  longint window_cycles = 0;
  longint window_segments = 0;
  longint window_recirculated = 0;
  int     window_idle_notes = 0;
  bit     full_rate = 1'b0;           // every cycle of the window must carry a segment

  // FINISH
  function automatic void finish_run();
    quiet = 1'b1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures in %s)", failures, test_name);
    $finish;
  endfunction

  always @(negedge core_clk) begin
    if (failures >= failure_cap) begin
      $display("too many failures, stopping");
      finish_run();
    end
  end

  // PACKET MAKING
  function automatic int pick_length();
    int segments;
    int choice;
    case (length_mode)
      LENGTH_LONG:   return MAX_LENGTH;
      LENGTH_SHORT:  segments = $urandom_range(4, 1);
      LENGTH_FIXED:  return (fixed_segments - 1) * SEGMENT_BYTES + $urandom_range(SEGMENT_BYTES, 1);
      LENGTH_UP_TO:  return $urandom_range(length_most, 1);
      // every length, with about one packet in seven of one segment
      LENGTH_ANY:    return $urandom_range(99) < 15 ? $urandom_range(SEGMENT_BYTES, 1) : $urandom_range(MAX_LENGTH, SEGMENT_BYTES + 1);
      LENGTH_PATTERN: begin
        // eight one-segment packets, then a whole one, every other round; mixed in between
        pattern_step = (pattern_step + 1) % 18;
        if (pattern_step < 8) return SEGMENT_BYTES;
        if (pattern_step == 8) return MAX_LENGTH;
        choice = $urandom_range(99);
        segments = choice < 40 ? 1 : choice < 70 ? $urandom_range(8, 2) : $urandom_range(32, 9);
      end
      default: begin
        choice = $urandom_range(99);
        segments = choice < 35 ? 1 : choice < 65 ? $urandom_range(8, 2) : $urandom_range(32, 9);
      end
    endcase
    return (segments - 1) * SEGMENT_BYTES + $urandom_range(SEGMENT_BYTES, segments == 1 ? 4 : 1);
  endfunction

  function automatic meta_t random_meta(bit recirculated, logic [31:0] flow, int length);
    meta_t meta;
    int l3;
    int l4;
    int kind;
    meta = '0;
    meta.flow_hash = flow;
    meta.length = 12'(length);
    meta.realm = recirculated ? 3'($urandom_range(7, 1)) : 3'($urandom_range(7));
    l3 = 2 * $urandom_range(31, 0);
    l4 = l3 + 20 + 2 * $urandom_range(20);
    meta.l3_offset = 6'(l3);
    meta.l4_offset = 8'(l4);
    meta.ipv4 = length >= l3 + 20 && $urandom_range(9) < 8;
    kind = $urandom_range(3);
    if (kind == int'(L4_TCP) && length < l4 + 20) kind = int'(L4_NONE);
    if (kind == int'(L4_UDP) && length < l4 + 8) kind = int'(L4_NONE);
    meta.l4_kind = 2'(kind);
    meta.ip_delta = 16'($urandom());
    meta.l4_delta = 16'($urandom());
    return meta;
  endfunction

  function automatic hra_packet build_packet(bit recirculated, meta_t meta);
    hra_packet packet;
    packet = new(next_id, recirculated, meta);
    next_id++;
    packet.fill_random();
    packet.stamp_id();
    return packet;
  endfunction

  // Checksum fields get zero and all-ones now and then
  function automatic logic [15:0] random_checksum();
    int choice;
    choice = $urandom_range(15);
    if (choice == 0) return 16'h0000;
    if (choice == 1) return 16'hFFFF;
    return 16'($urandom());
  endfunction

  function automatic hra_packet make_packet(bit recirculated, logic [31:0] flow, int length);
    hra_packet packet;
    packet = build_packet(recirculated, random_meta(recirculated, flow, length));
    if (packet.meta.ipv4)
      packet.set_word(int'(packet.meta.l3_offset) + 10, random_checksum());
    if (packet.l4_field() >= 0 && packet.word_inside(packet.l4_field()))
      packet.set_word(packet.l4_field(), random_checksum());
    packet.translate();
    return packet;
  endfunction

  function automatic logic [31:0] pick_flow(ref logic [31:0] flows[$]);
    if (flows.size() == 0)
      return 32'($urandom());
    return flows[$urandom_range(flows.size() - 1)];
  endfunction

  // TRAFFIC ENABLE BOOKKEEPING
  function automatic bit traffic_may_run();
    return traffic_allowed || $realtime < traffic_grace_until;
  endfunction

  function automatic void traffic_stopped();
    if (traffic_allowed)
      traffic_grace_until = $realtime + traffic_grace;
    traffic_allowed = 1'b0;
  endfunction

  // CORE-SIDE ENVIRONMENT, ONE STEP PER CYCLE
  // Outputs are read and inputs driven at the falling edge, so every handshake is
  // decided here for the next rising edge.
  always @(negedge core_clk) core_step();

  function automatic void environment_reset();
    outstanding.delete();
    order.flush();
    credits.reset();
    returns.delete();
    receiving = null;
    hp_packet = null;
    hp_index = 0;
    hp_history.delete();
    lookup_credits = 0;
    lookup_stalled = 1'b0;
    seen_segments = 0;
    returned_segments = 0;
    nt_packet = null;
    nt_index = 0;
    nt_offered = 1'b0;
    mo_packet = null;
    mo_index = 0;
    mo_skip = 0;
    mo_waiting = 1'b0;
    previous_mo_sop = cycle;
    count_hp = 0;
    count_nt = 0;
    count_mo = 0;
    count_held = 0;
    count_credits = 0;
    order.held = 0;
    order.bypassed = 0;
    nt_inside = 0;
    held_evidence.delete();
    nt_taken.delete();
    nt_emitted.delete();
    nt_placed.delete();
    awaiting_id.delete();
    awaiting_count.delete();
  endfunction

  function automatic void drive_hp_idle();
    hp_tvalid = hp_garbage;
    hp_tdata = {16{32'(cycle) ^ 32'h5A5A_0F0F}};
    hp_tkeep = {2{32'(cycle)}};
    hp_tlast = cycle[0];
    hp_tuser = {3{32'(cycle) ^ 32'hC3C3_3C3C}};
  endfunction

  function automatic void drive_nt_idle();
    nt_tvalid = 1'b0;
    nt_tdata = {16{32'(cycle) ^ 32'h0F0F_A5A5}};
    nt_tkeep = {2{~32'(cycle)}};
    nt_tlast = cycle[1];
    nt_tuser = {3{32'(cycle) ^ 32'h3C3C_C3C3}};
  endfunction

  function automatic void core_step();
    bit lookup_active;
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("the run did not finish within %0d core cycles", max_cycles));
      finish_run();
    end

    if (!core_rst_n || core_up_edges == 0) begin
      if (core_reset_acted && core_down_edges >= 2 &&
          (mo_tvalid !== 1'b0 || nt_tready !== 1'b0 || hp_credit_valid !== 1'b0))
        fail($sformatf("reset: mo_tvalid %b, nt_tready %b, hp_credit_valid %b while core_rst_n is low",
                       mo_tvalid, nt_tready, hp_credit_valid));
      if (!environment_in_reset)
        environment_reset();
      environment_in_reset = 1'b1;
      credits_enabled = registers.traffic_en;
      drive_hp_idle();
      // the parser offers a packet from the first cycle after the pin rises
      if (core_rst_n === 1'b1)
        parser_drive(1'b0);
      else
        drive_nt_idle();
      mo_tready = 1'b1;
      order.record(cycle, 1'b0, 1'b0);
      promise_history[cycle % HISTORY] = 0;
      inside_history[cycle % HISTORY] = 0;
      owed_history[cycle % HISTORY] = 0;
      progress_cycle = cycle;
      return;
    end
    environment_in_reset = 1'b0;

    if ($isunknown({mo_tvalid, nt_tready, hp_credit_valid}))
      fail($sformatf("unknown control output after reset: mo_tvalid %b, nt_tready %b, hp_credit_valid %b",
                     mo_tvalid, nt_tready, hp_credit_valid));

    lookup_active = core_up_edges >= lookup_sync;
    if (core_up_edges >= 2)
      hp_garbage = 1'b0;
    if (core_up_edges <= 1 && nt_tready === 1'b1)
      fail("reset: nt_tready is 1 before the core reset has ended");

    lookup_drive(lookup_active);

    if (hp_credit_valid === 1'b1) begin
      progress_cycle = cycle;
      if (core_up_edges <= QUIET_CYCLES)
        fail($sformatf("credit: hp_credit_valid in cycle %0d after the core reset ended (none in the first %0d)",
                       core_up_edges, QUIET_CYCLES));
      else if (!lookup_active)
        fail("credit: hp_credit_valid while the lookup stage was still in reset, so the credit is lost");
      if (!credits_enabled)
        fail("credit: hp_credit_valid before traffic was enabled since the core reset");
      if (bist_active)
        fail("credit: hp_credit_valid while BIST runs");
      lookup_credits++;
      count_credits++;
      last_credit_cycle = cycle;
      credits.limit = limit_now();
      credits.credit();
    end

    // once disabled, only the rest of a packet already started is taken
    if (nt_tready === 1'b1 && nt_index == 0 && (!traffic_may_run() || bist_active))
      fail("nt_: nt_tready is 1 between packets while traffic is disabled");

    mo_step();
    parser_drive(1'b1);

    credits.check_room();
    // without an offer on nt_ a stall there cannot be seen, so it counts as one
    order.record(cycle, credits.tight(), nt_stall_cycle == cycle || nt_tvalid !== 1'b1);
    promise_history[cycle % HISTORY] = credits.promised + recent_hairpins(3);
    inside_history[cycle % HISTORY] = credits.hairpin_inside + int'(nt_inside) - recent_hairpins(4) - credits.read_slack;
    owed_history[cycle % HISTORY] = credits.promised > depth_now() + MAX_SEGMENTS ? credits.promised : depth_now() + MAX_SEGMENTS;
    if (settings_wait_fence && !fence_may_stand()) begin
      settings_wait_fence = 1'b0;
      settings_grace_until = $realtime + traffic_grace;
    end
    if (cycle % 32 == 0)
      prune_records();
    if (!lookup_stalled)
      pipe_time++;
    else
      lookup_stall_cycles++;
    if (window_on) begin
      window_cycles++;
      if (mo_tvalid !== 1'b1 && window_idle_notes < 6) begin
        window_idle_notes++;
        note($sformatf("idle output in cycle %0d: %0d packets inside (%0d hairpin segments), %0d credits held, nt_tready %b, mo_packet %s",
                       cycle, outstanding.num(), credits.hairpin_inside, lookup_credits, nt_tready,
                       mo_packet == null ? "none" : "open"));
      end
    end

    if (mo_hold)
      progress_cycle = cycle;
    if (cycle - progress_cycle > watchdog_cycles && work_pending()) begin
      fail($sformatf("watchdog: no progress for %0d cycles with %0d packets inside, %0d returns and %0d directed hairpins waiting, %0d credits held",
                     watchdog_cycles, outstanding.num(), returns.size(), directed.size(), lookup_credits));
      finish_run();
    end
  endfunction

  function automatic bit work_pending();
    return outstanding.num() != 0 || returns.size() != 0 || hp_packet != null || mo_packet != null ||
           (directed.size() != 0 && credits_enabled && !bist_active) ||
           ((nt_packet != null || nt_queue.size() != 0) && traffic_may_run() && !bist_active);
  endfunction

  // LOOKUP STAGE
  function automatic void drive_hp_segment();
    hp_tvalid = 1'b1;
    hp_tdata = hp_packet.data[hp_index];
    hp_tkeep = hp_packet.keep[hp_index];
    hp_tlast = hp_packet.last[hp_index];
    hp_tuser = hp_packet.meta;
    hp_index++;
    if (hp_index == hp_packet.segments())
      hp_packet = null;
  endfunction

  function automatic void start_hairpin(hra_packet packet);
    hra_sent sent;
    hp_packet = packet;
    hp_index = 0;
    lookup_credits -= packet.segments();
    credits.hairpin_sop(packet.segments());
    sent = new(cycle, packet.segments());
    hp_history.push_back(sent);
    while (hp_history.size() > 64)
      void'(hp_history.pop_front());
    outstanding[packet.id] = packet;
    order.arrive(packet, cycle, mo_segments);
    count_hp++;
    progress_cycle = cycle;
    drive_hp_segment();
  endfunction

  function automatic void lookup_drive(bit active);
    hra_return head;
    if (hp_packet != null) begin
      drive_hp_segment();
      return;
    end
    drive_hp_idle();
    if (!active)
      return;
    if (returns.size() != 0 && returns[0].due <= pipe_time) begin
      head = returns[0];
      if (lookup_credits >= head.segments) begin
        void'(returns.pop_front());
        start_hairpin(make_packet(1'b1, pick_flow(hairpin_flows), head.bytes));
      end
    end else if (directed.size() != 0 && directed[0].earliest <= cycle &&
                 lookup_credits >= directed[0].packet.segments()) begin
      start_hairpin(directed.pop_front().packet);
    end
  endfunction

  // Waits only with the whole packet taken from mo_, as the integration rules require
  function automatic bit lookup_must_wait();
    if (returns.size() == 0 || hp_packet != null)
      return 1'b0;
    return returns[0].due <= pipe_time && lookup_credits < returns[0].segments &&
           returns[0].received >= returns[0].segments;
  endfunction

  function automatic void lookup_take(hra_packet packet, bit sop);
    if (sop) begin
      receiving = null;
      seen_segments += packet.segments();
      if (lookup_share > 0 && credits_enabled && !bist_active &&
          returned_segments * 100 < longint'(lookup_share) * seen_segments) begin
        returned_segments += packet.segments();
        receiving = new(pipe_time + lookup_delay, packet.segments(), packet.bytes());
        returns.push_back(receiving);
      end
    end else if (receiving != null) begin
      receiving.received++;
    end
  endfunction

  // MERGED OUTPUT
  function automatic void mo_step();
    bit ready;
    lookup_stalled = lookup_must_wait();
    ready = !mo_hold && !lookup_stalled &&
            (mo_ready_percent >= 100 || $urandom_range(99) < mo_ready_percent);
    mo_tready = ready;

    if (mo_waiting && (mo_tvalid !== 1'b1 || mo_tdata !== held_tdata || mo_tkeep !== held_tkeep ||
                       mo_tuser !== held_tuser || mo_tlast !== held_tlast || mo_tag !== held_tag ||
                       mo_recirculated !== held_recirculated))
      fail("mo_: a segment changed or was withdrawn before mo_tready took it");
    mo_waiting = mo_tvalid === 1'b1 && !ready;
    held_tdata = mo_tdata;
    held_tkeep = mo_tkeep;
    held_tuser = mo_tuser;
    held_tlast = mo_tlast;
    held_tag = mo_tag;
    held_recirculated = mo_recirculated;

    if (mo_tvalid === 1'b1 && ready) begin
      mo_accept();
      mo_segments++;
    end
  endfunction

  function automatic hra_packet find_packet();
    meta_t meta;
    int unsigned id;
    int bytes;
    meta = mo_tuser;
    bytes = effective_length(meta.length);
    for (int i = 0; i < 4; i++)
      id[8*i +: 8] = mo_tdata[8*i +: 8];
    if (bytes >= 4)
      return outstanding.exists(id) ? outstanding[id] : null;
    foreach (outstanding[key]) begin
      hra_packet candidate;
      bit match;
      candidate = outstanding[key];
      match = candidate.meta.flow_hash == meta.flow_hash && candidate.bytes() == bytes;
      for (int i = 0; i < bytes; i++)
        if (candidate.id[8*i +: 8] != id[8*i +: 8])
          match = 1'b0;
      if (match)
        return candidate;
    end
    return null;
  endfunction

  function automatic int recent_hairpins(int cycles);
    int segments;
    segments = 0;
    foreach (hp_history[i])
      if (hp_history[i].cycle + cycles >= cycle)
        segments += hp_history[i].segments;
    return segments;
  endfunction

  // Rule 3, seen from the ports: at some cycle between the packet's arrival (or the
  // previous SOP on mo_) and its own SOP, the credits held plus the hairpins just
  // sent, which the block may not have counted yet, covered D + L.
  function automatic void check_bypass_credits(hra_packet packet);
    longint first;
    int best;
    first = previous_mo_sop - 12;
    if (packet.arrival > first)
      first = packet.arrival;
    if (cycle - first >= HISTORY)
      first = cycle - HISTORY + 1;
    best = -1;
    for (longint c = first; c <= cycle; c++)
      if (promise_history[c % HISTORY] > best)
        best = promise_history[c % HISTORY];
    if (best < depth_now() + packet.segments())
      fail($sformatf("credit: bypass %s started with at most %0d credits promised since cycle %0d, below D + L = %0d (rule 3)",
                     packet.describe(), best, first, depth_now() + packet.segments()));
  endfunction

  // Rule 4 asks free >= R + L + max(0, D + 32 - promised), which is
  // reserved + max(promised, D + 32) <= 1024 - R - L. The bound below never exceeds the
  // block's own left-hand side: hairpins it has not counted yet, segments in the read
  // pipeline and new traffic that holds no place are taken off.
  function automatic int places_taken(longint c, int unplaced);
    int reserved_low;
    reserved_low = inside_history[c % HISTORY] - (unplaced < nt_unreserved ? unplaced : nt_unreserved);
    if (reserved_low < 0)
      reserved_low = 0;
    return reserved_low + owed_history[c % HISTORY];
  endfunction

  // New-traffic segments inside in each cycle of a window that may hold no place: those of
  // packets that left through the bypass or have not left yet, and those of held packets until
  // they were placed. The block has at most 14 such segments, which caps the count.
  function automatic void count_unplaced(longint first, longint last, ref int unplaced[]);
    unplaced = new[last - first + 2];
    foreach (unplaced[i])
      unplaced[i] = 0;
    foreach (nt_taken[id]) begin
      longint taken[$];
      longint emitted[$];
      longint placed;
      taken = nt_taken[id];
      if (nt_emitted.exists(id))
        emitted = nt_emitted[id];
      placed = nt_placed.exists(id) ? nt_placed[id] : last;
      foreach (taken[i]) begin
        longint low;
        longint high;
        low = taken[i] > first ? taken[i] : first;
        high = i < emitted.size() ? emitted[i] - 1 : last;
        if (high > placed) high = placed;
        if (high > last) high = last;
        if (low <= high) begin
          unplaced[low - first]++;
          unplaced[high - first + 1]--;
        end
      end
    end
    for (int i = 1; i < unplaced.size(); i++)
      unplaced[i] += unplaced[i - 1];
  endfunction

  // A held packet reaches reserved a cycle after its admission, which came by the cycle in
  // which its SOP was known to have moved on, or by its SOP on mo_ at the latest
  function automatic void mark_placed(hra_packet packet);
    longint admitted;
    admitted = cycle;
    if (held_evidence.exists(packet.id) && held_evidence[packet.id] < admitted)
      admitted = held_evidence[packet.id];
    nt_placed[packet.id] = admitted + 1;
  endfunction

  // A finished packet is kept while a window still waiting for its check may reach back to it
  function automatic void prune_records();
    longint oldest;
    int unsigned finished[$];
    oldest = cycle;
    foreach (outstanding[id])
      if (!outstanding[id].recirculated && outstanding[id].departure < 0 && outstanding[id].arrival < oldest)
        oldest = outstanding[id].arrival;
    foreach (nt_taken[id])
      if (!outstanding.exists(id) && nt_emitted.exists(id) && nt_emitted[id].size() == nt_taken[id].size() &&
          nt_emitted[id][$] < oldest)
        finished.push_back(id);
    foreach (finished[i]) begin
      nt_taken.delete(finished[i]);
      nt_emitted.delete(finished[i]);
      nt_placed.delete(finished[i]);
    end
  endfunction

  // A held packet was admitted in some cycle from its SOP to the cycle by which its SOP had
  // moved on, and rule 4 must have allowed it there.
  function automatic void check_held_admission(hra_packet packet);
    longint last;
    bit allowed;
    int unplaced[];
    if (!held_evidence.exists(packet.id))
      return;
    last = held_evidence[packet.id];
    held_evidence.delete(packet.id);
    if (last - packet.arrival >= HISTORY - 2 || cycle - packet.arrival >= HISTORY - 2)
      return;
    count_unplaced(packet.arrival - 1, last, unplaced);
    allowed = 1'b0;
    for (longint c = packet.arrival - 1; c <= last; c++)
      if (places_taken(c, unplaced[c - packet.arrival + 1]) + HELD_BACK + packet.segments() <= BUFFER_SEGMENTS)
        allowed = 1'b1;
    if (!allowed)
      fail($sformatf("credit: held %s was admitted between cycles %0d and %0d, while at least %0d places were reserved or still owed as credits (rule 4 needs at most %0d)",
                     packet.describe(), packet.arrival, last, places_taken(last, unplaced[last - packet.arrival + 1]),
                     BUFFER_SEGMENTS - HELD_BACK - packet.segments()));
  endfunction

  function automatic bit settings_in_grace();
    return settings_wait_fence || $realtime < settings_grace_until;
  endfunction

  function automatic int limit_now();
    return settings_in_grace() && limit_high > registers.limit_in_use() ? limit_high : registers.limit_in_use();
  endfunction

  function automatic int depth_now();
    return settings_in_grace() && depth_low < registers.depth_in_use() ? depth_low : registers.depth_in_use();
  endfunction

  // A held packet may wait fenced, or a SOP may wait at the key register on its flow's bypass
  // packet, only while a new-traffic packet inside arrived behind another of its flow.
  function automatic bit fence_may_stand();
    foreach (outstanding[id])
      if (!outstanding[id].recirculated && outstanding[id].bypass_busy)
        return 1'b1;
    return 1'b0;
  endfunction

  // The old settings may stay in use until the change has crossed
  function automatic void settings_changing(int old_limit, int old_depth);
    if (!settings_in_grace()) begin
      limit_high = old_limit;
      depth_low = old_depth;
    end
    if (old_limit > limit_high) limit_high = old_limit;
    if (old_depth < depth_low) depth_low = old_depth;
    settings_grace_until = $realtime + traffic_grace;
    settings_wait_fence = 1'b1;
  endfunction

  function automatic void mo_accept();
    hra_packet packet;
    meta_t expected_meta;
    segment_t mask;
    progress_cycle = cycle;
    if (window_on) begin
      window_segments++;
      if (mo_recirculated === 1'b1)
        window_recirculated++;
    end

    if (mo_skip > 0) begin
      mo_skip--;
      return;
    end

    if (mo_packet == null) begin
      packet = find_packet();
      if (packet == null) begin
        fail($sformatf("mo_: SOP of an unknown packet (id bytes %08h, tuser %024h, tag %0d)",
                       mo_tdata[31:0], mo_tuser, mo_tag));
        mo_skip = segments_for(mo_tuser[43:32]) - 1;
        return;
      end
      mo_packet = packet;
      mo_index = 0;
      if (mo_recirculated !== packet.recirculated)
        fail($sformatf("mo_: %s left with mo_recirculated %b", packet.describe(), mo_recirculated));
      if (order.depart(packet, int'(mo_tag), cycle, mo_segments)) begin
        if (!packet.recirculated) begin
          count_held++;
          mark_placed(packet);
          check_held_admission(packet);
        end
      end else begin
        check_bypass_credits(packet);
        held_evidence.delete(packet.id);
      end
      previous_mo_sop = cycle;
      count_mo++;
      lookup_take(packet, 1'b1);
    end else begin
      lookup_take(mo_packet, 1'b0);
    end

    packet = mo_packet;
    expected_meta = packet.expected_meta();
    if (mo_tuser !== expected_meta)
      fail($sformatf("mo_: %s segment %0d has tuser %024h, expected %024h",
                     packet.describe(), mo_index, mo_tuser, expected_meta));
    if (mo_tkeep !== keep_for(packet.meta.length, mo_index))
      fail($sformatf("mo_: %s segment %0d has tkeep %016h, expected %016h",
                     packet.describe(), mo_index, mo_tkeep, keep_for(packet.meta.length, mo_index)));
    if (mo_tlast !== last_for(packet.meta.length, mo_index))
      fail($sformatf("mo_: %s segment %0d has tlast %b", packet.describe(), mo_index, mo_tlast));
    mask = byte_mask(keep_for(packet.meta.length, mo_index));
    if ((mo_tdata & mask) !== (packet.expected[mo_index] & mask))
      fail($sformatf("mo_: %s segment %0d data differs: got %0128h expected %0128h", packet.describe(),
                     mo_index, mo_tdata & mask, packet.expected[mo_index] & mask));
    if (mo_index > 0 && (mo_tag !== 11'(packet.tag) || mo_recirculated !== packet.recirculated))
      fail($sformatf("mo_: %s segment %0d changed mo_tag or mo_recirculated", packet.describe(), mo_index));

    credits.emitted(packet.recirculated);
    if (!packet.recirculated) begin
      nt_inside--;
      nt_emitted[packet.id].push_back(cycle);
    end
    packet.emitted++;
    mo_index++;
    if (mo_index == packet.segments()) begin
      order.finish(packet, cycle);
      outstanding.delete(packet.id);
      mo_packet = null;
    end
  endfunction

  // PARSER
  function automatic void drive_nt_segment();
    nt_tvalid = 1'b1;
    nt_tdata = nt_packet.data[nt_index];
    nt_tkeep = nt_packet.keep[nt_index];
    nt_tlast = nt_packet.last[nt_index];
    nt_tuser = nt_packet.meta;
  endfunction

  function automatic void parser_drive(bit active);
    if (nt_packet == null) begin
      if (nt_queue.size() != 0 && nt_queue[0].earliest <= cycle) begin
        nt_packet = nt_queue.pop_front().packet;
        nt_index = 0;
      end else if (parser_auto && nt_queue.size() == 0) begin
        nt_packet = make_packet(1'b0, pick_flow(parser_flows), pick_length());
        nt_index = 0;
      end
    end
    if (nt_packet == null || (!nt_offered && parser_gap > 0 && $urandom_range(99) < parser_gap)) begin
      drive_nt_idle();
      return;
    end
    drive_nt_segment();
    nt_offered = 1'b1;
    if (active && nt_tready !== 1'b1)
      nt_stall_cycle = cycle;
    if (active && nt_tready === 1'b1) begin
      nt_offered = 1'b0;
      progress_cycle = cycle;
      if (nt_index == 0) begin
        outstanding[nt_packet.id] = nt_packet;
        order.arrive(nt_packet, cycle, mo_segments);
        credits.new_traffic_sop(nt_packet.segments());
        count_nt++;
      end
      nt_inside++;
      nt_taken[nt_packet.id].push_back(cycle);
      // The input FIFO holds two segments behind the key register, so the third segment
      // after a SOP is taken only once that SOP has moved on.
      foreach (awaiting_count[i]) begin
        awaiting_count[i]++;
        if (awaiting_count[i] == 3)
          held_evidence[awaiting_id[i]] = cycle;
      end
      while (awaiting_count.size() != 0 && awaiting_count[0] >= 3) begin
        void'(awaiting_id.pop_front());
        void'(awaiting_count.pop_front());
      end
      if (nt_index == 0) begin
        awaiting_id.push_back(nt_packet.id);
        awaiting_count.push_back(0);
      end
      nt_index++;
      if (nt_index == nt_packet.segments())
        nt_packet = null;
    end
  endfunction

  // FABRIC-SIDE CHECKS
  always @(negedge hclk) begin
    if (!hresetn && fabric_reset_acted && fabric_down_edges >= 2) begin
      if (hreadyout !== 1'b1)
        fail("ahb: hreadyout is not 1 while hresetn is low");
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail("bist: bist_done or bist_fail is not 0 while hresetn is low");
    end else if (hresetn && fabric_reset_acted && $isunknown({hreadyout, hresp, bist_done, bist_fail})) begin
      fail("unknown AHB-Lite or BIST output after reset");
    end
  end

  // WAITING
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic hclk_wait(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic snapshot_wait();
    hclk_wait(2 * SNAPSHOT_HCLK + 8);
  endtask

  // AHB-LITE MASTER
  // One transfer at a time: address phase, then the data phase until HREADY.
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                              input logic [2:0] size, input bit expect_error, output logic [31:0] rdata,
                              input bit now = 1'b0);
    int waits;
    bit error_seen;
    if (!now)
      @(negedge hclk);
    while (hreadyout !== 1'b1 && hresetn)
      @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;
    waits = 0;
    error_seen = 1'b0;
    while (hreadyout !== 1'b1 && waits < 64) begin
      if (hresp === 1'b1)
        error_seen = 1'b1;
      else if (!expect_error)
        fail($sformatf("ahb: wait state on an access to %03h (every access is zero-wait)", address));
      waits++;
      @(negedge hclk);
    end
    rdata = hrdata;
    if (waits >= 64)
      fail($sformatf("ahb: access to %03h never completed", address));
    if (expect_error) begin
      if (!(error_seen && waits == 1 && hresp === 1'b1))
        fail($sformatf("ahb: %s of %03h size %0d: expected a two-cycle ERROR response, got %0d wait cycles, hresp %b",
                       write ? "write" : "read", address, size, waits, hresp));
    end else if (hresp !== 1'b0) begin
      fail($sformatf("ahb: %s of %03h got an ERROR response", write ? "write" : "read", address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input bit now = 1'b0);
    ahb_transfer(address, 1'b0, '0, 3'd2, 1'b0, value, now);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input bit now = 1'b0);
    logic [31:0] unused;
    int old_limit;
    int old_depth;
    old_limit = limit_now();
    old_depth = depth_now();
    ahb_transfer(address, 1'b1, value, 3'd2, 1'b0, unused, now);
    if (!hresetn || fabric_up_edges < 2)
      return;
    registers.write(address, value);
    if (address == REG_CTRL) begin
      if (value[CTRL_TRAFFIC_EN] && !bist_active) begin
        traffic_allowed = 1'b1;
        credits_enabled = 1'b1;
      end else if (!value[CTRL_TRAFFIC_EN]) begin
        traffic_stopped();
      end
    end
    if (address == REG_LOOKUP_DEPTH || address == REG_CREDIT_LIMIT)
      settings_changing(old_limit, old_depth);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %s (%03h) reads %08h, expected %08h under mask %08h",
                     what, address, value, expected, mask));
  endtask

  // Polls a status bit until it takes the value or the time runs out
  task automatic wait_status(input int bit_index, input bit value, input int max_hclk, input string what);
    logic [31:0] status;
    realtime limit;
    limit = $realtime + max_hclk * 2.0 * hclk_half;
    do begin
      reg_read(REG_STATUS, status);
    end while (status[bit_index] !== value && $realtime < limit);
    if (status[bit_index] !== value)
      fail($sformatf("status: STATUS[%0d] did not become %0d within %0d hclk cycles (%s)",
                     bit_index, value, max_hclk, what));
  endtask

  task automatic enable_traffic();
    reg_write(REG_CTRL, 32'd1 << CTRL_TRAFFIC_EN);
  endtask

  task automatic disable_traffic();
    reg_write(REG_CTRL, 32'd0);
  endtask

  task automatic write_settings(int depth, int limit);
    reg_write(REG_LOOKUP_DEPTH, 32'(depth));
    reg_write(REG_CREDIT_LIMIT, 32'(limit));
  endtask

  task automatic check_settings_in_use(string what);
    snapshot_wait();
    reg_expect(REG_DEPTH_IN_USE, 32'(registers.depth_in_use()), 32'h0000_03FF, {"DEPTH_IN_USE ", what});
    reg_expect(REG_LIMIT_IN_USE, 32'(registers.limit_in_use()), 32'h0000_03FF, {"LIMIT_IN_USE ", what});
  endtask

  // With everything drained, the counters and the credit counts must agree with the bench
  task automatic check_counters(input string what, input int overflow_expected);
    logic [31:0] value;
    int waited;
    waited = 0;
    while (cycle - last_credit_cycle < 64 && waited < 3000) begin
      core_wait(1);
      waited++;
    end
    snapshot_wait();
    reg_expect(REG_HP_PACKETS, 32'(count_hp), '1, {"HP_PACKETS ", what});
    reg_expect(REG_NT_PACKETS, 32'(count_nt), '1, {"NT_PACKETS ", what});
    reg_expect(REG_MO_PACKETS, 32'(count_mo), '1, {"MO_PACKETS ", what});
    reg_expect(REG_HELD_PACKETS, 32'(count_held), '1, {"HELD_PACKETS ", what});
    reg_expect(REG_CREDITS_RETURNED, 32'(count_credits), '1, {"CREDITS_RETURNED ", what});
    reg_expect(REG_PROMISED, 32'(lookup_credits), 32'h0000_07FF, {"PROMISED ", what});
    reg_expect(REG_RESERVED, 32'd0, 32'h0000_07FF, {"RESERVED ", what});
    reg_read(REG_OVERFLOW_PACKETS, value);
    if (overflow_expected == 0 && value != 0)
      fail($sformatf("register OVERFLOW_PACKETS reads %0d with fewer flows than tracker entries (%s)", value, what));
    if (overflow_expected > 0 && value == 0)
      fail($sformatf("register OVERFLOW_PACKETS reads 0 after more flows than tracker entries (%s)", what));
  endtask

  task automatic clear_counters();
    reg_write(REG_CTRL, {29'd0, 1'b1, 1'b0, registers.traffic_en});
    snapshot_wait();
    count_hp = 0;
    count_nt = 0;
    count_mo = 0;
    count_held = 0;
    count_credits = 0;
  endtask

  // TRAFFIC HELPERS
  task automatic send_hairpin(hra_packet packet, longint earliest = 0);
    hra_scheduled entry;
    entry = new(packet, earliest);
    directed.push_back(entry);
  endtask

  task automatic send_new(hra_packet packet, longint earliest = 0);
    hra_scheduled entry;
    entry = new(packet, earliest);
    nt_queue.push_back(entry);
  endtask

  task automatic wait_credits(int wanted, int max_cycles_to_wait);
    int waited;
    waited = 0;
    while (lookup_credits < wanted && waited < max_cycles_to_wait) begin
      core_wait(1);
      waited++;
    end
    if (lookup_credits < wanted)
      fail($sformatf("credit: the lookup stage holds %0d credits after %0d cycles, expected at least %0d",
                     lookup_credits, max_cycles_to_wait, wanted));
  endtask

  function automatic void list_inside();
    foreach (outstanding[id])
      note($sformatf("  inside: %s, SOP in cycle %0d, %0d segments out", outstanding[id].describe(),
                     outstanding[id].arrival, outstanding[id].emitted));
    if (nt_packet != null)
      note($sformatf("  at nt_: %s, %0d segments taken", nt_packet.describe(), nt_index));
    note($sformatf("  cycle %0d, %0d credits held, %0d returns waiting, nt_tready %b, mo_tvalid %b",
                   cycle, lookup_credits, returns.size(), nt_tready, mo_tvalid));
  endfunction

  function automatic bit drained();
    return nt_packet == null && nt_queue.size() == 0 && directed.size() == 0 && returns.size() == 0 &&
           hp_packet == null && outstanding.num() == 0 && mo_packet == null;
  endfunction

  task automatic drain(int max_cycles_to_wait, string what);
    int waited;
    parser_auto = 1'b0;
    lookup_share = 0;
    mo_hold = 1'b0;
    waited = 0;
    while (!drained() && waited < max_cycles_to_wait) begin
      core_wait(1);
      waited++;
    end
    if (!drained()) begin
      fail($sformatf("drain: %0d packets still inside, %0d returns, %0d directed hairpins and %0d new-traffic packets waiting after %0d cycles (%s)",
                     outstanding.num(), returns.size(), directed.size(), nt_queue.size(), max_cycles_to_wait, what));
      list_inside();
    end
    core_wait(32);
  endtask

  task automatic run_window(int warmup, int length);
    core_wait(warmup);
    window_cycles = 0;
    window_segments = 0;
    window_recirculated = 0;
    @(posedge core_clk);
    window_on = 1'b1;
    core_wait(length);
    window_on = 1'b0;
  endtask

  task automatic print_throughput();
    real per_cycle;
    real share;
    per_cycle = window_cycles == 0 ? 0.0 : real'(window_segments) / real'(window_cycles);
    share = window_segments == 0 ? 0.0 : real'(window_recirculated) / real'(window_segments);
    note($sformatf("window of %0d cycles: %0d segments, %0d recirculated, lookup stalled %0d cycles in the run",
                   window_cycles, window_segments, window_recirculated, lookup_stall_cycles));
    $display("FIGURE merged_segments_per_cycle %0.4f", per_cycle);
    $display("FIGURE recirculated_share %0.4f", share);
    if (full_rate && window_segments < window_cycles)
      fail($sformatf("throughput: %0d segments in a window of %0d cycles, below one a cycle",
                     window_segments, window_cycles));
  endtask

  function automatic void set_flows(ref logic [31:0] flows[$], input int count);
    flows.delete();
    for (int i = 0; i < count; i++)
      flows.push_back(32'($urandom()));
  endfunction

  // RESETS
  task automatic assert_core_reset();
    hp_garbage = 1'b1;
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    #($urandom_range(600, 10) * 0.001);
    core_rst_n = 1'b1;
  endtask

  task automatic assert_fabric_reset();
    int old_limit;
    int old_depth;
    old_limit = limit_now();
    old_depth = depth_now();
    hresetn = 1'b0;
    registers.reset();
    traffic_stopped();
    settings_changing(old_limit, old_depth);
  endtask

  task automatic release_fabric_reset();
    #($urandom_range(2400, 10) * 0.001);
    hresetn = 1'b1;
  endtask

  // Holds the core reset for exactly the given number of core cycles
  task automatic pulse_core_reset(int cycles);
    #($urandom_range(679, 0) * 0.001);
    hp_garbage = 1'b1;
    core_rst_n = 1'b0;
    #(cycles * 2.0 * core_half);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(int cycles);
    #($urandom_range(2499, 0) * 0.001);
    assert_fabric_reset();
    #(cycles * 2.0 * hclk_half);
    hresetn = 1'b1;
  endtask

  // Both resets from time 0, each held for the given cycles of its own clock
  task automatic start_up(int reset_cycles);
    logic [31:0] depth;
    logic [31:0] limit;
    fork
      begin
        #(reset_cycles * 2.0 * core_half + $urandom_range(600, 10) * 0.001);
        core_rst_n = 1'b1;
      end
      begin
        #(reset_cycles * 2.0 * hclk_half + $urandom_range(2400, 10) * 0.001);
        hresetn = 1'b1;
      end
    join
    registers.reset();
    // the settings in use read their clamp minimum only until the settings reach the core
    do
      @(negedge hclk);
    while (fabric_up_edges != 2);
    reg_read(REG_DEPTH_IN_USE, depth, 1'b1);
    reg_read(REG_LIMIT_IN_USE, limit);
    if (!(depth[9:0] inside {10'(DEPTH_MIN), 10'(registers.depth_in_use())}) ||
        !(limit[9:0] inside {10'(DEPTH_MIN + MAX_SEGMENTS), 10'(registers.limit_in_use())}))
      fail($sformatf("register DEPTH_IN_USE and LIMIT_IN_USE read %0d and %0d in the first cycles after reset",
                     depth[9:0], limit[9:0]));
    hclk_wait(2 * SNAPSHOT_HCLK + 8);
    reg_expect(REG_ID, ID_VALUE, '1, "ID after reset");
  endtask

  `include "hra_tests.svh"

  // MAIN
  initial begin
    real period;
    int seed;
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($test$plusargs("full_rate"))
      full_rate = 1'b1;
    if ($value$plusargs("period_ns=%f", period))
      core_half = period / 2.0;
    hclk_phase = $urandom_range(2499, 0) * 0.001;
    note($sformatf("test %s, core_clk %0.3f ns, hclk 2.5 ns with phase %0.3f ns", test_name,
                   2.0 * core_half, hclk_phase));
    fork
      forever #(core_half) core_clk = ~core_clk;
      begin
        #(hclk_phase);
        forever #(hclk_half) hclk = ~hclk;
      end
    join_none
    run_test();
    finish_run();
  end

endmodule
