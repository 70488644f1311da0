// Frequency estimate from the phase advance of both polarizations over 128 pilots. The entries
// of pilot p - 128 are read from the history at c_p + 13 and checked against the expected row
// index and their valid bits; with the new absolute phases at c_p + 30 the word is formed and
// handed to the NCO at c_p + 64. The pilot count and freq_locked restart with each alignment's
// epoch.
module freq_estimator (
  input  logic        clk,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        epoch_start,
  input  logic        capture_strobe,
  input  logic        pilot_valid,
  input  logic        pilot_epoch,
  input  logic [7:0]  pilot_row,
  input  logic        entry_strobe,
  input  logic [19:0] absolute_x,
  input  logic [19:0] absolute_y,
  input  logic [63:0] history_x,
  input  logic [63:0] history_y,
  output logic [23:0] freq_word,
  output logic        freq_word_load,
  output logic        freq_locked
);

  localparam logic [15:0] BASELINE_COUNT = 16'd129;

  // pilots of this epoch, saturating
  logic [15:0] pilot_count;

  always_ff @(posedge clk) begin
    if (clear) begin
      pilot_count <= 16'd0;
    end else if (capture_strobe && pilot_epoch) begin
      pilot_count <= 16'd1;
    end else if (capture_strobe && (pilot_count != 16'hFFFF)) begin
      pilot_count <= pilot_count + 16'd1;
    end
  end

  // entries of pilot p - 128, in the read registers after c_p + 14
  logic [2:0]  read_delay;
  logic        old_clk;
  logic [19:0] old_x;
  logic [19:0] old_y;
  logic        old_valid_x;
  logic        old_valid_y;
  logic [7:0]  old_row_x;
  logic [7:0]  old_row_y;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_delay <= 3'd0;
    end else begin
      read_delay <= {read_delay[1:0], capture_strobe};
    end
  end

  clock_gate u_old_gate (
    .clk       (clk),
    .enable    (read_delay[2] || clear),
    .scan_en   (scan_en),
    .gated_clk (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_x <= history_x[39:20];
    old_y <= history_y[39:20];
    old_valid_x <= history_x[8];
    old_valid_y <= history_y[8];
    old_row_x <= history_x[7:0];
    old_row_y <= history_y[7:0];
  end

  // phase advance, c_p + 31
  logic        advance_strobe;
  logic        advance_clk;
  logic [19:0] advance_x;
  logic [19:0] advance_y;
  logic        usable;
  logic [7:0]  old_row;

  assign old_row = pilot_row ^ 8'h80;

  always_ff @(posedge clk) begin
    if (clear) begin
      advance_strobe <= 1'b0;
    end else begin
      advance_strobe <= entry_strobe;
    end
  end

  clock_gate u_advance_gate (
    .clk       (clk),
    .enable    (entry_strobe || clear),
    .scan_en   (scan_en),
    .gated_clk (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    advance_x <= absolute_x - old_x;
    advance_y <= absolute_y - old_y;
    if (clear) begin
      usable <= 1'b0;
    end else begin
      usable <= pilot_valid && old_valid_x && old_valid_y && (old_row_x == old_row) && (old_row_y == old_row) && (pilot_count >= BASELINE_COUNT);
    end
  end

  // sum F_x + F_y, c_p + 32
  logic        sum_strobe;
  logic        sum_usable;
  logic        sum_clk;
  logic [20:0] advance_sum;

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_strobe <= 1'b0;
    end else begin
      sum_strobe <= advance_strobe;
    end
  end

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (advance_strobe || clear),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    advance_sum <= {advance_x[19], advance_x} + {advance_y[19], advance_y};
    if (clear) begin
      sum_usable <= 1'b0;
    end else begin
      sum_usable <= usable;
    end
  end

  // word rnd(F_x + F_y, 2), c_p + 33, handed over at c_p + 63
  // The hand-over is timed from the word, not from the pilot grid, because a grid switch can
  // fall between the two.
  logic        word_clk;
  logic        word_load;
  logic [4:0]  wait_count;
  logic [18:0] word_rounded;

  assign word_load = sum_strobe && sum_usable;
  assign word_rounded = advance_sum[20:2] + {18'd0, advance_sum[1]};

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_load || clear),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (clear) begin
      freq_word <= 24'd0;
    end else begin
      freq_word <= {{5{word_rounded[18]}}, word_rounded};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      wait_count <= 5'd0;
      freq_word_load <= 1'b0;
      freq_locked <= 1'b0;
    end else begin
      if (word_load) begin
        wait_count <= 5'd30;
      end else if (wait_count != 5'd0) begin
        wait_count <= wait_count - 5'd1;
      end
      freq_word_load <= (wait_count == 5'd1);
      if (freq_word_load) begin
        freq_locked <= 1'b1;
      end else if (epoch_start) begin
        freq_locked <= 1'b0;
      end
    end
  end

endmodule
