module hra_mbist_stub #(
  parameter bit STUCK = 1'b0,   // one cell of queue 2, macro 1 reads 0
  parameter int STUCK_ADDRESS = 90,
  parameter int STUCK_BIT = 77
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            active,
  input  logic            mem_ce,
  input  logic            mem_we,
  input  logic [7:0]      mem_addr,
  input  logic            mem_data,
  input  logic            compare_valid,
  input  logic            compare_data,
  output logic [3:0][4:0] compare_fail
);

  // FOUR QUEUES OF FIVE MACROS
  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    always_ff @(posedge clk) begin
      ce <= active & mem_ce;
      we <= mem_we;
      addr <= mem_addr;
      wdata <= {128{mem_data}};
    end

    for (genvar m = 0; m < 5; m++) begin : g_macro
      logic [127:0] rdata;

      hra_sram u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata)
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          compare_fail[q][m] <= 1'b0;
        end else begin
          compare_fail[q][m] <= compare_valid & (rdata != {128{compare_data}});
        end
      end
    end
  end

  // STUCK CELL
  // Cleared between edges, so every read after a write of 1 returns 0
  if (STUCK) begin : g_stuck
    always @(negedge clk) begin
      g_queue[2].g_macro[1].u_sram.u_macro.mem[STUCK_ADDRESS][STUCK_BIT] = 1'b0;
    end
  end

endmodule
