// Arm read mux, elbow register, source mux and the output FIFO at mo_.
module hra_egress #(
  parameter int DEPTH = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                counter_clear,

  input  logic                lane_valid,
  input  logic                lane_bypass,
  input  logic [1:0]          lane_bank,
  input  logic                lane_last,
  input  logic [95:0]         lane_user,
  input  logic [10:0]         lane_tag,
  input  logic                lane_recirculated,
  input  logic [3:0][511:0]   read_data,
  input  logic [3:0]          read_selected,

  input  logic [511:0]        bypass_data,
  input  logic [95:0]         bypass_user,
  input  logic                bypass_last,
  output logic                bypass_pop,

  output logic                mo_tvalid,
  input  logic                mo_tready,
  output logic [511:0]        mo_tdata,
  output logic [63:0]         mo_tkeep,
  output logic                mo_tlast,
  output logic [95:0]         mo_tuser,
  output logic [10:0]         mo_tag,
  output logic                mo_recirculated,

  output logic                accepted,       // a segment was taken on mo_ in the cycle before
  output logic                leave,          // last segment of a queued packet taken in the cycle before
  output logic [31:0]         packet_count
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  function automatic logic [63:0] last_keep_of(input logic [11:0] length);
    logic [5:0] tail;
    tail = length[5:0];
    if (length == 12'd0 || length > 12'd2048 || tail == 6'd0) begin
      last_keep_of = '1;
    end else begin
      last_keep_of = (64'd1 << tail) - 64'd1;
    end
  endfunction

  // ELBOW REGISTER
  logic         elbow_valid;
  logic         elbow_bypass;
  logic [511:0] elbow_data;
  logic         elbow_last;
  logic [95:0]  elbow_user;
  logic [10:0]  elbow_tag;
  logic         elbow_recirculated;
  logic         elbow_clock;
  logic         elbow_data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n)
      elbow_valid <= 1'b0;
    else
      elbow_valid <= lane_valid;
  end

  hra_clock_gate u_elbow_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gclk        (elbow_clock)
  );

  // The data keep a gate of their own with the same enable. With one gate for
  // both, synthesis estimated 753 ps against 640 ps for this form.
  hra_clock_gate u_elbow_data_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gclk        (elbow_data_clock)
  );

  // A bypass segment is loaded here from the FIFO head in its lane cycle,
  // three cycles after its issue, so that its FIFO entry is freed a cycle
  // earlier than a read at the source mux would allow.
  always_ff @(posedge elbow_clock) begin
    elbow_bypass <= lane_bypass;
    elbow_last <= lane_bypass ? bypass_last : lane_last;
    elbow_user <= lane_bypass ? bypass_user : lane_user;
    elbow_tag <= lane_tag;
    elbow_recirculated <= lane_recirculated;
  end

  // ARM READ MUX
  // Each arm ORs its two banks, gated by the banks' own read flags, which are
  // one-hot over the four. The arm buses are kept nets, because synthesis
  // otherwise folds the arm select into the SE arm's gates and two wires a
  // bit cross the elbow again.
  (* keep *) logic [1:0][511:0] arm_data;

  for (genvar a = 0; a < 2; a++) begin : g_arm
    assign arm_data[a] = (read_data[2*a] & {512{read_selected[2*a]}}) | (read_data[2*a+1] & {512{read_selected[2*a+1]}});
  end

  always_ff @(posedge elbow_data_clock) begin
    elbow_data <= lane_bypass ? bypass_data : arm_data[lane_bank[1]];
  end

  // SOURCE MUX
  logic         source_valid;
  logic [511:0] source_data;
  logic [95:0]  source_user;
  logic         source_last;
  logic [10:0]  source_tag;
  logic         source_recirculated;
  logic [63:0]  source_keep;

  assign source_valid = elbow_valid;
  assign bypass_pop = lane_valid & lane_bypass;
  assign source_data = elbow_data;
  assign source_user = elbow_user;
  assign source_last = elbow_last;
  assign source_tag = elbow_bypass ? 11'd0 : elbow_tag;
  assign source_recirculated = ~elbow_bypass & elbow_recirculated;

  // SKID
  // The egress register and the skid hold every segment in flight from the
  // reader, so mo_tready only moves them and never reaches back.
  localparam int SKID = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(SKID);

  logic [511:0]             skid_data [SKID];
  logic [95:0]              skid_user [SKID];
  logic [SKID-1:0]          skid_last;
  logic [63:0]              skid_keep [SKID];
  logic [10:0]              skid_tag [SKID];
  logic [SKID-1:0]          skid_recirculated;
  logic [SKID-1:0]          skid_queued;
  logic [POINTER_WIDTH-1:0] skid_write;
  logic [POINTER_WIDTH-1:0] skid_read;
  logic [COUNT_WIDTH-1:0]   skid_count;
  logic                     output_valid;
  logic                     taken;
  logic                     output_free;
  logic                     from_skid;
  logic                     from_source;
  logic                     skid_push;
  logic [SKID-1:0]          skid_clock;

  function automatic logic [POINTER_WIDTH-1:0] step(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(SKID - 1))
      step = '0;
    else
      step = pointer + 1'b1;
  endfunction

  assign taken = output_valid & mo_tready;
  assign output_free = ~output_valid | mo_tready;
  assign from_skid = output_free & (skid_count != '0);
  assign from_source = output_free & (skid_count == '0) & source_valid;
  assign skid_push = source_valid & ~from_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      if (skid_push)
        skid_write <= step(skid_write);
      if (from_skid)
        skid_read <= step(skid_read);
      skid_count <= skid_count + COUNT_WIDTH'(skid_push) - COUNT_WIDTH'(from_skid);
    end
  end

  for (genvar i = 0; i < SKID; i++) begin : g_skid
    logic [511:0] data;
    logic [95:0]  user;
    logic         last;
    logic [63:0]  keep;
    logic [10:0]  tag;
    logic         recirculated;
    logic         queued;

    hra_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gclk        (skid_clock[i])
    );

    always_ff @(posedge skid_clock[i]) begin
      data <= source_data;
      user <= source_user;
      last <= source_last;
      keep <= source_keep;
      tag <= source_tag;
      recirculated <= source_recirculated;
      queued <= ~elbow_bypass;
    end

    assign skid_data[i] = data;
    assign skid_user[i] = user;
    assign skid_last[i] = last;
    assign skid_keep[i] = keep;
    assign skid_tag[i] = tag;
    assign skid_recirculated[i] = recirculated;
    assign skid_queued[i] = queued;
  end

  // EGRESS REGISTER
  // TKEEP is built once at the source and kept in the skid with its segment.
  logic [511:0] head_data;
  logic [95:0]  head_user;
  logic         head_last;
  logic [10:0]  head_tag;
  logic         head_recirculated;
  logic         head_queued;
  logic         output_queued;
  logic [63:0]  head_keep;
  logic         output_clock;

  always_comb begin
    head_data = skid_data[0];
    head_user = skid_user[0];
    head_last = skid_last[0];
    head_keep = skid_keep[0];
    head_tag = skid_tag[0];
    head_recirculated = skid_recirculated[0];
    head_queued = skid_queued[0];
    for (int i = 1; i < SKID; i++) begin
      if (skid_read == POINTER_WIDTH'(i)) begin
        head_data = skid_data[i];
        head_user = skid_user[i];
        head_last = skid_last[i];
        head_keep = skid_keep[i];
        head_tag = skid_tag[i];
        head_recirculated = skid_recirculated[i];
        head_queued = skid_queued[i];
      end
    end
  end

  assign source_keep = source_last ? last_keep_of(source_user[43:32]) : '1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      output_valid <= 1'b0;
    else if (output_free)
      output_valid <= from_skid | from_source;
  end

  assign mo_tvalid = output_valid;

  hra_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (from_skid | from_source),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  // The data select looks only at the skid count, so mo_tready reaches the
  // clock gate enable alone and not the select of every output bit.
  always_ff @(posedge output_clock) begin
    if (skid_count != '0) begin
      mo_tdata <= head_data;
      mo_tuser <= head_user;
      mo_tkeep <= head_keep;
      mo_tag <= head_tag;
      mo_recirculated <= head_recirculated;
      output_queued <= head_queued;
    end else begin
      mo_tdata <= source_data;
      mo_tuser <= source_user;
      mo_tkeep <= source_keep;
      mo_tag <= source_tag;
      mo_recirculated <= source_recirculated;
      output_queued <= ~elbow_bypass;
    end
  end

  // mo_tlast is a control output and must be known from reset, so it has
  // its own flop on the free-running clock, loaded as the gated ones are.
  always_ff @(posedge clk) begin
    if (!rst_n)
      mo_tlast <= 1'b0;
    else if (from_skid | from_source)
      mo_tlast <= (skid_count != '0) ? head_last : source_last;
  end

  // HANDSHAKE REGISTER
  // mo_tready arrives late in the cycle, so the handshake is registered before
  // it reaches the reader's count, the tracker release and the counter.
  logic taken_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      taken_last <= 1'b0;
      leave <= 1'b0;
    end else begin
      accepted <= taken;
      taken_last <= taken & mo_tlast;
      leave <= taken & mo_tlast & output_queued;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear)
      packet_count <= 32'd0;
    else if (taken_last)
      packet_count <= packet_count + 32'd1;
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

  read_from_lane_bank: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) lane_valid && !lane_bypass |-> read_selected == 4'(1 << lane_bank));
  skid_has_room: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) skid_push |-> skid_count < COUNT_WIDTH'(SKID));

endmodule
