// March C- controller driving every memory of the four queues in parallel.
module hra_mbist #(
  parameter int READ_LATENCY = 2   // cycles from a read on mem_* to its data at the compare register
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            traffic_seen,
  output logic            active,
  output logic            refused,
  output logic            done,
  output logic            fail,
  output logic            busy,
  output logic            mem_ce,
  output logic            mem_we,
  output logic [7:0]      mem_addr,
  output logic            mem_data,
  output logic            compare_valid,
  output logic            compare_data,
  input  logic [3:0][4:0] compare_fail,
  output logic            clear_queues
);

  // March elements: {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;
  localparam logic [2:0] ELEMENT_DRAIN = 3'd6;

  // Drain long enough for a queue that registers its mismatch up to three cycles after compare_valid
  localparam int DRAIN_CYCLES = READ_LATENCY + 4;

  // SEQUENCER
  logic [2:0] element;
  logic [7:0] address;
  logic       pair_write;      // the write of a read-write pair
  logic [3:0] drain_count;
  logic       descending;
  logic       next_descending;
  logic       pair_element;
  logic       last_address;
  logic       operation_read;
  logic       operation_bit;   // data written, or value expected
  logic       finishing;
  logic       clearing;

  assign descending = (element == ELEMENT_DOWN_R0_W1) | (element == ELEMENT_DOWN_R1_W0);
  assign next_descending = (element == ELEMENT_UP_R1_W0) | (element == ELEMENT_DOWN_R0_W1);
  assign pair_element = (element != ELEMENT_W0) & (element != ELEMENT_R0);
  assign last_address = descending ? (address == 8'h00) : (address == 8'hFF);
  assign operation_read = (element == ELEMENT_R0) | (pair_element & !pair_write);

  // The queues are cleared in the last busy cycle, before traffic can be enabled
  assign clearing = busy & (element == ELEMENT_DRAIN) & (drain_count == 4'(DRAIN_CYCLES - 1));
  assign finishing = busy & (element == ELEMENT_DRAIN) & (drain_count == 4'(DRAIN_CYCLES));

  always_comb begin
    case (element)
      ELEMENT_UP_R0_W1: operation_bit = pair_write;
      ELEMENT_UP_R1_W0: operation_bit = !pair_write;
      ELEMENT_DOWN_R0_W1: operation_bit = pair_write;
      ELEMENT_DOWN_R1_W0: operation_bit = !pair_write;
      default: operation_bit = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      element <= ELEMENT_W0;
      address <= 8'h00;
      pair_write <= 1'b0;
      drain_count <= '0;
    end else if (!busy) begin
      if (start & !traffic_seen) begin
        busy <= 1'b1;
        element <= ELEMENT_W0;
        address <= 8'h00;
        pair_write <= 1'b0;
        drain_count <= '0;
      end
    end else if (element == ELEMENT_DRAIN) begin
      drain_count <= drain_count + 4'd1;
      if (finishing) begin
        busy <= 1'b0;
      end
    end else if (pair_element & !pair_write) begin
      pair_write <= 1'b1;
    end else begin
      pair_write <= 1'b0;
      if (last_address) begin
        element <= element + 3'd1;
        address <= next_descending ? 8'hFF : 8'h00;
      end else if (descending) begin
        address <= address - 8'd1;
      end else begin
        address <= address + 8'd1;
      end
    end
  end

  assign active = busy;

  // MEMORY PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= 8'h00;
      mem_data <= 1'b0;
    end else begin
      mem_ce <= busy & (element != ELEMENT_DRAIN);
      mem_we <= busy & (element != ELEMENT_DRAIN) & !operation_read;
      mem_addr <= address;
      mem_data <= operation_bit;
    end
  end

  // EXPECTED DATA
  // The first stage lines up with mem_*, the rest cover the read latency
  logic [READ_LATENCY:0] expect_valid;
  logic [READ_LATENCY:0] expect_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid <= '0;
      expect_data <= '0;
    end else begin
      expect_valid <= {expect_valid[READ_LATENCY-1:0], busy & (element != ELEMENT_DRAIN) & operation_read};
      expect_data <= {expect_data[READ_LATENCY-1:0], operation_bit};
    end
  end

  assign compare_valid = expect_valid[READ_LATENCY];
  assign compare_data = expect_data[READ_LATENCY];

  // RESULT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      refused <= 1'b0;
      clear_queues <= 1'b0;
    end else begin
      clear_queues <= clearing;
      if (!busy & start & traffic_seen) begin
        refused <= 1'b1;
      end else if (!busy & start) begin
        refused <= 1'b0;
        done <= 1'b0;
        fail <= 1'b0;
      end else begin
        if (busy & (|compare_fail)) begin
          fail <= 1'b1;
        end
        if (finishing) begin
          done <= 1'b1;
        end
      end
    end
  end

endmodule
