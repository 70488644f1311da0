// Pilot measurement: the equalizer output of each pilot slot is multiplied by the conjugate
// pattern symbol, and one pipelined CORDIC takes the x, y and joint vectors on three
// consecutive edges, giving the phase of each polarization and of their sum, plus the two
// magnitudes. The per-polarization phases are unwrapped over valid pilots and made absolute
// with the NCO phase of the slot, which completes the history entry at c_p + 30. The first
// pilot of an alignment's epoch restarts the unwrap.
module pilot_extract (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        eq_strobe,
  input  logic        eq_slot_valid,
  input  logic        eq_pilot,
  input  logic        eq_epoch,
  input  logic [15:0] eq_pilot_index,
  input  logic signed [11:0] eq_yx_i,
  input  logic signed [11:0] eq_yx_q,
  input  logic signed [11:0] eq_yy_i,
  input  logic signed [11:0] eq_yy_q,
  input  logic [31:0] eq_nco_phase,
  input  logic [3:0]  pattern,
  // captured pilot, from c_p + 11 to the next pilot
  output logic        capture_strobe,
  output logic        pilot_valid,
  output logic        pilot_epoch,
  output logic [7:0]  pilot_row,
  // CORDIC phases: x held from c_p + 28, y from c_p + 28 to c_p + 29, joint c_p + 29 to c_p + 30
  output logic        phase_strobe,
  output logic [11:0] phase_x,
  output logic [11:0] phase_y,
  output logic        joint_strobe,
  output logic [11:0] joint_phase,
  // history entries, c_p + 30
  output logic        entry_strobe,
  output logic [19:0] absolute_x,
  output logic [19:0] absolute_y,
  output logic [63:0] entry_x,
  output logic [63:0] entry_y
);

  // capture and pattern conjugate, edge c_p + 11
  logic               capture;
  logic               capture_clk;
  logic signed [11:0] pilot_x_i;
  logic signed [11:0] pilot_x_q;
  logic signed [11:0] pilot_y_i;
  logic signed [11:0] pilot_y_q;
  logic [19:0]        nco_rounded;
  logic signed [13:0] z_x_i;
  logic signed [13:0] z_x_q;
  logic signed [13:0] z_y_i;
  logic signed [13:0] z_y_q;
  logic signed [13:0] term_x_ii;
  logic signed [13:0] term_x_qq;
  logic signed [13:0] term_x_iq;
  logic signed [13:0] term_x_qi;
  logic signed [13:0] term_y_ii;
  logic signed [13:0] term_y_qq;
  logic signed [13:0] term_y_iq;
  logic signed [13:0] term_y_qi;

  assign capture = eq_strobe && eq_pilot;

  // pattern bit 1 means -1: z_i = br*y_i + bi*y_q, z_q = br*y_q - bi*y_i
  assign term_x_ii = pattern[0] ? -14'(eq_yx_i) : 14'(eq_yx_i);
  assign term_x_qq = pattern[1] ? -14'(eq_yx_q) : 14'(eq_yx_q);
  assign term_x_iq = pattern[0] ? -14'(eq_yx_q) : 14'(eq_yx_q);
  assign term_x_qi = pattern[1] ? 14'(eq_yx_i) : -14'(eq_yx_i);
  assign term_y_ii = pattern[2] ? -14'(eq_yy_i) : 14'(eq_yy_i);
  assign term_y_qq = pattern[3] ? -14'(eq_yy_q) : 14'(eq_yy_q);
  assign term_y_iq = pattern[2] ? -14'(eq_yy_q) : 14'(eq_yy_q);
  assign term_y_qi = pattern[3] ? 14'(eq_yy_i) : -14'(eq_yy_i);

  always_ff @(posedge clk) begin
    if (clear) begin
      capture_strobe <= 1'b0;
    end else begin
      capture_strobe <= capture;
    end
  end

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture || clear),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (clear) begin
      pilot_valid <= 1'b0;
      pilot_epoch <= 1'b0;
    end else begin
      pilot_valid <= eq_slot_valid;
      pilot_epoch <= eq_epoch;
    end
    pilot_row <= eq_pilot_index[7:0];
    pilot_x_i <= eq_yx_i;
    pilot_x_q <= eq_yx_q;
    pilot_y_i <= eq_yy_i;
    pilot_y_q <= eq_yy_q;
    nco_rounded <= eq_nco_phase[31:12] + {19'd0, eq_nco_phase[11]};
    z_x_i <= term_x_ii + term_x_qq;
    z_x_q <= term_x_iq + term_x_qi;
    z_y_i <= term_y_ii + term_y_qq;
    z_y_q <= term_y_iq + term_y_qi;
  end

  // joint value, edge c_p + 12
  logic               joint_clk;
  logic signed [14:0] z_j_i;
  logic signed [14:0] z_j_q;

  clock_gate u_joint_gate (
    .clk       (clk),
    .enable    (capture_strobe || clear),
    .scan_en   (scan_en),
    .gated_clk (joint_clk)
  );

  always_ff @(posedge joint_clk) begin
    z_j_i <= 15'(z_x_i) + 15'(z_y_i);
    z_j_q <= 15'(z_x_q) + 15'(z_y_q);
  end

  // CORDIC input: x at c_p + 12, y at c_p + 13, joint at c_p + 14
  logic               y_turn;
  logic               joint_turn;
  logic               vector_valid;
  logic signed [14:0] vector_i;
  logic signed [14:0] vector_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      y_turn <= 1'b0;
      joint_turn <= 1'b0;
    end else begin
      y_turn <= capture_strobe;
      joint_turn <= y_turn;
    end
  end

  assign vector_valid = capture_strobe || y_turn || joint_turn;

  always_comb begin
    if (joint_turn) begin
      vector_i = z_j_i;
      vector_q = z_j_q;
    end else if (y_turn) begin
      vector_i = 15'(z_y_i);
      vector_q = 15'(z_y_q);
    end else begin
      vector_i = 15'(z_x_i);
      vector_q = 15'(z_x_q);
    end
  end

  // results x, y, joint at c_p + 27, 28, 29
  logic        result_valid;
  logic        result_seen;
  logic        x_result;
  logic [11:0] result_phase;
  logic [10:0] result_magnitude;

  cordic_vector #(
    .IN_WIDTH (15)
  ) u_cordic (
    .clk       (clk),
    .clear     (clear),
    .scan_en   (scan_en),
    .in_valid  (vector_valid),
    .in_i      (vector_i),
    .in_q      (vector_q),
    .out_valid (result_valid),
    .phase     (result_phase),
    .magnitude (result_magnitude)
  );

  assign x_result = result_valid && !result_seen;

  always_ff @(posedge clk) begin
    if (clear) begin
      result_seen <= 1'b0;
      phase_strobe <= 1'b0;
      joint_strobe <= 1'b0;
    end else begin
      result_seen <= result_valid;
      phase_strobe <= x_result;
      joint_strobe <= phase_strobe;
    end
  end

  // x result held, edge c_p + 28
  logic        x_clk;
  logic [11:0] phase_x_q;
  logic [10:0] magnitude_x_q;

  clock_gate u_x_gate (
    .clk       (clk),
    .enable    (x_result || clear),
    .scan_en   (scan_en),
    .gated_clk (x_clk)
  );

  always_ff @(posedge x_clk) begin
    phase_x_q <= result_phase;
    magnitude_x_q <= result_magnitude;
  end

  // The y phase is in the CORDIC output register only until c_p + 29, when the joint phase
  // follows, so every y consumer takes it at that edge.
  assign phase_x = phase_x_q;
  assign phase_y = result_phase;
  assign joint_phase = result_phase;

  // y magnitude, edge c_p + 29
  logic        y_clk;
  logic [10:0] magnitude_y_q;

  clock_gate u_y_gate (
    .clk       (clk),
    .enable    (phase_strobe || clear),
    .scan_en   (scan_en),
    .gated_clk (y_clk)
  );

  always_ff @(posedge y_clk) begin
    magnitude_y_q <= result_magnitude;
  end

  // unwrapped phase, edge c_p + 29, valid pilots only
  // The low 12 bits of the unwrapped phase always equal the last valid phase, so the new
  // value is the new phase below its old upper bits moved by one turn when the step
  // phase - previous, taken as a 13-bit difference, wraps: +1 below -2048, -1 from 2048 on.
  // The first pilot of an epoch clears the started flag whether it is valid or not, and a
  // valid one starts afresh from its own phase.
  logic               unwrap_strobe;
  logic               unwrap_load;
  logic               unwrap_clk;
  logic               unwrap_started;
  logic               unwrap_fresh;
  logic signed [12:0] step_x;
  logic signed [12:0] step_y;
  logic [7:0]         turns_x;
  logic [7:0]         turns_y;
  logic [19:0]        unwrapped_x;
  logic [19:0]        unwrapped_y;

  assign unwrap_load = phase_strobe && (pilot_valid || pilot_epoch);
  assign unwrap_fresh = !unwrap_started || pilot_epoch;
  assign step_x = $signed({1'b0, phase_x}) - $signed({1'b0, unwrapped_x[11:0]});
  assign step_y = $signed({1'b0, phase_y}) - $signed({1'b0, unwrapped_y[11:0]});

  always_comb begin
    if (step_x < -13'sd2048) begin
      turns_x = unwrapped_x[19:12] + 8'd1;
    end else if (step_x >= 13'sd2048) begin
      turns_x = unwrapped_x[19:12] - 8'd1;
    end else begin
      turns_x = unwrapped_x[19:12];
    end
    if (step_y < -13'sd2048) begin
      turns_y = unwrapped_y[19:12] + 8'd1;
    end else if (step_y >= 13'sd2048) begin
      turns_y = unwrapped_y[19:12] - 8'd1;
    end else begin
      turns_y = unwrapped_y[19:12];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      unwrap_strobe <= 1'b0;
    end else begin
      unwrap_strobe <= phase_strobe;
    end
  end

  clock_gate u_unwrap_gate (
    .clk       (clk),
    .enable    (unwrap_load || clear),
    .scan_en   (scan_en),
    .gated_clk (unwrap_clk)
  );

  always_ff @(posedge unwrap_clk) begin
    if (clear) begin
      unwrap_started <= 1'b0;
      unwrapped_x <= 20'd0;
      unwrapped_y <= 20'd0;
    end else begin
      unwrap_started <= pilot_valid;
      if (pilot_valid && unwrap_fresh) begin
        unwrapped_x <= {8'd0, phase_x};
        unwrapped_y <= {8'd0, phase_y};
      end else if (pilot_valid) begin
        unwrapped_x <= {turns_x, phase_x};
        unwrapped_y <= {turns_y, phase_y};
      end
    end
  end

  // absolute phase and entry, edge c_p + 30
  logic        entry_clk;

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_strobe <= 1'b0;
    end else begin
      entry_strobe <= unwrap_strobe;
    end
  end

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (unwrap_strobe || clear),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (pilot_valid) begin
      absolute_x <= unwrapped_x + nco_rounded;
      absolute_y <= unwrapped_y + nco_rounded;
    end else begin
      absolute_x <= 20'd0;
      absolute_y <= 20'd0;
    end
  end

  assign entry_x = {pilot_x_i, pilot_x_q, absolute_x, magnitude_x_q, pilot_valid, pilot_row};
  assign entry_y = {pilot_y_i, pilot_y_q, absolute_y, magnitude_y_q, pilot_valid, pilot_row};

endmodule
