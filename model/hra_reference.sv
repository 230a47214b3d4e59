`timescale 1ns/1ps

package hra_reference_pkg;

  // SIZES AND RULES
  localparam int SEGMENT_BYTES   = 64;
  localparam int MAX_SEGMENTS    = 32;
  localparam int MAX_LENGTH      = 2048;
  localparam int BUFFER_SEGMENTS = 1024;
  localparam int HELD_BACK       = 93;    // R, never promised
  localparam int TAG_MODULO      = 2048;
  localparam int DEPTH_MIN       = 32;
  localparam int DEPTH_MAX       = 867;
  localparam int LIMIT_MAX       = 899;
  localparam int QUIET_CYCLES    = 4;     // no credit right after the core reset
  localparam int RESET_CYCLES    = 8;     // shortest reset, in cycles of its own clock
  localparam int SNAPSHOT_HCLK   = 16;    // core values reach the registers at least this often

  // REGISTER MAP
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CTRL             = 12'h004;
  localparam logic [11:0] REG_LOOKUP_DEPTH     = 12'h008;
  localparam logic [11:0] REG_CREDIT_LIMIT     = 12'h00C;
  localparam logic [11:0] REG_STATUS           = 12'h010;
  localparam logic [11:0] REG_DEPTH_IN_USE     = 12'h014;
  localparam logic [11:0] REG_LIMIT_IN_USE     = 12'h018;
  localparam logic [11:0] REG_ERROR            = 12'h01C;
  localparam logic [11:0] REG_HP_PACKETS       = 12'h020;
  localparam logic [11:0] REG_NT_PACKETS       = 12'h024;
  localparam logic [11:0] REG_MO_PACKETS       = 12'h028;
  localparam logic [11:0] REG_HELD_PACKETS     = 12'h02C;
  localparam logic [11:0] REG_OVERFLOW_PACKETS = 12'h030;
  localparam logic [11:0] REG_CREDITS_RETURNED = 12'h034;
  localparam logic [11:0] REG_PROMISED         = 12'h038;
  localparam logic [11:0] REG_RESERVED         = 12'h03C;

  localparam logic [31:0] ID_VALUE             = 32'h4852_4101;
  localparam int          DEPTH_RESET          = 64;
  localparam int          LIMIT_RESET          = 512;

  localparam int CTRL_TRAFFIC_EN    = 0;
  localparam int CTRL_BIST_START    = 1;
  localparam int CTRL_COUNTER_CLEAR = 2;

  localparam int STATUS_TRAFFIC     = 0;
  localparam int STATUS_BIST_RUN    = 1;
  localparam int STATUS_BIST_DONE   = 2;
  localparam int STATUS_BIST_FAIL   = 3;
  localparam int STATUS_BIST_REFUSE = 4;
  localparam int STATUS_HELD_WAIT   = 5;

  localparam int ERROR_HP_LENGTH    = 0;
  localparam int ERROR_HP_FRAMING   = 1;
  localparam int ERROR_NT_LENGTH    = 2;
  localparam int ERROR_NT_FRAMING   = 3;
  localparam int ERROR_ODD_OFFSET   = 4;
  localparam int ERROR_SETTINGS     = 5;

  // L4 KINDS
  localparam logic [1:0] L4_NONE = 2'd0;
  localparam logic [1:0] L4_TCP  = 2'd1;
  localparam logic [1:0] L4_UDP  = 2'd2;

  typedef logic [511:0] segment_t;
  typedef logic [63:0]  keep_t;

  typedef struct packed {
    logic [15:0] l4_delta;
    logic [15:0] ip_delta;
    logic [7:0]  l4_offset;
    logic [1:0]  l4_kind;
    logic [5:0]  l3_offset;
    logic        ipv4;
    logic [2:0]  realm;
    logic [11:0] length;
    logic [31:0] flow_hash;
  } meta_t;

  // REPORTING
  int unsigned failures = 0;
  bit          quiet = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (!quiet)
      $display("BENCH FAIL [%0t] %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $realtime, message);
  endfunction

  // FRAMING
  function automatic bit length_valid(logic [11:0] length);
    return length != 0 && int'(length) <= MAX_LENGTH;
  endfunction

  function automatic int effective_length(logic [11:0] length);
    return length_valid(length) ? int'(length) : MAX_LENGTH;
  endfunction

  function automatic int segments_for(logic [11:0] length);
    return (effective_length(length) + SEGMENT_BYTES - 1) / SEGMENT_BYTES;
  endfunction

  function automatic keep_t keep_for(logic [11:0] length, int index);
    int bytes;
    bytes = effective_length(length) - index * SEGMENT_BYTES;
    if (bytes >= SEGMENT_BYTES)
      return '1;
    return (keep_t'(1) << bytes) - keep_t'(1);
  endfunction

  function automatic bit last_for(logic [11:0] length, int index);
    return index == segments_for(length) - 1;
  endfunction

  function automatic segment_t byte_mask(keep_t keep);
    segment_t mask;
    for (int i = 0; i < SEGMENT_BYTES; i++)
      mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  // ONE'S-COMPLEMENT ARITHMETIC
  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + 16'(sum[16]);
  endfunction

  function automatic logic [15:0] checksum_delta(logic [15:0] old_word, logic [15:0] new_word);
    return ones_add(~old_word, new_word);
  endfunction

  function automatic logic [15:0] patch_checksum(logic [15:0] checksum, logic [15:0] delta);
    return ~ones_add(~checksum, delta);
  endfunction

  // A UDP checksum of 0 means none was sent, and a result of 0 must go out as 0xFFFF.
  function automatic logic [15:0] patch_udp_checksum(logic [15:0] checksum, logic [15:0] delta);
    logic [15:0] result;
    if (checksum == 16'h0000)
      return 16'h0000;
    result = patch_checksum(checksum, delta);
    return result == 16'h0000 ? 16'hFFFF : result;
  endfunction

  // SETTINGS
  function automatic int clamp_depth(int depth);
    if (depth < DEPTH_MIN) return DEPTH_MIN;
    if (depth > DEPTH_MAX) return DEPTH_MAX;
    return depth;
  endfunction

  function automatic int clamp_limit(int depth_in_use, int limit);
    if (limit < depth_in_use + MAX_SEGMENTS) return depth_in_use + MAX_SEGMENTS;
    if (limit > LIMIT_MAX) return LIMIT_MAX;
    return limit;
  endfunction

  // PACKET
  class hra_packet;
    int unsigned id;
    bit          recirculated;
    meta_t       meta;
    segment_t    data[];
    keep_t       keep[];
    bit          last[];
    segment_t    expected[];

    longint      arrival;           // pin cycle of the SOP
    longint      arrival_output;    // segments taken from mo_ before the SOP
    bit          bypass_busy;       // an earlier new-traffic packet of the flow was still inside
    bit          passed_with_room;  // a later hairpin left first while this one had room
    longint      passed_by;         // SOP cycle of that hairpin
    bit          tracked;
    int          tag;
    int          emitted;
    longint      departure;

    function new(int unsigned id, bit recirculated, meta_t meta);
      int segments;
      this.id = id;
      this.recirculated = recirculated;
      this.meta = meta;
      segments = segments_for(meta.length);
      data = new[segments];
      keep = new[segments];
      last = new[segments];
      foreach (data[i]) begin
        data[i] = '0;
        keep[i] = keep_for(meta.length, i);
        last[i] = last_for(meta.length, i);
      end
      arrival = -1;
      arrival_output = 0;
      bypass_busy = 0;
      passed_with_room = 0;
      passed_by = -1;
      tracked = 0;
      tag = -1;
      emitted = 0;
      departure = -1;
    endfunction

    function int segments();
      return data.size();
    endfunction

    function int bytes();
      return effective_length(meta.length);
    endfunction

    function logic [7:0] get_byte(int index);
      return data[index / SEGMENT_BYTES][8*(index % SEGMENT_BYTES) +: 8];
    endfunction

    function void set_byte(int index, logic [7:0] value);
      if (index / SEGMENT_BYTES < data.size())
        data[index / SEGMENT_BYTES][8*(index % SEGMENT_BYTES) +: 8] = value;
    endfunction

    function logic [15:0] get_word(int offset);
      return {get_byte(offset), get_byte(offset + 1)};
    endfunction

    function void set_word(int offset, logic [15:0] value);
      set_byte(offset, value[15:8]);
      set_byte(offset + 1, value[7:0]);
    endfunction

    function bit word_inside(int offset);
      return offset + 1 < bytes();
    endfunction

    // The id sits in bytes 0 to 3, which no checksum field can reach.
    function void stamp_id();
      for (int i = 0; i < 4; i++)
        if (i < bytes())
          set_byte(i, id[8*i +: 8]);
    endfunction

    function void fill_random();
      foreach (data[i])
        for (int w = 0; w < SEGMENT_BYTES / 4; w++)
          data[i][32*w +: 32] = $urandom();
    endfunction

    function bit ip_patched();
      return recirculated && meta.ipv4 && !meta.l3_offset[0] && word_inside(int'(meta.l3_offset) + 10);
    endfunction

    function int l4_field();
      if (meta.l4_kind == L4_TCP) return int'(meta.l4_offset) + 16;
      if (meta.l4_kind == L4_UDP) return int'(meta.l4_offset) + 6;
      return -1;
    endfunction

    function bit l4_patched();
      return recirculated && l4_field() >= 0 && !meta.l4_offset[0] && word_inside(l4_field());
    endfunction

    // Expected output: realm and deltas cleared, checksums patched for a hairpin
    function meta_t expected_meta();
      meta_t result;
      result = meta;
      if (recirculated) begin
        result.realm = '0;
        result.ip_delta = '0;
        result.l4_delta = '0;
      end
      return result;
    endfunction

    function void translate();
      segment_t saved[];
      int offset;
      saved = data;
      if (ip_patched()) begin
        offset = int'(meta.l3_offset) + 10;
        set_word(offset, patch_checksum(get_word(offset), meta.ip_delta));
      end
      if (l4_patched()) begin
        offset = l4_field();
        if (meta.l4_kind == L4_UDP)
          set_word(offset, patch_udp_checksum(get_word(offset), meta.l4_delta));
        else
          set_word(offset, patch_checksum(get_word(offset), meta.l4_delta));
      end
      expected = data;
      data = saved;
    endfunction

    function string describe();
      return $sformatf("packet %0d (%s, flow %08h, %0d bytes, %0d segments)", id,
                       recirculated ? "hairpin" : "new traffic", meta.flow_hash, bytes(), segments());
    endfunction
  endclass

  // PER-FLOW ORDER AND TAGS
  // Tracked packets of a flow leave in tracker order with tags counting up by one,
  // and restart at 0 once the flow has left. The release may come as early as the
  // arbiter's choice, ahead of a few segments still in the egress, or a little after
  // the EOP, so both answers are accepted inside that window and only one outside it.
  // A new-traffic packet may wait at nt_ after its SOP was taken, for room, behind a
  // bypass packet of its flow or behind another packet, and hairpins then pass it.
  class hra_flow;
    hra_packet pending[$];
    bit        tracked_seen;
    int        last_tag;
    longint    last_sop_output;
    longint    last_eop;
    function new();
      tracked_seen = 0;
      last_tag = 0;
      last_sop_output = 0;
      last_eop = 0;
    endfunction
  endclass

  class hra_order_model;
    localparam int HISTORY = 8192;
    hra_flow flows[logic [31:0]];
    bit      tight_history[HISTORY];   // the buffer may have been too full for a held packet
    bit      stall_history[HISTORY];   // nt_ may have stalled: nt_tready low, or no segment offered
    bit      tag_checks;
    int      window_sop;   // segments on mo_ between a release and the SOP
    int      window_eop;   // cycles between the EOP on mo_ and the release
    int      held;
    int      bypassed;
    int      passed;

    function new();
      tag_checks = 1;
      window_sop = 16;
      window_eop = 16;
      held = 0;
      bypassed = 0;
      passed = 0;
    endfunction

    function void flush();
      flows.delete();
    endfunction

    function void record(longint cycle, bit tight, bit stall);
      tight_history[cycle % HISTORY] = tight;
      stall_history[cycle % HISTORY] = stall;
    endfunction

    // Whether a new-traffic packet may have waited at nt_ between two cycles
    function bit may_wait(longint first, longint last);
      if (last - first >= HISTORY)
        return 1;
      for (longint c = first; c <= last; c++)
        if (tight_history[c % HISTORY] || stall_history[c % HISTORY])
          return 1;
      return 0;
    endfunction

    function hra_flow flow_of(logic [31:0] hash);
      if (!flows.exists(hash))
        flows[hash] = new();
      return flows[hash];
    endfunction

    function void arrive(hra_packet packet, longint cycle, longint output_count);
      hra_flow flow;
      flow = flow_of(packet.meta.flow_hash);
      packet.arrival = cycle;
      packet.arrival_output = output_count;
      packet.bypass_busy = 0;
      foreach (flow.pending[i])
        if (!flow.pending[i].recirculated)
          packet.bypass_busy = 1;
      flow.pending.push_back(packet);
    endfunction

    // At the SOP on mo_; returns 1 when the packet was tracked
    function bit depart(hra_packet packet, int tag, longint cycle, longint output_count);
      hra_flow flow;
      int position;
      int expected;
      bit in_block;
      bit empty;
      bit could_wait;
      flow = flow_of(packet.meta.flow_hash);
      position = -1;
      foreach (flow.pending[i])
        if (flow.pending[i] == packet && position < 0)
          position = i;
      if (position < 0) begin
        fail($sformatf("order: %s left twice or was never sent", packet.describe()));
        return 0;
      end

      for (int i = 0; i < position; i++) begin
        hra_packet earlier;
        earlier = flow.pending[i];
        if (!packet.recirculated)
          fail($sformatf("order: %s overtook earlier %s of its flow (new traffic never overtakes)",
                         packet.describe(), earlier.describe()));
        else if (earlier.recirculated)
          fail($sformatf("order: hairpin %s overtook earlier hairpin %s of its flow",
                         packet.describe(), earlier.describe()));
        else begin
          passed++;
          // nt_tready falls a cycle or two after the SOP starts to wait at the tracker
          if (!earlier.bypass_busy && packet.arrival > earlier.arrival &&
              !may_wait(earlier.arrival + 1, packet.arrival + 4)) begin
            earlier.passed_with_room = 1;
            earlier.passed_by = packet.arrival;
          end
        end
      end
      flow.pending.delete(position);

      expected = (flow.last_tag + 1) % TAG_MODULO;
      in_block = flow.tracked_seen && packet.arrival <= flow.last_eop + window_eop;
      empty = !flow.tracked_seen || flow.last_sop_output <= packet.arrival_output + window_sop;
      could_wait = packet.bypass_busy || may_wait(packet.arrival, cycle);
      packet.tag = tag;
      packet.departure = cycle;

      if (packet.recirculated) begin
        packet.tracked = 1;
        if (tag_checks && !((in_block && tag == expected) || (empty && tag == 0)))
          fail($sformatf("tag: hairpin %s has tag %0d, expected %s", packet.describe(), tag,
                         in_block && empty ? $sformatf("%0d or 0", expected) :
                         in_block ? $sformatf("%0d", expected) : "0"));
      end else if (!tag_checks) begin
        packet.tracked = tag != 0;
      end else if (in_block && tag == expected) begin
        packet.tracked = 1;
      end else if (tag == 0) begin
        packet.tracked = 0;
        if (!empty && !could_wait)
          fail($sformatf("order: %s (SOP in cycle %0d) went through the bypass while its flow had tag %0d inside until cycle %0d",
                         packet.describe(), packet.arrival, flow.last_tag, flow.last_eop));
      end else begin
        fail($sformatf("tag: new-traffic %s has tag %0d, expected %s", packet.describe(), tag,
                       in_block ? $sformatf("%0d or 0", expected) : "0"));
        packet.tracked = 1;
      end

      if (packet.tracked && !packet.recirculated && packet.passed_with_room)
        fail($sformatf("order: a hairpin of its flow sampled in cycle %0d passed held %s, taken at nt_ in cycle %0d with room and no packet held back ahead of it",
                       packet.passed_by, packet.describe(), packet.arrival));

      if (packet.tracked) begin
        flow.tracked_seen = 1;
        flow.last_tag = tag;
        flow.last_sop_output = output_count;
        flow.last_eop = 64'h7FFF_FFFF_FFFF_FFFF;
        if (!packet.recirculated)
          held++;
      end else begin
        bypassed++;
      end
      return packet.tracked;
    endfunction

    function void finish(hra_packet packet, longint cycle);
      hra_flow flow;
      flow = flow_of(packet.meta.flow_hash);
      if (packet.tracked)
        flow.last_eop = cycle;
    endfunction
  endclass

  // CREDITS AS SEEN AT THE PORTS
  // promised counts credits returned less the whole length of each hairpin at its
  // SOP, so it never exceeds the block's own count, and reserved is bounded from
  // below by the hairpin segments not yet out on mo_, less those in the read pipe.
  class hra_credit_model;
    int     promised;
    int     limit;
    int     hairpin_inside;
    int     all_inside;
    int     read_slack;
    longint returned;

    function new();
      read_slack = 8;
      limit = LIMIT_RESET;
      reset();
    endfunction

    function void reset();
      promised = 0;
      hairpin_inside = 0;
      all_inside = 0;
      returned = 0;
    endfunction

    function void credit();
      returned++;
      promised++;
      if (promised > limit)
        fail($sformatf("credit: the lookup stage holds %0d credits, above LIMIT %0d (rule 2)", promised, limit));
      check_room();
    endfunction

    function void hairpin_sop(int segments);
      promised -= segments;
      if (promised < 0)
        fail($sformatf("credit: a hairpin of %0d segments was sent without credits", segments));
      hairpin_inside += segments;
      all_inside += segments;
    endfunction

    function void new_traffic_sop(int segments);
      all_inside += segments;
    endfunction

    function void emitted(bit recirculated);
      all_inside--;
      if (recirculated)
        hairpin_inside--;
    endfunction

    function void check_room();
      if (promised + hairpin_inside - read_slack > BUFFER_SEGMENTS - HELD_BACK)
        fail($sformatf("credit: %0d credits held and %0d hairpin segments inside leave less than R = %0d free (rule 2)",
                       promised, hairpin_inside, HELD_BACK));
    endfunction

    // Whether a held packet may have been short of room
    function bit tight();
      return promised + all_inside + MAX_SEGMENTS > BUFFER_SEGMENTS - HELD_BACK - MAX_SEGMENTS;
    endfunction
  endclass

  // REGISTERS
  class hra_register_model;
    bit   traffic_en;
    int   depth;
    int   limit;
    bit   settings_error;

    function new();
      reset();
    endfunction

    function void reset();
      traffic_en = 0;
      depth = DEPTH_RESET;
      limit = LIMIT_RESET;
      settings_error = 0;
    endfunction

    function logic [31:0] read(logic [11:0] address);
      case (address)
        REG_ID:           return ID_VALUE;
        REG_CTRL:         return {31'd0, traffic_en};
        REG_LOOKUP_DEPTH: return 32'(depth);
        REG_CREDIT_LIMIT: return 32'(limit);
        default:          return 32'd0;
      endcase
    endfunction

    function void write(logic [11:0] address, logic [31:0] value);
      case (address)
        REG_CTRL: begin
          traffic_en = value[CTRL_TRAFFIC_EN];
          if (value[CTRL_COUNTER_CLEAR]) settings_error = 0;
        end
        REG_LOOKUP_DEPTH:
          if (traffic_en) settings_error = 1;
          else depth = int'(value[9:0]);
        REG_CREDIT_LIMIT:
          if (traffic_en) settings_error = 1;
          else limit = int'(value[9:0]);
        default: ;
      endcase
    endfunction

    function int depth_in_use();
      return clamp_depth(depth);
    endfunction

    function int limit_in_use();
      return clamp_limit(clamp_depth(depth), limit);
    endfunction
  endclass

endpackage
