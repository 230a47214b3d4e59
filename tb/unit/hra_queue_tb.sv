// Unit testbench of one bank's write entries and read path against a behavioural memory.
module hra_queue_tb;

  parameter int RANDOM_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         hp_push;
  logic         held_push;
  logic [7:0]   write_row;
  logic [511:0] write_data;
  logic         busy;
  logic         held_empty;
  logic         held_full;
  logic         read_valid;
  logic [7:0]   read_row;
  logic [511:0] read_data;
  logic         read_selected;
  logic         head_valid;
  logic         next_valid;
  logic         head_open;
  logic         open_active;
  logic [5:0]   open_pushed;
  logic [4:0]   compare_fail;

  always #5 clk = ~clk;

  hra_queue #(.QUEUE(1)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .clear           (1'b0),
    .hp_push         (hp_push),
    .held_push       (held_push),
    .write_row       (write_row),
    .write_data      (write_data),
    .busy            (busy),
    .held_empty      (held_empty),
    .held_full       (held_full),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_data       (read_data),
    .read_selected   (read_selected),
    .hp_desc_valid   (1'b0),
    .hp_desc_queue   (2'd0),
    .hp_desc         ('0),
    .held_desc_valid (1'b0),
    .held_desc_queue (2'd0),
    .held_desc       ('0),
    .held_done       (1'b0),
    .held_queue_push (1'b0),
    .head_valid      (head_valid),
    .head_desc       (),
    .head_segments   (),
    .next_valid      (next_valid),
    .next_desc       (),
    .next_read_index (),
    .next_read_tag   (),
    .head_pop        (1'b0),
    .head_open       (head_open),
    .open_active     (open_active),
    .open_pushed     (open_pushed),
    .bist_active     (1'b0),
    .bist_ce         (1'b0),
    .bist_we         (1'b0),
    .bist_addr       (8'd0),
    .bist_data       (1'b0),
    .compare_valid   (1'b0),
    .compare_data    (1'b0),
    .compare_fail    (compare_fail)
  );

  // REFERENCE
  logic [511:0] memory [256];
  bit           written [256];
  int           errors = 0;
  int           reads_checked = 0;
  int           busy_cycles = 0;
  logic [511:0] expected [$];

  function automatic logic [511:0] random_data();
    logic [511:0] d;
    for (int i = 0; i < 16; i++)
      d[32*i +: 32] = $urandom();
    return d;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // Read data lands in the read register two edges after the read's edge.
  logic [511:0] pipe_data [2];
  logic         pipe_valid [2];

  always @(posedge clk) begin
    if (rst_n === 1'b1 && busy === 1'b1)
      busy_cycles++;
    if (rst_n === 1'b1 && read_valid === 1'b1 && busy === 1'b1)
      fail($sformatf("row %0d read while the bank is busy", read_row));
  end

  // Inputs change just after an edge, the checks look at the state just before the next one.
  task automatic step(bit push, logic [7:0] push_row, bit read, logic [7:0] row_to_read);
    logic [511:0] data;
    data = random_data();
    hp_push = push;
    write_row = push_row;
    write_data = data;
    read_valid = read;
    read_row = row_to_read;
    #1;
    if (read && busy)
      fail($sformatf("bank closed to the read of row %0d by a hairpin push with its entries in use", row_to_read));
    if (read)
      expected.push_back(memory[row_to_read]);
    if (push) begin
      memory[push_row] = data;
      written[push_row] = 1'b1;
    end
    @(posedge clk);
    #1;
    hp_push = 1'b0;
    read_valid = 1'b0;
  endtask

  // The read register loads at the second edge after the read, and read_selected tells which.
  always @(posedge clk) begin
    #2;
    if (rst_n === 1'b1 && read_selected === 1'b1) begin
      if (expected.size() == 0) begin
        fail("read data without a read");
      end else begin
        logic [511:0] want;
        want = expected.pop_front();
        reads_checked++;
        if (read_data !== want)
          fail($sformatf("read data %h..., expected %h...", read_data[511:480], want[511:480]));
      end
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) step(1'b0, 8'd0, 1'b0, 8'd0);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    rst_n = 1'b0;
    hp_push = 1'b0;
    held_push = 1'b0;
    write_row = 8'd0;
    write_data = '0;
    read_valid = 1'b0;
    read_row = 8'd0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    idle(4);

    // FOUR READS BESIDE FOUR PUSHES
    // The heads of the four queues (rows 10, 74, 138, 202) and their tails all lie in this
    // bank, so the reader reads it in four cycles in a row while a hairpin segment is pushed to
    // it in each of them. The bank must stay open to all four reads.
    for (int q = 0; q < 4; q++) begin
      step(1'b1, 8'(64 * q + 10), 1'b0, 8'd0);
      idle(1);
    end
    idle(4);
    for (int q = 0; q < 4; q++)
      step(1'b1, 8'(64 * q + 11), 1'b1, 8'(64 * q + 10));
    // the four pushed rows read back, the first two while still in the entries
    for (int q = 0; q < 4; q++)
      step(1'b0, 8'd0, 1'b1, 8'(64 * q + 11));
    idle(8);
    $display("- directed: four reads in a row beside four hairpin pushes, %0d busy cycles", busy_cycles);

    // RANDOM STREAMS
    // A hairpin stream and a reader over the four queues' slots, each packet on
    // consecutive slots of one queue, as the placer lays them out. Slot j of a queue is in bank
    // {j[0], j[1]}, and only the slots of this bank (1) reach the DUT. The reader reads a slot
    // only after its push, and waits while the bank is busy, which must never happen.
    begin
      automatic int tail [4] = '{0, 0, 0, 0};
      automatic int head [4] = '{0, 0, 0, 0};
      automatic int push_queue = 0;
      automatic int push_left = 0;
      automatic int read_queue = 0;
      automatic int read_left = 0;
      int pushed_at [4][int];
      automatic int lost = 0;
      for (int c = 0; c < RANDOM_CYCLES; c++) begin
        bit push;
        bit read;
        logic [7:0] prow;
        logic [7:0] rrow;
        int slot;
        push = 1'b0;
        read = 1'b0;
        prow = 8'd0;
        rrow = 8'd0;
        // hairpin stream: packets of 1 to 4 segments, mostly one, at most one segment a cycle
        if (push_left == 0 && $urandom_range(99) < 90) begin
          push_queue = $urandom_range(3);
          push_left = ($urandom_range(99) < 60) ? 1 : $urandom_range(4, 1);
          if (tail[push_queue] - head[push_queue] + push_left > 200)
            push_left = 0;
        end
        if (push_left > 0) begin
          slot = tail[push_queue] % 256;
          pushed_at[push_queue][tail[push_queue]] = c;
          if ({slot[0], slot[1]} == 2'd1) begin
            push = 1'b1;
            prow = 8'(64 * push_queue + slot / 4);
          end
          tail[push_queue]++;
          push_left--;
        end
        // reader: whole packets of 1 to 4 segments from any queue that holds them pushed
        if (read_left == 0) begin
          int q;
          q = $urandom_range(3);
          if (tail[q] - head[q] >= 1) begin
            read_queue = q;
            read_left = $urandom_range(99) < 60 ? 1 : $urandom_range(4, 1);
            if (read_left > tail[q] - head[q])
              read_left = tail[q] - head[q];
          end
        end
        if (read_left > 0 && head[read_queue] < tail[read_queue] &&
            pushed_at[read_queue][head[read_queue]] < c) begin
          slot = head[read_queue] % 256;
          if ({slot[0], slot[1]} == 2'd1) begin
            hp_push = push;
            #0;
            if (dut.busy) begin
              lost++;
            end else begin
              read = 1'b1;
              rrow = 8'(64 * read_queue + slot / 4);
            end
          end
          if (read || {slot[0], slot[1]} != 2'd1) begin
            head[read_queue]++;
            read_left--;
          end
        end
        step(push, prow, read, rrow);
      end
      if (lost != 0)
        fail($sformatf("the reader waited %0d cycles on the busy bank", lost));
    end
    idle(8);

    if (expected.size() != 0)
      fail($sformatf("%0d reads never returned data", expected.size()));
    $display("- %0d reads checked, %0d busy cycles", reads_checked, busy_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
