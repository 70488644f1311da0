// Sign-error LMS accumulator and coefficient of one filter tap.
// The error signs and step are registered here before they fan out over the tap's bits.
// Three pipeline edges form sgn(err) * conj(x) and round it by the step, the accumulator takes
// it at the fourth, and the coefficient register takes the accumulator's top only at the
// commit edge, which sets when the update reaches the equalizer. A restart reloads the
// accumulator from the initial coefficient.
module lms_tap (
  input  logic              clk_pipe,
  input  logic              clk_acc,
  input  logic              clk_coef,
  input  logic              clear,
  input  logic              slot_run,
  input  logic              restart,

  input  logic              error_sign_re,
  input  logic              error_sign_im,
  input  logic [3:0]        step,
  input  logic signed [11:0] x_re,
  input  logic signed [11:0] x_im,
  input  logic signed [11:0] init_re,
  input  logic signed [11:0] init_im,

  output logic signed [11:0] coef_re,
  output logic signed [11:0] coef_im
);

  // sign and step at the tap
  // A sign bit of 1 stands for +1 (error >= 0).
  logic       sign_re;
  logic       sign_im;
  logic [3:0] tap_step;

  always_ff @(posedge clk_pipe) begin
    sign_re <= error_sign_re;
    sign_im <= error_sign_im;
    tap_step <= step;
  end

  // v = sgn(err) * conj(x)
  logic signed [13:0] x_re_wide;
  logic signed [13:0] x_im_wide;
  logic signed [13:0] v_re;
  logic signed [13:0] v_im;

  assign x_re_wide = 14'(x_re);
  assign x_im_wide = 14'(x_im);

  always_ff @(posedge clk_pipe) begin
    v_re <= (sign_re ? x_re_wide : -x_re_wide) + (sign_im ? x_im_wide : -x_im_wide);
    v_im <= (sign_im ? x_re_wide : -x_re_wide) - (sign_re ? x_im_wide : -x_im_wide);
  end

  // rnd(v, step)
  logic signed [13:0] step_re;
  logic signed [13:0] step_im;
  logic signed [13:0] delta_re;
  logic signed [13:0] delta_im;

  round_shift #(.WIDTH(14)) u_round_re (
    .value   (v_re),
    .shift   (tap_step),
    .rounded (step_re)
  );

  round_shift #(.WIDTH(14)) u_round_im (
    .value   (v_im),
    .shift   (tap_step),
    .rounded (step_im)
  );

  always_ff @(posedge clk_pipe) begin
    delta_re <= step_re;
    delta_im <= step_im;
  end

  // accumulator, units 2^-18
  logic signed [19:0] acc_re;
  logic signed [19:0] acc_im;
  logic signed [20:0] acc_re_next;
  logic signed [20:0] acc_im_next;
  logic signed [19:0] acc_re_clamped;
  logic signed [19:0] acc_im_clamped;

  assign acc_re_next = 21'(acc_re) + 21'(delta_re);
  assign acc_im_next = 21'(acc_im) + 21'(delta_im);

  saturate #(.IN_WIDTH(21), .OUT_WIDTH(20)) u_acc_re_saturate (
    .value   (acc_re_next),
    .clamped (acc_re_clamped)
  );

  saturate #(.IN_WIDTH(21), .OUT_WIDTH(20)) u_acc_im_saturate (
    .value   (acc_im_next),
    .clamped (acc_im_clamped)
  );

  always_ff @(posedge clk_acc) begin
    if (clear || !slot_run || restart) begin
      acc_re <= {init_re, 8'd0};
      acc_im <= {init_im, 8'd0};
    end else begin
      acc_re <= acc_re_clamped;
      acc_im <= acc_im_clamped;
    end
  end

  // coefficient = sat12(rnd(acc, 8))
  localparam logic signed [20:0] HALF = 21'sd128;

  logic signed [20:0] acc_re_biased;
  logic signed [20:0] acc_im_biased;
  logic signed [12:0] acc_re_rounded;
  logic signed [12:0] acc_im_rounded;
  logic signed [11:0] coef_re_next;
  logic signed [11:0] coef_im_next;

  assign acc_re_biased = 21'(acc_re) + HALF;
  assign acc_im_biased = 21'(acc_im) + HALF;
  assign acc_re_rounded = 13'(acc_re_biased >>> 8);
  assign acc_im_rounded = 13'(acc_im_biased >>> 8);

  saturate #(.IN_WIDTH(13), .OUT_WIDTH(12)) u_coef_re_saturate (
    .value   (acc_re_rounded),
    .clamped (coef_re_next)
  );

  saturate #(.IN_WIDTH(13), .OUT_WIDTH(12)) u_coef_im_saturate (
    .value   (acc_im_rounded),
    .clamped (coef_im_next)
  );

  always_ff @(posedge clk_coef) begin
    if (clear || !slot_run) begin
      coef_re <= init_re;
      coef_im <= init_im;
    end else begin
      coef_re <= coef_re_next;
      coef_im <= coef_im_next;
    end
  end

endmodule
