// LMS reference of the next pilot: amplitude times the pattern symbol, rotated by the joint
// carrier phase of the last valid pilot. The phase only moves once per pilot, so its cosine
// and sine are looked up early and kept as cos - sin and cos + sin. At c_p + 1 the amplitude
// is sampled, the two products take carry-save form at c_p + 2 and are added at c_p + 3, and
// the four rounded and saturated parts load at c_p + 5. A grid switch returns the phase to 0 for
// pilot P and ignores the joint phases of old pilots that arrive before P's reference.
module lms_reference (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [5:0]  position,
  input  logic        grid_on,
  input  logic        grid_switch,
  input  logic        epoch_start,
  input  logic        joint_strobe,
  input  logic [11:0] joint_phase,
  input  logic        pilot_valid,
  input  logic [3:0]  pattern,
  input  logic [11:0] amplitude,
  output logic signed [11:0] ref_x_i,
  output logic signed [11:0] ref_x_q,
  output logic signed [11:0] ref_y_i,
  output logic signed [11:0] ref_y_q
);

  // carrier phase of the last valid pilot
  // The old grid's last pilot can deliver its joint phase after the switch, so loads are held
  // off from the switch to pilot P's first edge.
  logic        theta_load;
  logic        theta_clk;
  logic        theta_held;
  logic [11:0] theta;

  assign theta_load = joint_strobe && pilot_valid && !theta_held;

  always_ff @(posedge clk) begin
    if (clear) begin
      theta_held <= 1'b0;
    end else if (grid_switch) begin
      theta_held <= 1'b1;
    end else if (epoch_start) begin
      theta_held <= 1'b0;
    end
  end

  clock_gate u_theta_gate (
    .clk       (clk),
    .enable    (theta_load || grid_switch || clear),
    .scan_en   (scan_en),
    .gated_clk (theta_clk)
  );

  always_ff @(posedge theta_clk) begin
    if (clear || grid_switch) begin
      theta <= 12'd0;
    end else begin
      theta <= joint_phase;
    end
  end

  // table lookup, one step a cycle
  logic        index_strobe;
  logic        table_strobe;
  logic        sum_strobe;
  logic        index_clk;
  logic        table_clk;
  logic        sum_clk;
  logic [9:0]  index;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [11:0] cosine_q;
  logic signed [11:0] sine_q;
  logic signed [12:0] difference;
  logic signed [12:0] sum;

  always_ff @(posedge clk) begin
    if (clear) begin
      index_strobe <= 1'b0;
      table_strobe <= 1'b0;
      sum_strobe <= 1'b0;
    end else begin
      index_strobe <= theta_load || grid_switch;
      table_strobe <= index_strobe;
      sum_strobe <= table_strobe;
    end
  end

  clock_gate u_index_gate (
    .clk       (clk),
    .enable    (index_strobe || clear),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index <= theta[11:2] + {9'd0, theta[1]};
  end

  sincos_lookup u_lookup (
    .index  (index),
    .cosine (cosine),
    .sine   (sine)
  );

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (table_strobe || clear),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    cosine_q <= cosine;
    sine_q <= sine;
  end

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_strobe || clear),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    difference <= 13'(cosine_q) - 13'(sine_q);
    sum <= 13'(cosine_q) + 13'(sine_q);
  end

  // reference pipeline, c_p + 1 to c_p + 5
  logic        sample;
  logic        stage [4];
  logic        ref_clk [5];
  logic [11:0] amplitude_q;
  logic signed [12:0] amplitude_wide;
  logic [24:0] difference_rows [2];
  logic [24:0] sum_rows [2];
  logic [24:0] difference_save;
  logic [24:0] difference_carry;
  logic [24:0] sum_save;
  logic [24:0] sum_carry;
  logic signed [24:0] product_difference;
  logic signed [24:0] product_sum;
  logic signed [13:0] rounded [4];
  logic signed [11:0] saturated [4];

  assign sample = grid_on && (position == 6'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int s = 0; s < 4; s++) begin
        stage[s] <= 1'b0;
      end
    end else begin
      stage[0] <= sample;
      for (int s = 1; s < 4; s++) begin
        stage[s] <= stage[s - 1];
      end
    end
  end

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample || clear),
    .scan_en   (scan_en),
    .gated_clk (ref_clk[0])
  );

  always_ff @(posedge ref_clk[0]) begin
    amplitude_q <= amplitude;
  end

  // products as carry-save pairs (c_p + 2), the amplitude recoded into Booth digits
  assign amplitude_wide = {1'b0, amplitude_q};

  mult_carry_save #(
    .A_WIDTH   (13),
    .B_WIDTH   (13),
    .OUT_WIDTH (25)
  ) u_mult_difference (
    .a         (difference),
    .b         (amplitude_wide),
    .sum_row   (difference_rows[0]),
    .carry_row (difference_rows[1])
  );

  mult_carry_save #(
    .A_WIDTH   (13),
    .B_WIDTH   (13),
    .OUT_WIDTH (25)
  ) u_mult_sum (
    .a         (sum),
    .b         (amplitude_wide),
    .sum_row   (sum_rows[0]),
    .carry_row (sum_rows[1])
  );

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (stage[0] || clear),
    .scan_en   (scan_en),
    .gated_clk (ref_clk[1])
  );

  always_ff @(posedge ref_clk[1]) begin
    difference_save <= difference_rows[0];
    difference_carry <= difference_rows[1];
    sum_save <= sum_rows[0];
    sum_carry <= sum_rows[1];
  end

  // products (c_p + 3)
  // The pattern of pilot p holds from c_{p-1} + 11 to c_p + 11, so its selections are
  // registered here beside the products instead of fanning out from the pattern register.
  logic [3:0] negate;
  logic [3:0] use_sum;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (stage[1] || clear),
    .scan_en   (scan_en),
    .gated_clk (ref_clk[2])
  );

  always_ff @(posedge ref_clk[2]) begin
    product_difference <= difference_save + difference_carry;
    product_sum <= sum_save + sum_carry;
    use_sum[0] <= pattern[0] ^ pattern[1];
    use_sum[1] <= ~(pattern[0] ^ pattern[1]);
    use_sum[2] <= pattern[2] ^ pattern[3];
    use_sum[3] <= ~(pattern[2] ^ pattern[3]);
    negate <= pattern;
  end

  // Each part is +-(cos - sin) or +-(cos + sin) times the amplitude. The negation comes before
  // the rounding, because rounding half up is not symmetric: -m + 1024 is taken as ~m + 1025.
  logic [24:0] chosen [4];
  logic [24:0] bias [4];
  logic [24:0] biased [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (use_sum[k]) begin
        chosen[k] = negate[k] ? ~product_sum : product_sum;
      end else begin
        chosen[k] = negate[k] ? ~product_difference : product_difference;
      end
      bias[k] = negate[k] ? 25'd1025 : 25'd1024;
      biased[k] = chosen[k] + bias[k];
    end
  end

  clock_gate u_round_gate (
    .clk       (clk),
    .enable    (stage[2] || clear),
    .scan_en   (scan_en),
    .gated_clk (ref_clk[3])
  );

  always_ff @(posedge ref_clk[3]) begin
    for (int k = 0; k < 4; k++) begin
      rounded[k] <= biased[k][24:11];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_saturate
    saturate #(
      .IN_WIDTH  (14),
      .OUT_WIDTH (12)
    ) u_saturate (
      .value   (rounded[k]),
      .clamped (saturated[k])
    );
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (stage[3] || clear),
    .scan_en   (scan_en),
    .gated_clk (ref_clk[4])
  );

  always_ff @(posedge ref_clk[4]) begin
    if (clear) begin
      ref_x_i <= 12'sd0;
      ref_x_q <= 12'sd0;
      ref_y_i <= 12'sd0;
      ref_y_q <= 12'sd0;
    end else begin
      ref_x_i <= saturated[0];
      ref_x_q <= saturated[1];
      ref_y_i <= saturated[2];
      ref_y_q <= saturated[3];
    end
  end

endmodule
