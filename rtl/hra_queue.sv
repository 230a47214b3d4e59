// One bank of the striped segment buffer and the descriptor ring of one queue.
module hra_queue #(
  parameter int QUEUE = 0,
  parameter int INDEX_WIDTH = 8,
  parameter int DESC_WIDTH = 117 + INDEX_WIDTH,
  parameter int HEAD_DEPTH = 6,
  parameter int HP_ENTRIES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,

  // segment writes
  input  logic                  hp_push,
  input  logic                  held_push,
  input  logic [7:0]            write_row,        // arm write bus
  input  logic [511:0]          write_data,
  output logic                  busy,             // closed to reads in this cycle
  output logic                  held_empty,
  output logic                  held_full,

  // segment reads
  input  logic                  read_valid,
  input  logic [7:0]            read_row,
  output logic [511:0]          read_data,
  output logic                  read_selected,    // read_data loaded at the last edge

  // descriptor writes
  input  logic                  hp_desc_valid,
  input  logic [1:0]            hp_desc_queue,
  input  logic [DESC_WIDTH-1:0] hp_desc,
  input  logic                  held_desc_valid,
  input  logic [1:0]            held_desc_queue,
  input  logic [DESC_WIDTH-1:0] held_desc,
  input  logic                  held_done,
  input  logic                  held_queue_push,

  // head descriptors
  output logic                  head_valid,
  output logic [DESC_WIDTH-1:0] head_desc,
  output logic [5:0]            head_segments,
  output logic                  next_valid,
  output logic [DESC_WIDTH-1:0] next_desc,
  output logic [INDEX_WIDTH-1:0] next_read_index, // copies of the next head's tracker index and tag
  output logic [10:0]           next_read_tag,
  input  logic                  head_pop,
  output logic                  head_open,        // head is a held packet still arriving
  output logic                  open_active,
  output logic [5:0]            open_pushed,      // its segments pushed so far

  // memory BIST
  input  logic                  bist_active,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  compare_valid,
  input  logic                  compare_data,
  output logic [4:0]            compare_fail
);

  localparam int COUNT_WIDTH = $clog2(HEAD_DEPTH + 1);

  // BIST SELECT
  // Each bank keeps its own copy of the BIST flag, so that the controller's
  // flag does not fan out to every port register of four banks. The copy rises
  // in the cycle of the first BIST access and falls a cycle after the flag,
  // when the controller no longer accesses the macros.
  logic bist_local;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_local <= 1'b0;
    else
      bist_local <= bist_active;
  end

  function automatic logic [5:0] segments_of(input logic [11:0] length);
    if (length == 12'd0 || length > 12'd2048) begin
      segments_of = 6'd32;
    end else begin
      segments_of = 6'(length[11:6]) + 6'(length[5:0] != 6'd0);
    end
  endfunction

  // WRITE BUFFERS
  // The hairpin stream has four entries and the held stream two, all loaded
  // from the arm's one write bus, which carries at most one push a cycle. A
  // hairpin write never waits upstream. The bank drains an entry only in a
  // cycle without a read, and a queue's slots in one bank are four apart, so
  // the reader reads a bank in at most four cycles in a row (one head of each
  // queue) and a hairpin stream whose packets take consecutive slots of their
  // queues pushes to it in at most four. Four hairpin entries therefore hold
  // every push of such a run. A bank whose hairpin entries are all in use is
  // still closed to reads (busy) in a cycle with a hairpin push, since a read
  // would then leave no room for it. A held write waits in the write port
  // until its entries are sure to have room. A push is copied into the tail
  // entry even when it goes straight to the macro, and is counted only when it
  // stays, so the late read stays off the clock gates.
  localparam int HP_POINTER = $clog2(HP_ENTRIES);
  localparam int HP_COUNT = $clog2(HP_ENTRIES + 1);

  logic [7:0]   hp_entry_row [HP_ENTRIES];
  logic [511:0] hp_entry_data [HP_ENTRIES];
  logic [HP_POINTER-1:0] hp_head;
  logic [HP_COUNT-1:0]   hp_count;
  logic [7:0]   held_entry_row [2];
  logic [511:0] held_entry_data [2];
  logic         held_head;
  logic [1:0]   held_count;
  logic         read_now;
  logic         drain_hp;
  logic         drain_held;
  logic         direct_hp;
  logic         direct_held;
  logic         store_hp;
  logic         store_held;
  logic [HP_POINTER-1:0] hp_tail;
  logic         held_tail;
  logic [HP_ENTRIES-1:0] hp_clock;
  logic [1:0]   held_clock;
  logic         hp_any;

  assign hp_any = (hp_count != '0);
  assign busy = (hp_count == HP_COUNT'(HP_ENTRIES)) & hp_push;
  assign held_empty = (held_count == 2'd0);
  assign held_full = (held_count == 2'd2);
  assign read_now = read_valid & ~bist_local;
  assign drain_hp = ~bist_local & ~read_now & hp_any;
  assign drain_held = ~bist_local & ~read_now & ~hp_any & (held_count != 2'd0);
  assign direct_hp = ~bist_local & ~read_now & ~hp_any & (held_count == 2'd0) & hp_push;
  assign direct_held = ~bist_local & ~read_now & ~hp_any & (held_count == 2'd0) & ~hp_push & held_push;
  assign store_hp = hp_push & ~direct_hp;
  assign store_held = held_push & ~direct_held;
  assign hp_tail = hp_head + HP_POINTER'(hp_count);
  assign held_tail = held_head ^ held_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hp_head <= '0;
      hp_count <= '0;
      held_head <= 1'b0;
      held_count <= 2'd0;
    end else begin
      hp_head <= hp_head + HP_POINTER'(drain_hp);
      hp_count <= hp_count - HP_COUNT'(drain_hp) + HP_COUNT'(store_hp);
      held_head <= held_head ^ drain_held;
      held_count <= held_count - 2'(drain_held) + 2'(store_held);
    end
  end

  for (genvar i = 0; i < HP_ENTRIES; i++) begin : g_hp_buffer
    logic [7:0]   hp_row_stored;
    logic [511:0] hp_data_stored;

    hra_clock_gate u_hp_entry_gate (
      .clk         (clk),
      .enable      (hp_push & (hp_tail == HP_POINTER'(i))),
      .test_enable (scan_en),
      .gclk        (hp_clock[i])
    );

    always_ff @(posedge hp_clock[i]) begin
      hp_row_stored <= write_row;
      hp_data_stored <= write_data;
    end

    assign hp_entry_row[i] = hp_row_stored;
    assign hp_entry_data[i] = hp_data_stored;
  end

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic [7:0]   held_row_stored;
    logic [511:0] held_data_stored;

    hra_clock_gate u_held_entry_gate (
      .clk         (clk),
      .enable      (held_push & (held_tail == 1'(i))),
      .test_enable (scan_en),
      .gclk        (held_clock[i])
    );

    always_ff @(posedge held_clock[i]) begin
      held_row_stored <= write_row;
      held_data_stored <= write_data;
    end

    assign held_entry_row[i] = held_row_stored;
    assign held_entry_data[i] = held_data_stored;
  end

  // FORWARDING
  // A read of a row still in a buffer takes the youngest copy. A full hairpin
  // buffer drains and refills the same entry in the cycle after the read, so
  // a forwarded entry that drains then is taken from the port data register,
  // which holds its copy for the write a cycle longer.
  logic                  forward_hit;
  logic [HP_POINTER:0]   forward_entry;          // {held, position}

  always_comb begin
    forward_hit = 1'b0;
    forward_entry = '0;
    for (int k = 0; k < HP_ENTRIES; k++) begin
      if (HP_COUNT'(k) < hp_count && hp_entry_row[HP_POINTER'(hp_head + HP_POINTER'(k))] == read_row) begin
        forward_hit = 1'b1;
        forward_entry = {1'b0, HP_POINTER'(hp_head + HP_POINTER'(k))};
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (2'(k) < held_count && held_entry_row[held_head ^ 1'(k)] == read_row) begin
        forward_hit = 1'b1;
        forward_entry = {1'b1, HP_POINTER'(held_head ^ 1'(k))};
      end
    end
  end

  // BANK PORT REGISTER
  logic         port_ce;
  logic         port_we;
  logic [7:0]   port_row;
  logic [511:0] port_data;
  logic         port_read;
  logic         port_forward;
  logic [HP_POINTER:0] port_entry;
  logic         port_write;
  logic         port_clock;

  assign port_write = drain_hp | drain_held | direct_hp | direct_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
      port_read <= 1'b0;
    end else begin
      port_ce <= bist_local ? bist_ce : (read_now | port_write);
      port_we <= bist_local ? bist_we : port_write;
      port_read <= bist_local ? (bist_ce & ~bist_we) : read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_local)
      port_row <= bist_addr;
    else if (read_now)
      port_row <= read_row;
    else if (drain_hp)
      port_row <= hp_entry_row[hp_head];
    else if (drain_held)
      port_row <= held_entry_row[held_head];
    else
      port_row <= write_row;
    port_forward <= read_now & forward_hit;
    port_entry <= forward_entry;
  end

  logic forward_drained;

  assign forward_drained = port_entry[HP_POINTER] ? (drain_held & (port_entry[0] == held_head)) : (drain_hp & (port_entry[HP_POINTER-1:0] == hp_head));

  // The data register loads whenever a write is waiting, read or not, so the
  // late read request reaches only the write enable. The select follows the
  // write order and needs no read either.
  logic write_waiting;

  assign write_waiting = hp_any | (held_count != 2'd0) | hp_push | held_push;

  hra_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (bist_local | write_waiting),
    .test_enable (scan_en),
    .gclk        (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (bist_local)
      port_data <= {512{bist_data}};
    else if (hp_any)
      port_data <= hp_entry_data[hp_head];
    else if (held_count != 2'd0)
      port_data <= held_entry_data[held_head];
    else
      port_data <= write_data;
  end

  // DATA MACROS
  logic [511:0] macro_data;

  hra_sram u_data0 (
    .clk   (clk),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_row),
    .wdata (port_data[127:0]),
    .rdata (macro_data[127:0])
  );

  hra_sram u_data1 (
    .clk   (clk),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_row),
    .wdata (port_data[255:128]),
    .rdata (macro_data[255:128])
  );

  hra_sram u_data2 (
    .clk   (clk),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_row),
    .wdata (port_data[383:256]),
    .rdata (macro_data[383:256])
  );

  hra_sram u_data3 (
    .clk   (clk),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_row),
    .wdata (port_data[511:384]),
    .rdata (macro_data[511:384])
  );

  // READ REGISTER
  logic       macro_read;
  logic       macro_forward;
  logic       macro_from_port;
  logic [HP_POINTER:0] macro_entry;
  logic       read_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      read_selected <= 1'b0;
    end else begin
      macro_read <= port_read;
      read_selected <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    macro_forward <= port_forward;
    macro_from_port <= port_forward & forward_drained;
    macro_entry <= port_entry;
  end

  hra_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_read),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!macro_forward)
      read_data <= macro_data;
    else if (macro_from_port)
      read_data <= port_data;
    else if (macro_entry[HP_POINTER])
      read_data <= held_entry_data[macro_entry[0]];
    else
      read_data <= hp_entry_data[macro_entry[HP_POINTER-1:0]];
  end

  // DESCRIPTOR INPUT
  logic                  in_hp;
  logic                  in_held;
  logic                  in_valid;
  logic [DESC_WIDTH-1:0] in_desc;

  assign in_hp = hp_desc_valid & (hp_desc_queue == 2'(QUEUE));
  assign in_held = held_desc_valid & (held_desc_queue == 2'(QUEUE));
  assign in_valid = in_hp | in_held;
  assign in_desc = in_hp ? hp_desc : held_desc;

  // DESCRIPTOR RING POINTERS
  // Slots from read_pointer up to written_pointer are in the macro, and from
  // there up to write_pointer in the descriptor write buffer.
  logic [8:0] write_pointer;
  logic [8:0] written_pointer;
  logic [8:0] read_pointer;

  // INCOMPLETE HELD PACKETS
  // Held packets complete in the order in which they were admitted. The
  // oldest incomplete one may leave the ring before its last segment has been
  // pushed, and is then open until it completes. The next one waits in the
  // ring until then.
  logic [8:0] waiting_slot [4];
  logic [1:0] waiting_head;
  logic [2:0] waiting_count;
  logic       waiting_both;

  assign waiting_both = in_held & held_done & (waiting_count == 3'd0);

  // OPEN HELD PACKET
  logic       open_pending;   // oldest incomplete held descriptor read from the ring
  logic       open_read;
  logic [2:0] open_stage;     // in step with the ring read, the macro and the landing register
  logic       arrival_open;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      open_pending <= 1'b0;
      open_stage <= 3'b000;
      open_pushed <= 6'd0;
    end else begin
      if (held_done)
        open_pending <= 1'b0;
      else if (open_read)
        open_pending <= 1'b1;
      open_stage <= {open_stage[1:0], open_read} & {3{~held_done}};
      if (held_done)
        open_pushed <= 6'd0;
      else if (held_queue_push)
        open_pushed <= open_pushed + 6'd1;
    end
  end

  assign open_active = open_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      waiting_head <= 2'd0;
      waiting_count <= 3'd0;
    end else if (!waiting_both) begin
      waiting_head <= waiting_head + 2'(held_done);
      waiting_count <= waiting_count + 3'(in_held) - 3'(held_done);
    end
  end

  always_ff @(posedge clk) begin
    if (in_held & ~waiting_both)
      waiting_slot[2'(waiting_head + waiting_count[1:0])] <= write_pointer;
  end

  // DESCRIPTOR PORT
  logic                  store_pending;
  logic [DESC_WIDTH-1:0] pending_desc [2];
  logic                  pending_head;
  logic [1:0]            pending_count;
  logic [2:0]            in_flight;
  logic                  ring_ready;
  logic                  ring_blocked;
  logic                  head_room;
  logic                  ring_read;
  logic                  ring_drain;
  logic                  ring_direct;
  logic                  ring_bypass;
  logic [COUNT_WIDTH-1:0] head_count;
  logic                  desc_port_ce;
  logic                  desc_port_we;
  logic [7:0]            desc_port_addr;
  logic [127:0]          desc_port_data;
  logic                  desc_port_read;
  logic                  desc_macro_read;
  logic                  desc_land_valid;
  logic [127:0]          desc_macro_data;
  logic [127:0]          desc_land;
  logic                  desc_port_clock;
  logic                  desc_land_clock;
  logic [1:0]            pending_clock;

  assign in_flight = 3'(desc_port_read) + 3'(desc_macro_read) + 3'(desc_land_valid);
  assign ring_ready = (read_pointer != written_pointer);
  assign ring_blocked = open_pending & (waiting_count > 3'd1) & (waiting_slot[2'(waiting_head + 2'd1)] == read_pointer);
  // The pop of this cycle is not counted, because it comes late from the
  // arbiter. A full head FIFO then refills a cycle later, while its second
  // entry is already waiting.
  assign head_room = ((COUNT_WIDTH+1)'(head_count) + (COUNT_WIDTH+1)'(in_flight) < (COUNT_WIDTH+1)'(HEAD_DEPTH));
  assign ring_read = ~bist_local & ring_ready & ~ring_blocked & head_room & (pending_count != 2'd2);
  assign ring_drain = ~bist_local & ~ring_read & (pending_count != 2'd0);
  assign ring_bypass = in_hp & (read_pointer == write_pointer) & (in_flight == 3'd0) & (head_count < COUNT_WIDTH'(HEAD_DEPTH));
  assign ring_direct = ~bist_local & ~ring_read & (pending_count == 2'd0) & in_valid & ~ring_bypass;
  assign store_pending = in_valid & ~ring_bypass & ~ring_direct;
  assign open_read = ring_read & (waiting_count != 3'd0) & (waiting_slot[waiting_head] == read_pointer) & ~open_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= 9'd0;
      written_pointer <= 9'd0;
      read_pointer <= 9'd0;
      pending_head <= 1'b0;
      pending_count <= 2'd0;
    end else begin
      write_pointer <= write_pointer + 9'(in_valid);
      written_pointer <= written_pointer + 9'(ring_drain || ring_direct || ring_bypass);
      read_pointer <= read_pointer + 9'(ring_read | ring_bypass);
      pending_head <= pending_head ^ ring_drain;
      pending_count <= pending_count - 2'(ring_drain) + 2'(store_pending);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_pending
    hra_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (store_pending & ((pending_head ^ pending_count[0]) == 1'(i))),
      .test_enable (scan_en),
      .gclk        (pending_clock[i])
    );

    logic [DESC_WIDTH-1:0] desc;

    always_ff @(posedge pending_clock[i]) begin
      desc <= in_desc;
    end

    assign pending_desc[i] = desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      desc_port_ce <= 1'b0;
      desc_port_we <= 1'b0;
      desc_port_read <= 1'b0;
      desc_macro_read <= 1'b0;
      desc_land_valid <= 1'b0;
    end else begin
      desc_port_ce <= bist_local ? bist_ce : (ring_read | ring_drain | ring_direct);
      desc_port_we <= bist_local ? bist_we : (ring_drain | ring_direct);
      desc_port_read <= ring_read;
      desc_macro_read <= desc_port_read;
      desc_land_valid <= desc_macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_local)
      desc_port_addr <= bist_addr;
    else if (ring_read)
      desc_port_addr <= read_pointer[7:0];
    else
      desc_port_addr <= written_pointer[7:0];
  end

  hra_clock_gate u_desc_port_gate (
    .clk         (clk),
    .enable      (bist_local | ring_drain | ring_direct),
    .test_enable (scan_en),
    .gclk        (desc_port_clock)
  );

  always_ff @(posedge desc_port_clock) begin
    if (bist_local)
      desc_port_data <= {128{bist_data}};
    else if (ring_drain)
      desc_port_data <= 128'(pending_desc[pending_head]);
    else
      desc_port_data <= 128'(in_desc);
  end

  hra_sram u_desc (
    .clk   (clk),
    .ce    (desc_port_ce),
    .we    (desc_port_we),
    .addr  (desc_port_addr),
    .wdata (desc_port_data),
    .rdata (desc_macro_data)
  );

  // The landing register also holds BIST reads for the compare.
  logic bist_read_stage;
  logic bist_land;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_read_stage <= 1'b0;
      bist_land <= 1'b0;
    end else begin
      bist_read_stage <= bist_local & bist_ce & ~bist_we;
      bist_land <= bist_read_stage;
    end
  end

  hra_clock_gate u_desc_land_gate (
    .clk         (clk),
    .enable      (desc_macro_read | bist_land),
    .test_enable (scan_en),
    .gclk        (desc_land_clock)
  );

  always_ff @(posedge desc_land_clock) begin
    desc_land <= desc_macro_data;
  end

  // HEAD DESCRIPTORS
  logic [DESC_WIDTH-1:0]  head_entry [HEAD_DEPTH];
  logic [5:0]             head_entry_segments [HEAD_DEPTH];
  logic                   arrival;
  logic [DESC_WIDTH-1:0]  arrival_desc;
  logic [5:0]             arrival_segments;
  logic [COUNT_WIDTH-1:0] after_pop;
  logic [HEAD_DEPTH-1:0]  head_clock;
  logic [HEAD_DEPTH-1:0]  head_entry_open;

  assign arrival = desc_land_valid | ring_bypass;
  assign arrival_open = desc_land_valid & open_stage[2] & ~held_done;
  assign arrival_desc = desc_land_valid ? desc_land[DESC_WIDTH-1:0] : in_desc;
  assign arrival_segments = segments_of(arrival_desc[43:32]);
  assign after_pop = head_count - COUNT_WIDTH'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      head_count <= '0;
    else
      head_count <= after_pop + COUNT_WIDTH'(arrival);
  end

  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_head
    logic shift_in;
    logic arrive_here;

    if (i + 1 < HEAD_DEPTH) begin : g_shift
      assign shift_in = head_pop & (COUNT_WIDTH'(i + 1) < head_count);
    end else begin : g_last
      assign shift_in = 1'b0;
    end

    assign arrive_here = arrival & (after_pop == COUNT_WIDTH'(i));

    hra_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (shift_in | arrive_here),
      .test_enable (scan_en),
      .gclk        (head_clock[i])
    );

    logic [DESC_WIDTH-1:0] desc;
    logic [5:0]            segments;

    // The pop only opens the clock gate. Whenever the entry is loaded, the
    // one above it is taken if it holds a descriptor, so the data select
    // needs the count alone.
    if (i + 1 < HEAD_DEPTH) begin : g_shift_data
      logic from_above;

      assign from_above = (COUNT_WIDTH'(i + 1) < head_count);

      always_ff @(posedge head_clock[i]) begin
        desc <= from_above ? head_entry[i + 1] : arrival_desc;
        segments <= from_above ? head_entry_segments[i + 1] : arrival_segments;
      end
    end else begin : g_last_data
      always_ff @(posedge head_clock[i]) begin
        desc <= arrival_desc;
        segments <= arrival_segments;
      end
    end

    assign head_entry[i] = desc;
    assign head_entry_segments[i] = segments;

    logic open_above;

    if (i + 1 < HEAD_DEPTH) begin : g_open_above
      assign open_above = (COUNT_WIDTH'(i + 1) < head_count) ? head_entry_open[i + 1] : arrival_open;
    end else begin : g_open_last
      assign open_above = arrival_open;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || clear || held_done)
        head_entry_open[i] <= 1'b0;
      else if (shift_in | arrive_here)
        head_entry_open[i] <= open_above;
    end
  end

  assign head_open = head_entry_open[0];

  assign head_valid = (head_count != '0);
  assign head_desc = head_entry[0];
  assign head_segments = head_entry_segments[0];
  // The next head is the descriptor that becomes the head at a pop, or at the
  // arrival into an empty queue: the second entry, or else the arrival from the
  // ring. A hairpin descriptor that bypasses the ring is not offered in its
  // arrival cycle, because its first segment reaches the bank two cycles later,
  // and a choice now would read it in the cycle of its push.
  assign next_valid = (head_count > COUNT_WIDTH'(1)) | desc_land_valid;
  assign next_desc = (head_count > COUNT_WIDTH'(1)) ? head_entry[1] : arrival_desc;

  // NEXT HEAD COPY
  // The arbiter judges the next head from copies of its tracker index and tag,
  // so that its tag read and compares start from registers. The copies are
  // loaded in every cycle with the fields that the next head will have after
  // the edge, with and without a pop, and the late pop only selects. The
  // arrival from the ring is taken from the macro's read data, as the landing
  // register takes it.
  localparam int INDEX_LOW = 116;
  localparam int FIELDS_WIDTH = INDEX_WIDTH + 11;

  function automatic logic [FIELDS_WIDTH-1:0] read_fields(input logic [DESC_WIDTH-1:0] desc);
    read_fields = {desc[INDEX_LOW +: INDEX_WIDTH], desc[106:96]};
  endfunction

  logic [FIELDS_WIDTH-1:0] land_fields_after;
  logic [FIELDS_WIDTH-1:0] next_fields_kept;
  logic [FIELDS_WIDTH-1:0] next_fields_popped;

  assign land_fields_after = desc_macro_read ? read_fields(desc_macro_data[DESC_WIDTH-1:0]) : read_fields(desc_land[DESC_WIDTH-1:0]);

  always_comb begin
    if (head_count > COUNT_WIDTH'(1))
      next_fields_kept = read_fields(head_entry[1]);
    else if ((head_count == COUNT_WIDTH'(1)) & arrival)
      next_fields_kept = read_fields(arrival_desc);
    else
      next_fields_kept = land_fields_after;

    if (head_count > COUNT_WIDTH'(2))
      next_fields_popped = read_fields(head_entry[2]);
    else if ((head_count == COUNT_WIDTH'(2)) & arrival)
      next_fields_popped = read_fields(arrival_desc);
    else
      next_fields_popped = land_fields_after;
  end

  always_ff @(posedge clk) begin
    {next_read_index, next_read_tag} <= head_pop ? next_fields_popped : next_fields_kept;
  end

  // BIST COMPARE
  // Every word is all zeros or all ones, so each macro reduces its own word
  // and the expected bit only picks the result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_fail <= 5'b00000;
    end else begin
      for (int m = 0; m < 4; m++) begin
        compare_fail[m] <= compare_valid & (compare_data ? ~(&read_data[128*m +: 128]) : (|read_data[128*m +: 128]));
      end
      compare_fail[4] <= compare_valid & (compare_data ? ~(&desc_land) : (|desc_land));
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

  no_read_into_busy_bank: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) read_valid |-> !busy);
  hairpin_entries_bounded: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({hp_count, bist_local})) !(store_hp && !drain_hp && hp_count == HP_COUNT'(HP_ENTRIES)));
  held_entries_bounded: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({held_count, hp_count, bist_local})) !(store_held && !drain_held && held_count == 2'd2));
  forward_entry_kept: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) port_forward && !forward_drained |-> !(port_entry[HP_POINTER] ? held_push && held_tail == port_entry[0] : hp_push && hp_tail == port_entry[HP_POINTER-1:0]));
  read_trails_write: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) read_valid && hp_push |-> read_row != write_row);
  read_trails_held_write: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) read_valid && held_push |-> read_row != write_row);
  one_push_a_cycle: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({hp_push, held_push})) !(hp_push && held_push));
  one_descriptor_a_cycle: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || $isunknown({hp_desc_valid, held_desc_valid})) !(in_hp && in_held));
  head_arrival_fits: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) arrival |-> after_pop < COUNT_WIDTH'(HEAD_DEPTH));
  next_read_follows: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) next_valid |-> {next_read_index, next_read_tag} == read_fields(next_desc));
  pop_only_valid_head: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) head_pop |-> head_valid);
  completion_expected: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) held_done |-> waiting_count != 3'd0 || in_held);
  ring_not_overrun: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) in_valid |-> 9'(write_pointer - read_pointer) < 9'd256);

endmodule
