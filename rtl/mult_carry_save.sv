// Signed multiplier without its final adder: sum_row + carry_row equals a * b modulo
// 2^OUT_WIDTH. b is recoded in radix-4 Booth digits, which halves the partial products. With
// B_DIGITS set, b arrives already recoded as {negative, two, one} from booth_recode, so that a
// caller can register the digits ahead of the multiplier.
// Each row carries an inverted sign bit instead of a sign extension, and one constant row
// takes back the offset that this adds. The +1 of every negated digit goes into that row too
// when the two do not overlap, or else into a row of its own. A tree of 4:2 and 3:2
// compressors, whichever gives the shorter XOR path at each level, reduces the rows to two,
// which the caller registers and adds in the next stage.
module mult_carry_save #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter int OUT_WIDTH = 25,
  parameter bit B_DIGITS = 1'b0,
  localparam int DIGITS = (B_WIDTH + B_WIDTH % 2) / 2,
  localparam int B_PORT = B_DIGITS ? 3 * DIGITS : B_WIDTH
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic [B_PORT-1:0]         b,
  output logic [OUT_WIDTH-1:0]      sum_row,
  output logic [OUT_WIDTH-1:0]      carry_row
);

  localparam bit SHARED = (2 * DIGITS - 2 < A_WIDTH);
  localparam int ROWS = SHARED ? DIGITS + 1 : DIGITS + 2;

  // rows left by one level of 3:2 or of 4:2 compressors
  function automatic int after_three(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int after_four(int count);
    return 2 * (count / 4) + ((count % 4 == 3) ? 2 : count % 4);
  endfunction

  // XOR levels from count rows down to two, built up from two rows. It is a loop and not a
  // recursion, because Verilator emits a recursive constant function into the model, and some
  // splits of its output then fail to compile.
  function automatic int xor_depth(int count);
    int depth [64];
    int three;
    int four;
    for (int rows = 0; rows <= count; rows++) begin
      if (rows <= 2) begin
        depth[rows] = 0;
      end else begin
        three = 2 + depth[after_three(rows)];
        four = 3 + depth[after_four(rows)];
        depth[rows] = (four < three) ? four : three;
      end
    end
    return depth[count];
  endfunction

  function automatic bit use_four(int count);
    return 3 + xor_depth(after_four(count)) < 2 + xor_depth(after_three(count));
  endfunction

  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = use_four(count) ? after_four(count) : after_three(count);
    end
    return count;
  endfunction

  function automatic int levels();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels();

  function automatic logic [OUT_WIDTH-1:0] correction();
    logic [63:0] total;
    total = 64'd0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (64'd1 << (A_WIDTH + 2 * k));
    end
    return total[OUT_WIDTH-1:0];
  endfunction

  localparam logic [OUT_WIDTH-1:0] CORRECTION = correction();

  // Booth digits of b
  logic [DIGITS-1:0] b_one;
  logic [DIGITS-1:0] b_two;
  logic [DIGITS-1:0] b_negative;
  logic [A_WIDTH:0]  a_once;
  logic [A_WIDTH:0]  a_twice;

  if (B_DIGITS) begin : g_recoded
    assign {b_negative, b_two, b_one} = b;
  end else begin : g_recode
    booth_recode #(
      .WIDTH (B_WIDTH)
    ) u_recode (
      .value    (b),
      .one      (b_one),
      .two      (b_two),
      .negative (b_negative)
    );
  end

  assign a_once = (A_WIDTH + 1)'(a);
  assign a_twice = {a, 1'b0};

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [OUT_WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_partial
      logic [OUT_WIDTH-1:0] negate_row;

      for (genvar k = 0; k < DIGITS; k++) begin : g_digit
        logic             one;
        logic             two;
        logic             negative;
        logic [A_WIDTH:0] magnitude;
        logic [A_WIDTH:0] partial;

        assign one = b_one[k];
        assign two = b_two[k];
        assign negative = b_negative[k];
        assign magnitude = (a_once & {(A_WIDTH+1){one}}) | (a_twice & {(A_WIDTH+1){two}});
        assign partial = magnitude ^ {(A_WIDTH+1){negative}};
        assign row[k] = OUT_WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * k);
        assign negate_row[2*k] = negative;
        if (2 * k + 1 < OUT_WIDTH) begin : g_gap
          assign negate_row[2*k+1] = 1'b0;
        end
      end

      if (2 * DIGITS < OUT_WIDTH) begin : g_negate_top
        assign negate_row[OUT_WIDTH-1:2*DIGITS] = '0;
      end

      // The negate bits sit below bit A_WIDTH and the correction above it.
      if (SHARED) begin : g_shared
        assign row[DIGITS] = negate_row | CORRECTION;
      end else begin : g_apart
        assign row[DIGITS] = negate_row;
        assign row[DIGITS+1] = CORRECTION;
      end
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam bit FOUR = use_four(PREVIOUS);
      localparam int QUADS = FOUR ? PREVIOUS / 4 : 0;
      localparam int LEFT = PREVIOUS - 4 * QUADS;
      localparam int TRIPLES = FOUR ? ((LEFT == 3) ? 1 : 0) : LEFT / 3;
      localparam int PASSED = LEFT - 3 * TRIPLES;

      // 4:2: the carry of the first three inputs moves one column up and enters the sum
      for (genvar g = 0; g < QUADS; g++) begin : g_quad
        logic [OUT_WIDTH-1:0] w;
        logic [OUT_WIDTH-1:0] x;
        logic [OUT_WIDTH-1:0] y;
        logic [OUT_WIDTH-1:0] z;
        logic [OUT_WIDTH-1:0] inner_carry;
        logic [OUT_WIDTH-1:0] parity;
        logic [OUT_WIDTH-1:0] outer_carry;

        assign w = g_level[level-1].row[4*g];
        assign x = g_level[level-1].row[4*g+1];
        assign y = g_level[level-1].row[4*g+2];
        assign z = g_level[level-1].row[4*g+3];
        assign inner_carry = ((w & x) | (w & y) | (x & y)) << 1;
        assign parity = w ^ x ^ y ^ z;
        assign outer_carry = (parity & inner_carry) | (~parity & z);
        assign row[2*g] = parity ^ inner_carry;
        assign row[2*g+1] = outer_carry << 1;
      end

      for (genvar g = 0; g < TRIPLES; g++) begin : g_triple
        logic [OUT_WIDTH-1:0] x;
        logic [OUT_WIDTH-1:0] y;
        logic [OUT_WIDTH-1:0] z;

        assign x = g_level[level-1].row[4*QUADS+3*g];
        assign y = g_level[level-1].row[4*QUADS+3*g+1];
        assign z = g_level[level-1].row[4*QUADS+3*g+2];
        assign row[2*QUADS+2*g] = x ^ y ^ z;
        assign row[2*QUADS+2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 0; r < PASSED; r++) begin : g_pass
        assign row[2*QUADS+2*TRIPLES+r] = g_level[level-1].row[4*QUADS+3*TRIPLES+r];
      end
    end
  end

  assign sum_row = g_level[LEVELS].row[0];
  assign carry_row = g_level[LEVELS].row[1];

endmodule
