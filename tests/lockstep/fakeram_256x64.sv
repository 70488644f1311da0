// Pilot history macro for the lock-step bench, with seeded power-up contents
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // Both designs load the same contents, so host reads of rows never written agree.
  initial begin
    int unsigned seed;
    logic [63:0] state;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = {32'h27d4_eb2f, seed} ^ 64'hc2b2_ae3d_27d4_eb4f;
    for (int row = 0; row < 256; row++) begin
      state = state * 64'h2545_f491_4f6c_dd1d + 64'd1442695040888963407;
      memory[row] = state ^ (state >> 29);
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
      rd_out <= 64'hdead_beef_dead_beef;
    end
  end

endmodule
