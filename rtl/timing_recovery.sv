// Gardner timing error detector on both polarizations and the PI loop that steers pi_code.
// The strobe of slot k is its phase-1 sample, captured at edge c + 1, and the mid sample is
// its phase-0 sample, between the strobes of slots k-1 and k. All three come straight from
// the input registers. The error reaches the loop filter at c + 6, the target code follows
// one edge later, and pi_code walks toward the target by at most one code per edge, so the
// delay from the strobe at the pins to pi_code is 8 cycles and from the mid sample 9. A clear
// walks pi_code back to 128 at the same one code per edge, and only a clk reset sets it at once.
module timing_recovery (
  input  logic       clk,
  input  logic       reset,
  input  logic       clear,
  input  logic       scan_en,
  input  logic       slot_run,
  input  logic       load_odd,
  input  logic       load_even,
  input  logic       slot_valid,

  input  logic [9:0] sample_xi,
  input  logic [9:0] sample_xq,
  input  logic [9:0] sample_yi,
  input  logic [9:0] sample_yq,

  input  logic [3:0] cfg_ted_kp,
  input  logic [3:0] cfg_ted_ki,

  output logic [7:0] pi_code,
  output logic       code_centred,
  output logic       rail_low,
  output logic       rail_high
);

  localparam int LANES = 4;

  logic clk_odd;
  logic clk_even;

  clock_gate u_gate_odd (
    .clk       (clk),
    .enable    (load_odd || clear),
    .scan_en   (scan_en),
    .gated_clk (clk_odd)
  );

  clock_gate u_gate_even (
    .clk       (clk),
    .enable    (load_even || clear),
    .scan_en   (scan_en),
    .gated_clk (clk_even)
  );

  // Internal samples are {adc, 2'b00}, so the detector works on the 10-bit ADC values and
  // the product sum is P / 16. Then e = rnd(P, 12) = rnd(sum, 8).
  logic signed [9:0] lane [LANES];

  assign lane[0] = sample_xi;
  assign lane[1] = sample_xq;
  assign lane[2] = sample_yi;
  assign lane[3] = sample_yq;

  // strobe and mid samples
  // strobe loads the phase-1 sample at c + 2, mid loads the phase-0 sample at c + 1.
  logic signed [9:0]  strobe [LANES];
  logic signed [9:0]  mid [LANES];
  logic signed [10:0] difference [LANES];

  always_ff @(posedge clk_even) begin
    for (int i = 0; i < LANES; i++) begin
      strobe[i] <= lane[i];
      difference[i] <= 11'(lane[i]) - 11'(strobe[i]);
    end
  end

  always_ff @(posedge clk_odd) begin
    for (int i = 0; i < LANES; i++) begin
      mid[i] <= lane[i];
    end
  end

  // products (c + 3), held as carry-save pairs
  // Each pair is exact modulo 2^23, and every sum below fits 23 bits, so the sums wrap safely.
  localparam int PRODUCT_WIDTH = 23;

  logic [PRODUCT_WIDTH-1:0] sum_row [LANES];
  logic [PRODUCT_WIDTH-1:0] carry_row [LANES];
  logic [PRODUCT_WIDTH-1:0] sum_held [LANES];
  logic [PRODUCT_WIDTH-1:0] carry_held [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_product
    mult_carry_save #(
      .A_WIDTH   (11),
      .B_WIDTH   (10),
      .OUT_WIDTH (PRODUCT_WIDTH)
    ) u_mult (
      .a         (difference[i]),
      .b         (mid[i]),
      .sum_row   (sum_row[i]),
      .carry_row (carry_row[i])
    );
  end

  always_ff @(posedge clk_odd) begin
    for (int i = 0; i < LANES; i++) begin
      sum_held[i] <= sum_row[i];
      carry_held[i] <= carry_row[i];
    end
  end

  // sum of all four products as one carry-save pair (c + 4)
  // Two 4:2 compressors take the lanes of each polarization, and a third joins the
  // polarizations.
  function automatic logic [2*PRODUCT_WIDTH-1:0] compress(
    input logic [PRODUCT_WIDTH-1:0] w,
    input logic [PRODUCT_WIDTH-1:0] x,
    input logic [PRODUCT_WIDTH-1:0] y,
    input logic [PRODUCT_WIDTH-1:0] z
  );
    logic [PRODUCT_WIDTH-1:0] inner_carry;
    logic [PRODUCT_WIDTH-1:0] parity;
    logic [PRODUCT_WIDTH-1:0] outer_carry;

    inner_carry = ((w & x) | (w & y) | (x & y)) << 1;
    parity = w ^ x ^ y ^ z;
    outer_carry = (parity & inner_carry) | (~parity & z);
    return {outer_carry << 1, parity ^ inner_carry};
  endfunction

  logic [PRODUCT_WIDTH-1:0] pair_x [2];
  logic [PRODUCT_WIDTH-1:0] pair_y [2];
  logic [PRODUCT_WIDTH-1:0] total_save;
  logic [PRODUCT_WIDTH-1:0] total_carry;
  logic                     pair_valid;
  logic                     previous_valid;

  assign {pair_x[1], pair_x[0]} = compress(sum_held[0], carry_held[0], sum_held[1], carry_held[1]);
  assign {pair_y[1], pair_y[0]} = compress(sum_held[2], carry_held[2], sum_held[3], carry_held[3]);

  always_ff @(posedge clk_even) begin
    {total_carry, total_save} <= compress(pair_x[0], pair_x[1], pair_y[0], pair_y[1]);
  end

  always_ff @(posedge clk_even) begin
    if (clear) begin
      pair_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      pair_valid <= slot_valid && previous_valid;
      previous_valid <= slot_valid;
    end
  end

  // error (c + 5)
  localparam logic signed [PRODUCT_WIDTH-1:0] HALF = 23'sd128;

  logic signed [PRODUCT_WIDTH-1:0] error_sum;
  logic signed [14:0]              error;

  assign error_sum = total_save + total_carry + HALF;

  always_ff @(posedge clk_odd) begin
    if (clear || !pair_valid) begin
      error <= 15'sd0;
    end else begin
      error <= 15'(error_sum >>> 8);
    end
  end

  // loop filter (c + 6)
  // The register holds integ before its clamp, which is applied where integ is read, so
  // the path from the ki shadow ends in the adder. rnd(e, s) = floor(2e / 2^s) / 2 rounded up
  // by the bit shifted out last. With t = ~(2e) >>> s, integ - rnd(e, s) is integ plus
  // (t >>> 1) plus t[0], and {integ, 1} + t carries t[0] into bit 1, so one adder does it.
  localparam logic signed [17:0] INTEG_RESET = 18'sd32768;

  logic signed [17:0] integ_unclamped;
  logic [15:0]        integ;
  logic signed [14:0] prop;
  logic signed [15:0] doubled_error;
  logic signed [15:0] inverted_ki;
  logic signed [15:0] shifted_kp;
  logic signed [17:0] integ_next;

  always_comb begin
    if (integ_unclamped < 0) begin
      integ = 16'd0;
    end else if (integ_unclamped > 18'sd65535) begin
      integ = 16'hffff;
    end else begin
      integ = integ_unclamped[15:0];
    end
  end

  assign doubled_error = {error, 1'b0};
  assign inverted_ki = (~doubled_error) >>> cfg_ted_ki;
  assign shifted_kp = doubled_error >>> cfg_ted_kp;
  assign integ_next = 18'(($signed({2'b00, integ, 1'b1}) + 19'(inverted_ki)) >>> 1);

  always_ff @(posedge clk_even) begin
    if (clear || !slot_run) begin
      integ_unclamped <= INTEG_RESET;
      prop <= 15'sd0;
    end else begin
      prop <= 15'(shifted_kp >>> 1) + $signed({14'd0, shifted_kp[0]});
      integ_unclamped <= integ_next;
    end
  end

  // target and pi_code, every edge
  localparam logic [7:0] CODE_RESET = 8'd128;

  // rnd(integ, 8) - prop, with the rounding bit as a carry into the same adder
  logic [7:0]         target;
  logic signed [15:0] target_next;

  assign target_next = $signed({8'd0, integ[15:8]}) + $signed({15'd0, integ[7]}) - 16'(prop);

  always_ff @(posedge clk) begin
    if (clear) begin
      target <= CODE_RESET;
      rail_low <= 1'b0;
      rail_high <= 1'b0;
    end else begin
      rail_low <= (target_next < 0);
      rail_high <= (target_next > 16'sd255);
      if (target_next < 0) begin
        target <= 8'd0;
      end else if (target_next > 16'sd255) begin
        target <= 8'd255;
      end else begin
        target <= target_next[7:0];
      end
    end
  end

  // During a clear the code heads for 128 instead of the target, which takes its reset value
  // only at the first clear edge. The clear selects between the compares, so it stays off the
  // path from the target register.
  logic code_up;
  logic code_down;

  assign code_up = clear ? !pi_code[7] : (target > pi_code);
  assign code_down = clear ? (pi_code[7] && (pi_code[6:0] != 7'd0)) : (target < pi_code);
  assign code_centred = (pi_code == CODE_RESET);

  always_ff @(posedge clk) begin
    if (reset) begin
      pi_code <= CODE_RESET;
    end else if (code_up) begin
      pi_code <= pi_code + 8'd1;
    end else if (code_down) begin
      pi_code <= pi_code - 8'd1;
    end
  end

endmodule
