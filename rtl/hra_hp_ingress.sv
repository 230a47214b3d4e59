// Hairpin input register at the pins, framing and the key register beside the tracker.
module hra_hp_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         counter_clear,

  input  logic         hp_tvalid,
  input  logic [511:0] hp_tdata,
  input  logic [63:0]  hp_tkeep,
  input  logic         hp_tlast,
  input  logic [95:0]  hp_tuser,

  output logic         sop_valid,       // SOP in the input register
  output logic [5:0]   sop_segments,

  output logic         key_valid,
  output logic         key_sop,
  output logic [4:0]   key_index,       // segment number in the packet
  output logic [5:0]   key_segments,
  output logic [31:0]  key_hash,
  output logic [511:0] key_data,
  output logic [95:0]  key_user,

  output logic [31:0]  packet_count,
  output logic [2:0]   error_flags      // length, framing, odd offset
);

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

  // INPUT REGISTER
  logic         in_valid;
  logic [511:0] in_data;
  logic [63:0]  in_keep;
  logic         in_last;
  logic [95:0]  in_user;
  logic [4:0]   in_index;
  logic         input_clock;

  hra_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (hp_tvalid),
    .test_enable (scan_en),
    .gclk        (input_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= hp_tvalid;
  end

  // FRAMING
  // The SOP takes its framing from the length in the input register and later
  // segments take it from the registers of the packet. Both checks are formed
  // in parallel and the SOP flag picks one, so the length decode never meets
  // the 64-bit keep compare in series.
  logic [4:0]   expected_index;
  logic [5:0]   packet_segments;
  logic [63:0]  packet_last_keep;
  logic         in_sop;
  logic [11:0]  in_length;
  logic [5:0]   in_segments;
  logic         sop_final;
  logic         rest_final;
  logic         in_final;
  logic [4:0]   next_index;
  logic         keep_all;
  logic         sop_keep_ok;
  logic         rest_keep_ok;
  logic         keep_ok;

  assign in_sop = (in_index == 5'd0);
  assign in_length = in_user[43:32];
  assign sop_segments = segments_of(in_length);
  assign in_segments = in_sop ? sop_segments : packet_segments;
  assign sop_final = (in_length != 12'd0) & (in_length <= 12'd64);
  assign rest_final = (6'(in_index) == packet_segments - 6'd1);
  assign in_final = in_sop ? sop_final : rest_final;
  assign next_index = in_final ? 5'd0 : in_index + 5'd1;
  assign sop_valid = in_valid & in_sop;

  assign keep_all = &in_keep;
  assign sop_keep_ok = sop_final ? (in_keep == last_keep_of(in_length)) : keep_all;
  assign rest_keep_ok = rest_final ? (in_keep == packet_last_keep) : keep_all;
  assign keep_ok = in_sop ? sop_keep_ok : rest_keep_ok;

  always_ff @(posedge clk) begin
    if (!rst_n)
      expected_index <= 5'd0;
    else if (in_valid)
      expected_index <= next_index;
  end

  always_ff @(posedge clk) begin
    if (in_valid & in_sop) begin
      packet_segments <= sop_segments;
      packet_last_keep <= last_keep_of(in_length);
    end
  end

  always_ff @(posedge input_clock) begin
    in_data <= hp_tdata;
    in_keep <= hp_tkeep;
    in_last <= hp_tlast;
    in_user <= hp_tuser;
    in_index <= in_valid ? next_index : expected_index;
  end

  // ERRORS AND COUNTER
  logic length_error;
  logic framing_error;
  logic odd_error;

  assign length_error = sop_valid & (in_length == 12'd0 || in_length > 12'd2048);
  assign framing_error = in_valid & ((in_last != in_final) | ~keep_ok);
  assign odd_error = sop_valid & ((in_user[47] & in_user[48]) | ((in_user[55:54] == 2'd1 || in_user[55:54] == 2'd2) & in_user[56]));

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      error_flags <= 3'b000;
      packet_count <= 32'd0;
    end else begin
      error_flags <= error_flags | {odd_error, framing_error, length_error};
      if (sop_valid)
        packet_count <= packet_count + 32'd1;
    end
  end

  // KEY REGISTER
  logic key_clock;

  hra_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (key_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      key_valid <= 1'b0;
    else
      key_valid <= in_valid;
  end

  always_ff @(posedge key_clock) begin
    key_sop <= in_sop;
    key_index <= in_index;
    key_segments <= in_segments;
    key_hash <= in_user[31:0];
    key_data <= in_data;
    key_user <= in_user;
  end

endmodule
