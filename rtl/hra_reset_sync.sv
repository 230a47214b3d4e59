// Reset synchronizer with asynchronous assertion and two-flop release.
module hra_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stages;
  logic       functional;

  // The only asynchronous reset in the design
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // TEST BYPASS
  // The bypass is a kit cell, so that test_mode gates the pin in the first gate and the case analysis
  // of func blocks it there. Synthesis built the plain choice with a consensus term (pin low and stage
  // low) that test_mode does not gate, and the pin then reached every register behind the synchronizer.
  assign functional = ~test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (functional),
    .B2 (stages[1]),
    .Y  (rst_n)
  );

endmodule
