// 2x2 butterfly polarization equalizer with EQ_TAPS complex taps per filter, trained by
// sign-error LMS at valid pilot slots.
// Tap t of slot k is the derotated sample c + 1 - t, so the taps are the newest sample and
// the delay line behind it at edge c + 7, where every tap's multiplier registers its partial
// products. The products are summed over taps and inputs at c + 9, rounded and saturated into
// the output registers at c + 10. A pilot's error sign is taken at c + 11 and the accumulators
// move at c + 15. The coefficients are committed at c + 37, between the products of slot
// k + 15 (c + 37) and those of slot k + 16 (c + 39). The first pilot of an alignment's epoch
// reloads every accumulator from the initial coefficients at its c + 11 and commits at c + 37
// whether it is valid or not. While the LMS hold is set, a pilot starts no update at update_1,
// so neither its accumulator step nor its commit happens, and restarts reload as before.
module pol_equalizer #(
  parameter int EQ_TAPS = 2
) (
  input  logic                     clk,
  input  logic                     clear,
  input  logic                     scan_en,
  input  logic                     slot_run,
  input  logic                     load_odd,
  input  logic                     load_even,
  input  logic                     tap_pilot,
  input  logic                     eq_strobe,
  input  logic                     eq_pilot,
  input  logic                     eq_epoch,
  input  logic                     eq_slot_valid,

  input  logic signed [11:0]       u_xi,
  input  logic signed [11:0]       u_xq,
  input  logic signed [11:0]       u_yi,
  input  logic signed [11:0]       u_yq,
  input  logic [17:0]              booth_xi,
  input  logic [17:0]              booth_xq,
  input  logic [17:0]              booth_yi,
  input  logic [17:0]              booth_yq,

  input  logic [3:0]               cfg_lms_shift,
  input  logic [EQ_TAPS*96-1:0]    cfg_coef_init,
  input  logic signed [11:0]       lms_ref_x_i,
  input  logic signed [11:0]       lms_ref_x_q,
  input  logic signed [11:0]       lms_ref_y_i,
  input  logic signed [11:0]       lms_ref_y_q,

  output logic signed [11:0]       eq_yx_i,
  output logic signed [11:0]       eq_yx_q,
  output logic signed [11:0]       eq_yy_i,
  output logic signed [11:0]       eq_yy_q,

  input  logic                     cfg_lms_hold
);

  localparam int PRODUCT_WIDTH = 25;
  localparam int SUM_WIDTH = 28;
  localparam int COMMIT_DELAY = 21;

  // clock gates
  logic restart;
  logic update_1;
  logic update_2;
  logic update_3;
  logic update_4;
  logic commit;
  logic clk_odd;
  logic clk_even;
  logic clk_hold;
  logic clk_error;
  logic clk_pipe;
  logic clk_acc;
  logic clk_coef;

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

  clock_gate u_gate_hold (
    .clk       (clk),
    .enable    ((load_odd && tap_pilot) || clear),
    .scan_en   (scan_en),
    .gated_clk (clk_hold)
  );

  clock_gate u_gate_error (
    .clk       (clk),
    .enable    ((eq_strobe && eq_pilot) || clear),
    .scan_en   (scan_en),
    .gated_clk (clk_error)
  );

  clock_gate u_gate_pipe (
    .clk       (clk),
    .enable    (update_1 || update_2 || update_3 || clear),
    .scan_en   (scan_en),
    .gated_clk (clk_pipe)
  );

  clock_gate u_gate_acc (
    .clk       (clk),
    .enable    (update_4 || restart || !slot_run || clear),
    .scan_en   (scan_en),
    .gated_clk (clk_acc)
  );

  clock_gate u_gate_coef (
    .clk       (clk),
    .enable    (commit || !slot_run || clear),
    .scan_en   (scan_en),
    .gated_clk (clk_coef)
  );

  // taps: index 0 is pol x, 1 is pol y
  // Tap t > 0 is the delay register of index t. The registers are kept apart from the
  // tap arrays, which are driven by one process only, so that every simulator accepts them.
  // Each tap has its value, which the LMS update takes, and its Booth digits, inverted as
  // the frequency derotator registers them, which the products take.
  logic signed [11:0] tap_re [2][EQ_TAPS];
  logic signed [11:0] tap_im [2][EQ_TAPS];
  logic [17:0]        tap_booth_re [2][EQ_TAPS];
  logic [17:0]        tap_booth_im [2][EQ_TAPS];
  logic signed [11:0] delay_re [2][EQ_TAPS];
  logic signed [11:0] delay_im [2][EQ_TAPS];
  logic [17:0]        delay_booth_re [2][EQ_TAPS];
  logic [17:0]        delay_booth_im [2][EQ_TAPS];

  always_comb begin
    tap_re[0][0] = u_xi;
    tap_im[0][0] = u_xq;
    tap_re[1][0] = u_yi;
    tap_im[1][0] = u_yq;
    tap_booth_re[0][0] = booth_xi;
    tap_booth_im[0][0] = booth_xq;
    tap_booth_re[1][0] = booth_yi;
    tap_booth_im[1][0] = booth_yq;
    for (int t = 1; t < EQ_TAPS; t++) begin
      for (int b = 0; b < 2; b++) begin
        tap_re[b][t] = delay_re[b][t];
        tap_im[b][t] = delay_im[b][t];
        tap_booth_re[b][t] = delay_booth_re[b][t];
        tap_booth_im[b][t] = delay_booth_im[b][t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 1; t < EQ_TAPS; t++) begin
      for (int b = 0; b < 2; b++) begin
        delay_re[b][t] <= tap_re[b][t-1];
        delay_im[b][t] <= tap_im[b][t-1];
        delay_booth_re[b][t] <= tap_booth_re[b][t-1];
        delay_booth_im[b][t] <= tap_booth_im[b][t-1];
      end
    end
  end

  // pilot taps, held for the LMS update
  logic signed [11:0] hold_re [2][EQ_TAPS];
  logic signed [11:0] hold_im [2][EQ_TAPS];

  always_ff @(posedge clk_hold) begin
    for (int b = 0; b < 2; b++) begin
      for (int t = 0; t < EQ_TAPS; t++) begin
        hold_re[b][t] <= tap_re[b][t];
        hold_im[b][t] <= tap_im[b][t];
      end
    end
  end

  // error signs (c + 11)
  logic signed [11:0] y_re [2];
  logic signed [11:0] y_im [2];
  logic signed [11:0] ref_re [2];
  logic signed [11:0] ref_im [2];
  logic               error_sign_re [2];
  logic               error_sign_im [2];
  logic [3:0]         step;

  assign ref_re[0] = lms_ref_x_i;
  assign ref_im[0] = lms_ref_x_q;
  assign ref_re[1] = lms_ref_y_i;
  assign ref_im[1] = lms_ref_y_q;

  always_ff @(posedge clk_error) begin
    for (int a = 0; a < 2; a++) begin
      error_sign_re[a] <= (13'(ref_re[a]) - 13'(y_re[a])) >= 0;
      error_sign_im[a] <= (13'(ref_im[a]) - 13'(y_im[a])) >= 0;
    end
    step <= cfg_lms_shift;
  end

  // update timing
  logic [4:0] commit_count;

  assign restart = eq_strobe && eq_pilot && eq_epoch;

  always_ff @(posedge clk) begin
    if (clear) begin
      update_1 <= 1'b0;
      update_2 <= 1'b0;
      update_3 <= 1'b0;
      update_4 <= 1'b0;
    end else begin
      update_1 <= eq_strobe && eq_pilot && eq_slot_valid && !cfg_lms_hold;
      update_2 <= update_1;
      update_3 <= update_2;
      update_4 <= update_3;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      commit_count <= 5'd0;
      commit <= 1'b0;
    end else begin
      commit <= (commit_count == 5'd1);
      if (restart) begin
        commit_count <= 5'(COMMIT_DELAY + 4);
      end else if (update_4) begin
        commit_count <= 5'(COMMIT_DELAY);
      end else if (commit_count != 5'd0) begin
        commit_count <= commit_count - 5'd1;
      end
    end
  end

  // filters: f = 2a + b is xx, xy, yx, yy
  logic signed [PRODUCT_WIDTH-1:0] product_re [2][2][EQ_TAPS];
  logic signed [PRODUCT_WIDTH-1:0] product_im [2][2][EQ_TAPS];

  for (genvar a = 0; a < 2; a++) begin : g_out
    for (genvar b = 0; b < 2; b++) begin : g_in
      for (genvar t = 0; t < EQ_TAPS; t++) begin : g_tap
        localparam int BASE = ((2 * a + b) * EQ_TAPS + t) * 24;

        logic signed [11:0] coef_re;
        logic signed [11:0] coef_im;

        lms_tap u_lms (
          .clk_pipe      (clk_pipe),
          .clk_acc       (clk_acc),
          .clk_coef      (clk_coef),
          .clear         (clear),
          .slot_run      (slot_run),
          .restart       (restart),
          .error_sign_re (error_sign_re[a]),
          .error_sign_im (error_sign_im[a]),
          .step          (step),
          .x_re          (hold_re[b][t]),
          .x_im          (hold_im[b][t]),
          .init_re       (cfg_coef_init[BASE +: 12]),
          .init_im       (cfg_coef_init[BASE + 12 +: 12]),
          .coef_re       (coef_re),
          .coef_im       (coef_im)
        );

        complex_mult #(
          .A_WIDTH   (12),
          .B_WIDTH   (12),
          .CONJUGATE (1'b0),
          .B_DIGITS  (1'b1)
        ) u_mult (
          .clk_first  (clk_odd),
          .clk_second (clk_even),
          .a_re       (coef_re),
          .a_im       (coef_im),
          .b_re       (~tap_booth_re[b][t]),
          .b_im       (~tap_booth_im[b][t]),
          .out_re     (product_re[a][b][t]),
          .out_im     (product_im[a][b][t])
        );
      end
    end
  end

  // sum over inputs and taps (c + 9)
  localparam logic signed [SUM_WIDTH-1:0] HALF = 28'sd512;

  logic signed [SUM_WIDTH-1:0] sum_re_next [2];
  logic signed [SUM_WIDTH-1:0] sum_im_next [2];
  logic signed [SUM_WIDTH-1:0] sum_re [2];
  logic signed [SUM_WIDTH-1:0] sum_im [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      sum_re_next[a] = HALF;
      sum_im_next[a] = HALF;
      for (int b = 0; b < 2; b++) begin
        for (int t = 0; t < EQ_TAPS; t++) begin
          sum_re_next[a] = sum_re_next[a] + SUM_WIDTH'(product_re[a][b][t]);
          sum_im_next[a] = sum_im_next[a] + SUM_WIDTH'(product_im[a][b][t]);
        end
      end
    end
  end

  always_ff @(posedge clk_odd) begin
    for (int a = 0; a < 2; a++) begin
      sum_re[a] <= sum_re_next[a];
      sum_im[a] <= sum_im_next[a];
    end
  end

  // round and saturate into the output registers (c + 10)
  logic signed [11:0] y_re_next [2];
  logic signed [11:0] y_im_next [2];

  for (genvar a = 0; a < 2; a++) begin : g_saturate
    saturate #(.IN_WIDTH(SUM_WIDTH - 10), .OUT_WIDTH(12)) u_re (
      .value   (sum_re[a][SUM_WIDTH-1:10]),
      .clamped (y_re_next[a])
    );

    saturate #(.IN_WIDTH(SUM_WIDTH - 10), .OUT_WIDTH(12)) u_im (
      .value   (sum_im[a][SUM_WIDTH-1:10]),
      .clamped (y_im_next[a])
    );
  end

  always_ff @(posedge clk_even) begin
    for (int a = 0; a < 2; a++) begin
      if (clear) begin
        y_re[a] <= 12'sd0;
        y_im[a] <= 12'sd0;
      end else begin
        y_re[a] <= y_re_next[a];
        y_im[a] <= y_im_next[a];
      end
    end
  end

  assign eq_yx_i = y_re[0];
  assign eq_yx_q = y_im[0];
  assign eq_yy_i = y_re[1];
  assign eq_yy_q = y_im[1];

endmodule
