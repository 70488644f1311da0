// Pilot grid timer: position of each clk edge inside the 64-cycle pilot period
module pilot_timer (
  input  logic       clk,
  input  logic       clear,
  input  logic       slot_run,
  input  logic [4:0] pilot_offset,
  input  logic       grid_switch,
  output logic [5:0] position,
  output logic       grid_on,
  output logic       epoch_start
);

  // Until s0 the counter is preset to (s0 - c_first) mod 64, so it reads 0 just after each edge c_p.
  // The grid switch at edge c_{k_f - 31} starts slot k_f - 31, one slot after a pilot slot of
  // the new grid, so the count restarts at 2.
  logic epoch_waiting;

  always_ff @(posedge clk) begin
    if (clear) begin
      position <= 6'd0;
      grid_on <= 1'b0;
    end else if (!slot_run) begin
      position <= 6'd0 - {pilot_offset, 1'b0};
      grid_on <= (pilot_offset == 5'd0);
    end else if (grid_switch) begin
      position <= 6'd2;
      grid_on <= 1'b1;
    end else begin
      position <= position + 6'd1;
      if (position == 6'd63) begin
        grid_on <= 1'b1;
      end
    end
  end

  // epoch_start is high from c_{k_f} to c_{k_f} + 1, pilot P's first cycle
  always_ff @(posedge clk) begin
    if (clear) begin
      epoch_waiting <= 1'b0;
      epoch_start <= 1'b0;
    end else begin
      epoch_start <= epoch_waiting && (position == 6'd63);
      if (grid_switch) begin
        epoch_waiting <= 1'b1;
      end else if (position == 6'd63) begin
        epoch_waiting <= 1'b0;
      end
    end
  end

endmodule
