// Pilot pattern LFSR: four output bits per pilot, restarted from the seed before s0
module pilot_pattern (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        slot_run,
  input  logic [15:0] seed,
  input  logic [5:0]  position,
  input  logic        grid_on,
  input  logic        grid_switch,
  input  logic [15:0] switch_state,
  output logic [3:0]  pattern
);

  logic        advance;
  logic        load;
  logic [15:0] source;
  logic [15:0] steps [5];
  logic [3:0]  outputs;
  logic        gated_clk;
  logic [15:0] state;

  // pilot p's bits are used up to edge c_p + 11
  assign advance = grid_on && (position == 6'd10);
  assign load = clear || !slot_run;

  assign source = load ? seed : state;

  // four steps of s >>= 1, s ^= 0xB400 when the bit shifted out is 1
  always_comb begin
    steps[0] = source;
    for (int i = 0; i < 4; i++) begin
      outputs[i] = steps[i][0];
      steps[i + 1] = {1'b0, steps[i][15:1]} ^ (steps[i][0] ? 16'hB400 : 16'h0000);
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (load || advance || grid_switch),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // A grid switch puts the command's state in place for the next advance, which gives pilot P
  // its bits. The pattern of the last old pilot stays until its capture.
  always_ff @(posedge gated_clk) begin
    if (grid_switch) begin
      state <= switch_state;
    end else begin
      state <= steps[4];
      pattern <= outputs;
    end
  end

endmodule
