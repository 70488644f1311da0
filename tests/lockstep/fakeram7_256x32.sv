// Symbol buffer macro for the lock-step bench, with seeded power-up contents
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  // Both designs load the same contents, so their reads of rows never written agree.
  initial begin
    int unsigned seed;
    logic [63:0] state;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = {32'h5bd1_e995, seed} ^ 64'h9e37_79b9_7f4a_7c15;
    for (int row = 0; row < 256; row++) begin
      state = state * 64'h2545_f491_4f6c_dd1d + 64'd1442695040888963407;
      memory[row] = state[63:32];
    end
  end

  // A write replaces the word. A cycle without ce_in returns a marker, so that a design
  // that uses the read data of such a cycle shows it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 32'hdead_beef;
    end
  end

endmodule
