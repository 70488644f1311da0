// East output registers. Slot k's symbol is loaded at c + 501 and its data and sym_valid
// fall back to 0 at the next edge, while sym_pilot and sym_count hold until the next slot.
// The count register counts the loaded slots and corrects itself by the low 6 bits of the
// slot's own count from the symbol buffer, which sets it at the first slot and follows the
// step of a grid switch.
module output_framer (
  input  logic              clk,
  input  logic              clear,
  input  logic              scan_en,
  input  logic              load_odd,
  input  logic              load_even,
  input  logic [5:0]        read_count,

  input  logic signed [20:0] scaled_xi,
  input  logic signed [20:0] scaled_xq,
  input  logic signed [20:0] scaled_yi,
  input  logic signed [20:0] scaled_yq,
  input  logic              scaled_valid,
  input  logic              scaled_pilot,
  input  logic              scaled_filled,

  output logic [15:0]       sym_xi,
  output logic [15:0]       sym_xq,
  output logic [15:0]       sym_yi,
  output logic [15:0]       sym_yq,
  output logic              sym_pilot,
  output logic              sym_valid,
  output logic [15:0]       sym_count
);

  localparam int LANES = 4;

  logic clk_even;

  clock_gate u_gate_even (
    .clk       (clk),
    .enable    (load_even || clear),
    .scan_en   (scan_en),
    .gated_clk (clk_even)
  );

  // slot count from c + 492 to c + 500
  logic [5:0] count_delay [4];

  always_ff @(posedge clk_even) begin
    count_delay[0] <= read_count;
    for (int i = 1; i < 4; i++) begin
      count_delay[i] <= count_delay[i - 1];
    end
  end

  // saturate and blank (c + 500)
  logic signed [20:0] scaled [LANES];
  logic signed [15:0] clamped [LANES];
  logic [15:0]        data [LANES];
  logic               valid;
  logic               pilot;
  logic               filled;

  assign scaled[0] = scaled_xi;
  assign scaled[1] = scaled_xq;
  assign scaled[2] = scaled_yi;
  assign scaled[3] = scaled_yq;

  for (genvar i = 0; i < LANES; i++) begin : g_saturate
    saturate #(.IN_WIDTH(21), .OUT_WIDTH(16)) u_saturate (
      .value   (scaled[i]),
      .clamped (clamped[i])
    );
  end

  always_ff @(posedge clk_even) begin
    if (clear) begin
      valid <= 1'b0;
      pilot <= 1'b0;
      filled <= 1'b0;
    end else begin
      valid <= scaled_valid;
      pilot <= scaled_pilot;
      filled <= scaled_filled;
    end
  end

  always_ff @(posedge clk_even) begin
    for (int i = 0; i < LANES; i++) begin
      if (scaled_valid) begin
        data[i] <= clamped[i];
      end else begin
        data[i] <= 16'd0;
      end
    end
  end

  // output registers (c + 501)
  // Against the predicted count a grid switch moves it by -30 to +32, and the first slot
  // starts at -31 to 0, so the difference of the low 6 bits, read from -31 to +32, gives the
  // whole step.
  logic        load;
  logic        counting;
  logic [15:0] predicted;
  logic [5:0]  correction;
  logic        backward;

  assign predicted = counting ? sym_count + 16'd1 : 16'd0;
  assign correction = count_delay[3] - predicted[5:0];
  assign backward = correction[5] && (correction != 6'b100000);

  assign load = load_odd && filled;

  always_ff @(posedge clk) begin
    if (clear || !load) begin
      sym_valid <= 1'b0;
      sym_xi <= 16'd0;
      sym_xq <= 16'd0;
      sym_yi <= 16'd0;
      sym_yq <= 16'd0;
    end else begin
      sym_valid <= valid;
      sym_xi <= data[0];
      sym_xq <= data[1];
      sym_yi <= data[2];
      sym_yq <= data[3];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sym_pilot <= 1'b0;
      sym_count <= 16'd0;
      counting <= 1'b0;
    end else if (load) begin
      sym_pilot <= pilot;
      sym_count <= predicted + {{10{backward}}, correction};
      counting <= 1'b1;
    end
  end

endmodule
