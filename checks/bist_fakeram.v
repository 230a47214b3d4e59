module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  // ACCESS COUNTS
  integer reads [0:255];
  integer writes [0:255];
  integer unknown_controls;
  reg     settled;       // ce_in has been 0 or 1 once, so the reset has reached the controls
  integer index;

  // FAULT
  // One instance, named by +fault_macro=NAME, can hold bit FAULT_BIT stuck at 0 in every word.
  localparam integer FAULT_BIT = 77;
  reg faulty;
  reg [8*200-1:0] wanted;
  reg [8*200-1:0] path;

  function automatic contains(input [8*200-1:0] text, input [8*200-1:0] part);
    integer text_length;
    integer part_length;
    integer start;
    integer offset;
    reg same;
    begin
      text_length = 0;
      part_length = 0;
      for (offset = 0; offset < 200; offset = offset + 1) begin
        if (text[8*offset +: 8] != 0) text_length = offset + 1;
        if (part[8*offset +: 8] != 0) part_length = offset + 1;
      end
      contains = 0;
      for (start = 0; start + part_length <= text_length; start = start + 1) begin
        same = 1;
        for (offset = 0; offset < part_length; offset = offset + 1) begin
          if (text[8*(start + offset) +: 8] != part[8*offset +: 8]) same = 0;
        end
        if (same && part_length > 0) contains = 1;
      end
    end
  endfunction

  initial begin
    for (index = 0; index < 256; index = index + 1) begin
      reads[index] = 0;
      writes[index] = 0;
    end
    unknown_controls = 0;
    settled = 0;
    path = 0;
    $sformat(path, "%m");
    wanted = 0;
    faulty = $value$plusargs("fault_macro=%s", wanted) && contains(path, wanted);
    if (faulty) $display("FAULT bit %0d stuck at 0 in %m", FAULT_BIT);
  end

  // The kit's model with the same behaviour: a write replaces the word and returns the old one,
  // and rd_out holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in === 1'bx || ce_in === 1'bz || (ce_in && (^we_in === 1'bx || ^addr_in === 1'bx))) begin
      if (settled) unknown_controls = unknown_controls + 1;
    end else begin
      settled = 1;
    end
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        writes[addr_in] = writes[addr_in] + 1;
      end else begin
        reads[addr_in] = reads[addr_in] + 1;
      end
      rd_out <= faulty ? (mem[addr_in] & ~(128'd1 << FAULT_BIT)) : mem[addr_in];
    end
  end

  // REPORT
  integer fewest_reads;
  integer most_reads;
  integer fewest_writes;
  integer most_writes;

  final begin
    fewest_reads = reads[0];
    most_reads = reads[0];
    fewest_writes = writes[0];
    most_writes = writes[0];
    for (index = 1; index < 256; index = index + 1) begin
      if (reads[index] < fewest_reads) fewest_reads = reads[index];
      if (reads[index] > most_reads) most_reads = reads[index];
      if (writes[index] < fewest_writes) fewest_writes = writes[index];
      if (writes[index] > most_writes) most_writes = writes[index];
    end
    $display("MACRO %m reads %0d to %0d writes %0d to %0d unknown %0d",
             fewest_reads, most_reads, fewest_writes, most_writes, unknown_controls);
  end

endmodule
