// Loopback translator that patches the IPv4 and L4 checksums of recirculated packets.
module hra_loopback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_sop,
  input  logic [4:0]   in_index,
  input  logic [511:0] in_data,
  input  logic [95:0]  in_user,
  input  logic [1:0]   in_queue,        // from the placer, with the SOP
  input  logic [7:0]   in_slot,         // start slot, with the SOP

  output logic         out_valid,
  output logic [1:0]   out_queue,
  output logic [7:0]   out_slot,
  output logic [511:0] out_data
);

  // RFC 1624 equation 3, with the UDP zero rule
  function automatic logic [15:0] patched(input logic [15:0] checksum, input logic [15:0] delta, input logic udp);
    logic [16:0] sum;
    logic [15:0] folded;
    sum = {1'b0, ~checksum} + {1'b0, delta};
    folded = sum[15:0] + 16'(sum[16]);
    patched = ~folded;
    if (udp && checksum == 16'h0000) begin
      patched = 16'h0000;
    end else if (udp && patched == 16'h0000) begin
      patched = 16'hFFFF;
    end
  endfunction

  // PACKET STATE
  logic [95:0]  packet_user;
  logic [1:0]   packet_queue;
  logic [7:0]   packet_slot;
  logic [95:0]  user;
  logic [1:0]   queue;
  logic [7:0]   slot;

  assign user = in_sop ? in_user : packet_user;
  assign queue = in_sop ? in_queue : packet_queue;
  assign slot = in_sop ? in_slot : packet_slot;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      packet_queue <= queue;
      packet_slot <= slot + 8'd1;
    end
    if (in_valid & in_sop) begin
      packet_user <= in_user;
    end
  end

  // FIELD POSITIONS
  logic       ipv4;
  logic [5:0] l3_offset;
  logic [1:0] l4_kind;
  logic [7:0] l4_offset;
  logic       tcp;
  logic       udp;
  logic [6:0] ip_position;
  logic [8:0] l4_position;
  logic       ip_hit;
  logic       l4_hit;

  assign ipv4 = user[47];
  assign l3_offset = user[53:48];
  assign l4_kind = user[55:54];
  assign l4_offset = user[63:56];
  assign tcp = (l4_kind == 2'd1);
  assign udp = (l4_kind == 2'd2);
  assign ip_position = 7'(l3_offset) + 7'd10;
  assign l4_position = 9'(l4_offset) + (tcp ? 9'd16 : 9'd6);
  assign ip_hit = ipv4 & ~l3_offset[0] & (in_index == 5'(ip_position[6]));
  assign l4_hit = (tcp | udp) & ~l4_offset[0] & (in_index == 5'(l4_position[8:6]));

  // FIRST STAGE
  logic         first_valid;
  logic [511:0] first_data;
  logic [1:0]   first_queue;
  logic [7:0]   first_slot;
  logic         first_ip_hit;
  logic [4:0]   first_ip_word;
  logic [15:0]  first_ip_delta;
  logic         first_l4_hit;
  logic [4:0]   first_l4_word;
  logic [15:0]  first_l4_delta;
  logic         first_udp;
  logic         first_clock;

  hra_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (first_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= in_valid;
  end

  always_ff @(posedge first_clock) begin
    first_data <= in_data;
    first_queue <= queue;
    first_slot <= slot;
    first_ip_hit <= ip_hit;
    first_ip_word <= ip_position[5:1];
    first_ip_delta <= user[79:64];
    first_l4_hit <= l4_hit;
    first_l4_word <= l4_position[5:1];
    first_l4_delta <= user[95:80];
    first_udp <= udp;
  end

  // CHECKSUM ARITHMETIC
  // A 16-bit field has its high byte at the lower byte address.
  logic [15:0] ip_raw;
  logic [15:0] l4_raw;
  logic [15:0] ip_new;
  logic [15:0] l4_new;

  assign ip_raw = first_data[16*first_ip_word +: 16];
  assign l4_raw = first_data[16*first_l4_word +: 16];
  assign ip_new = patched({ip_raw[7:0], ip_raw[15:8]}, first_ip_delta, 1'b0);
  assign l4_new = patched({l4_raw[7:0], l4_raw[15:8]}, first_l4_delta, first_udp);

  // SECOND STAGE
  logic         second_valid;
  logic [511:0] second_data;
  logic [1:0]   second_queue;
  logic [7:0]   second_slot;
  logic [31:0]  second_ip_select;
  logic [15:0]  second_ip_value;
  logic [31:0]  second_l4_select;
  logic [15:0]  second_l4_value;
  logic         second_clock;

  hra_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gclk        (second_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;
  end

  always_ff @(posedge second_clock) begin
    second_data <= first_data;
    second_queue <= first_queue;
    second_slot <= first_slot;
    second_ip_select <= first_ip_hit ? (32'd1 << first_ip_word) : 32'd0;
    second_ip_value <= ip_new;
    second_l4_select <= first_l4_hit ? (32'd1 << first_l4_word) : 32'd0;
    second_l4_value <= l4_new;
  end

  // WORD REPLACEMENT
  always_comb begin
    for (int w = 0; w < 32; w++) begin
      if (second_l4_select[w]) begin
        out_data[16*w +: 16] = {second_l4_value[7:0], second_l4_value[15:8]};
      end else if (second_ip_select[w]) begin
        out_data[16*w +: 16] = {second_ip_value[7:0], second_ip_value[15:8]};
      end else begin
        out_data[16*w +: 16] = second_data[16*w +: 16];
      end
    end
  end

  assign out_valid = second_valid;
  assign out_queue = second_queue;
  assign out_slot = second_slot;

endmodule
